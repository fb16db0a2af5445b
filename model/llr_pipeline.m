-- ----------------------------------------------------------------------
-- llr_pipeline.m    Window, replay read and store write pipeline
-- ----------------------------------------------------------------------

const
  WINDOW     : 2;
  STORE      : 6;
  MAX_LEN    : 3;
  QUEUE      : 6;
  TX_SLOTS   : 2;
  FRAME_IDS  : 5;
  NAK_LIMIT  : 6;

type
  Addr      : 0 .. STORE - 1;
  Len       : 1 .. MAX_LEN;
  WordIdx   : 0 .. MAX_LEN - 1;
  WordCount : 0 .. MAX_LEN;
  Slot      : 0 .. WINDOW - 1;
  Held      : 0 .. WINDOW;
  Credit    : 0 .. STORE;
  FrameId   : scalarset(FRAME_IDS);
  QIdx      : 0 .. QUEUE - 1;
  QCount    : 0 .. QUEUE;
  TxCount   : 0 .. TX_SLOTS;
  BufIdx    : 0 .. 1;
  BufCount  : 0 .. 2;
  Age       : 0 .. NAK_LIMIT + 1;

  CtrlKind  : enum { ACK, NAK };

  -- live: sent by the ingress path, sent: eop written to the transmit FIFO
  Descriptor : record
    id    : FrameId;
    start : Addr;
    wr    : WordCount;
    eop   : boolean;
    live  : boolean;
    sent  : boolean;
  end;

  Word : record
    id  : FrameId;
    idx : WordIdx;
  end;

  Read : record
    valid : boolean;
    cut   : boolean;
    addr  : Addr;
    id    : FrameId;
    idx   : WordIdx;
    last  : boolean;
    data  : Word;
  end;

  Write : record
    valid : boolean;
    addr  : Addr;
    data  : Word;
  end;

  IngressWord : record
    valid : boolean;
    addr  : Addr;
    id    : FrameId;
    idx   : WordIdx;
    last  : boolean;
    live  : boolean;
  end;

  QueueWord : record
    id   : FrameId;
    idx  : WordIdx;
    last : boolean;
  end;

var
  -- window and store
  held       : Held;
  win        : array [Slot] of Descriptor;
  owner      : array [Addr] of FrameId;
  sram       : array [Addr] of Word;
  wptr       : Addr;
  credit     : Credit;
  credit_back: Credit;
  walk_left  : Held;

  -- receive FIFO core-side register
  ctrl_valid : boolean;
  ctrl_kind  : CtrlKind;
  ctrl_id    : FrameId;

  -- ingress
  in_open    : boolean;
  in_id      : FrameId;
  in_len     : Len;
  in_sent    : WordCount;
  in_live    : boolean;
  in_drop    : boolean;
  in_reg     : IngressWord;

  -- store control
  wbuf       : array [BufIdx] of Write;
  wbuf_n     : BufCount;
  st_write   : Write;

  -- replay reader and read pipeline
  replay     : boolean;
  rd_end     : boolean;
  rd_id      : FrameId;
  rd_idx     : WordIdx;
  rd_addr    : Addr;
  st_read    : Read;
  sram_read  : Read;
  cap_read   : Read;
  queue      : array [QIdx] of QueueWord;
  queue_n    : QCount;

  -- transmit mux
  tx_free    : TxCount;
  wire_open  : boolean;
  wire_id    : FrameId;
  wire_next  : WordIdx;
  marker     : boolean;

  -- frame whose cut by the replay's start the peer has yet to answer
  owed       : boolean;
  owed_id    : FrameId;

  -- NAK latency
  nak_wait   : boolean;
  nak_age    : Age;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function Bank(a : Addr) : 0 .. 1;
begin
  return a % 2;
end;

function InFlight() : 0 .. 3;
var n : 0 .. 3;
begin
  n := 0;
  if st_read.valid then n := n + 1; end;
  if sram_read.valid then n := n + 1; end;
  if cap_read.valid then n := n + 1; end;
  return n;
end;

function Pending(a : Addr) : boolean;
begin
  if in_reg.valid then
    if in_reg.addr = a then return true; end;
  end;
  for b : BufIdx do
    if b < wbuf_n then
      if wbuf[b].addr = a then return true; end;
    end;
  end;
  return false;
end;

function ReadRefs(r : Read; u : FrameId) : boolean;
begin
  if r.valid then
    if r.id = u then return true; end;
    if !isundefined(r.data.id) then
      if r.data.id = u then return true; end;
    end;
  end;
  return false;
end;

function IdInUse(u : FrameId) : boolean;
begin
  for i : Slot do
    if i < held then
      if win[i].id = u then return true; end;
    end;
  end;
  for a : Addr do
    if !isundefined(owner[a]) then
      if owner[a] = u then return true; end;
    end;
    if !isundefined(sram[a].id) then
      if sram[a].id = u then return true; end;
    end;
  end;
  if in_reg.valid then
    if in_reg.id = u then return true; end;
  end;
  for b : BufIdx do
    if b < wbuf_n then
      if wbuf[b].data.id = u then return true; end;
    end;
  end;
  if st_write.valid then
    if st_write.data.id = u then return true; end;
  end;
  if ReadRefs(st_read, u) | ReadRefs(sram_read, u) | ReadRefs(cap_read, u) then
    return true;
  end;
  for q : QIdx do
    if q < queue_n then
      if queue[q].id = u then return true; end;
    end;
  end;
  if ctrl_valid then
    if ctrl_id = u then return true; end;
  end;
  if wire_open then
    if wire_id = u then return true; end;
  end;
  return false;
end;

procedure ClearRead(var r : Read);
begin
  undefine r;
  r.valid := false;
end;

procedure CutRead(var r : Read; u : FrameId);
begin
  if r.valid then
    if r.id = u then
      r.cut := true;
    end;
  end;
end;

procedure CutAll();
begin
  if st_read.valid then st_read.cut := true; end;
  if sram_read.valid then sram_read.cut := true; end;
  if cap_read.valid then cap_read.cut := true; end;
end;

procedure FlushQueue();
begin
  undefine queue;
  queue_n := 0;
end;

procedure PopQueue();
begin
  for q : QIdx do
    if q < queue_n - 1 then
      queue[q] := queue[q + 1];
    end;
  end;
  queue_n := queue_n - 1;
  undefine queue[queue_n];
end;

procedure ReaderIdle();
begin
  undefine rd_id;
  undefine rd_idx;
  undefine rd_addr;
end;

-- reader address register to the sop of the frame in slot i
procedure ReaderTo(i : Held);
begin
  if i < held then
    rd_end := false;
    rd_id := win[i].id;
    rd_idx := 0;
    rd_addr := win[i].start;
  else
    rd_end := true;
    ReaderIdle();
  end;
end;

procedure StopReader();
begin
  replay := false;
  owed := false;
  undefine owed_id;
  undefine rd_end;
  ReaderIdle();
  nak_wait := false;
  undefine nak_age;
end;

-- The stream leaves the frame on the wire before its eop.
procedure CutWire();
begin
  if wire_open then
    marker := true;
  end;
end;

procedure MarkSent(u : FrameId);
begin
  for i : Slot do
    if i < held then
      if win[i].id = u then
        win[i].sent := true;
      end;
    end;
  end;
end;

-- transmit FIFO write, checked as the peer would frame it
procedure Emit(u : FrameId; k : WordIdx; last : boolean);
begin
  assert tx_free > 0 "transmit FIFO written without a free slot";
  tx_free := tx_free - 1;
  if k = 0 then
    assert !wire_open "frame starts inside another frame";
  else
    assert wire_open "word outside a frame";
    assert wire_id = u & wire_next = k "frame words out of order or from another frame";
  end;
  if last then
    wire_open := false;
    undefine wire_id;
    undefine wire_next;
    MarkSent(u);
  else
    wire_open := true;
    wire_id := u;
    wire_next := k + 1;
  end;
end;

procedure RetireOldest();
var d : Descriptor;
    a : Addr;
begin
  d := win[0];
  if owed then
    if owed_id = d.id then
      owed := false;
      undefine owed_id;
    end;
  end;
  nak_wait := false;
  undefine nak_age;
  for k : WordIdx do
    if k < d.wr then
      a := (d.start + k) % STORE;
      assert !isundefined(owner[a]) "frame frees a word it does not own";
      assert owner[a] = d.id "frame frees a word of another frame";
      undefine owner[a];
      undefine sram[a];
      credit_back := credit_back + 1;
    end;
  end;

  CutRead(st_read, d.id);
  CutRead(sram_read, d.id);
  CutRead(cap_read, d.id);
  while queue_n > 0 & queue[0].id = d.id do
    PopQueue();
  end;
  for q : QIdx do
    if q < queue_n then
      assert queue[q].id != d.id "retired frame's word behind a later frame's word";
    end;
  end;
  if wire_open then
    if wire_id = d.id then
      CutWire();
    end;
  end;

  if replay then
    if !rd_end then
      if rd_id = d.id then
        ReaderTo(1);
      end;
    end;
  end;
  if in_open then
    if !in_drop & in_id = d.id then
      in_drop := true;
    end;
  end;

  for i : Slot do
    if i < WINDOW - 1 then
      win[i] := win[i + 1];
    end;
  end;
  undefine win[WINDOW - 1];
  held := held - 1;
end;

function SlotOf(u : FrameId) : Held;
begin
  for i : Slot do
    if i < held then
      if win[i].id = u then return i; end;
    end;
  end;
  return WINDOW;
end;

-- sw_ready for the next sop, from the registers of this cycle
function SopReady() : boolean;
var room : 0 .. TX_SLOTS;
begin
  if in_open | credit = 0 | held = WINDOW then
    return false;
  end;
  if replay then
    return true;
  end;
  room := tx_free;
  if in_reg.valid then
    if in_reg.live then room := room - 1; end;
  end;
  if marker then
    if room = 0 then return false; end;
    room := room - 1;
  end;
  return room > 0;
end;

function WordReady() : boolean;
var room : 0 .. TX_SLOTS;
begin
  if !in_open | credit = 0 then
    return false;
  end;
  if in_drop | !in_live then
    return true;
  end;
  room := tx_free;
  if in_reg.valid then
    if in_reg.live then room := room - 1; end;
  end;
  if marker then
    if room = 0 then return false; end;
    room := room - 1;
  end;
  return room > 0;
end;

-- ----------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------

-- core: 0 idle, otherwise a word (the frame length at a sop)
-- control: 0 none, 1 to WINDOW ACK of that slot, then NAK of each slot,
-- then a timeout of the peer timer
ruleset core : 0 .. MAX_LEN; control : 0 .. 2 * WINDOW + 1; drain : boolean do
  rule "core clock"
    (core = 0
     | (!in_open & SopReady())
     | (in_open & core = 1 & WordReady()))
    & (control = 0
       | (control <= WINDOW & control - 1 < held & win[control - 1].eop)
       | (control > WINDOW & control <= 2 * WINDOW & control - WINDOW - 1 < held)
       | (control = 2 * WINDOW + 1 & walk_left = 0 & held > 0))
    & (!drain | tx_free < TX_SLOTS)
  ==>
  var next_st_read   : Read;
      next_st_write  : Write;
      next_sram_read : Read;
      next_cap_read  : Read;
      issue          : boolean;
      write          : boolean;
      a              : Addr;
      w              : Write;
      i              : Held;
      u              : FrameId;
      found          : boolean;
      keep           : boolean;
      start_walk     : boolean;
      returned       : Credit;
      named          : FrameId;
      was_replay     : boolean;
  begin
    if control > 0 & control <= WINDOW then
      named := win[control - 1].id;
    elsif control > WINDOW & control <= 2 * WINDOW then
      named := win[control - WINDOW - 1].id;
    end;

    -- SRAM edge
    next_sram_read := st_read;
    if st_read.valid then
      if st_write.valid then
        assert Bank(st_read.addr) != Bank(st_write.addr) "read and write on one bank in one cycle";
      end;
      next_sram_read.data := sram[st_read.addr];
    end;
    -- A late write of a retired frame leaves nothing any frame may read.
    if st_write.valid then
      sram[st_write.addr] := st_write.data;
      if isundefined(owner[st_write.addr]) then
        undefine sram[st_write.addr];
      elsif owner[st_write.addr] != st_write.data.id then
        undefine sram[st_write.addr];
      end;
    end;

    -- capture register
    next_cap_read := sram_read;

    -- transmit mux
    if marker then
      assert !(in_reg.valid & in_reg.live) "marker and live word want one transmit slot";
      if tx_free > 0 then
        assert wire_open "error marker after a frame that ended";
        tx_free := tx_free - 1;
        marker := false;
        wire_open := false;
        undefine wire_id;
        undefine wire_next;
      end;
    elsif in_reg.valid & in_reg.live then
      Emit(in_reg.id, in_reg.idx, in_reg.last);
    elsif replay & queue_n > 0 & tx_free > 0 then
      Emit(queue[0].id, queue[0].idx, queue[0].last);
      PopQueue();
    end;

    -- replay queue write from the capture register
    if cap_read.valid then
      if !cap_read.cut then
        assert !isundefined(cap_read.data.id) "replay word read from free store space";
        assert cap_read.data.id = cap_read.id & cap_read.data.idx = cap_read.idx
          "replay word read from the store is not the frame's own";
        assert queue_n < QUEUE "replay queue overflow";
        queue[queue_n].id := cap_read.id;
        queue[queue_n].idx := cap_read.idx;
        queue[queue_n].last := cap_read.last;
        queue_n := queue_n + 1;
      end;
    end;

    -- read issue and bank arbitration
    issue := false;
    if replay then
      if !rd_end then
        i := SlotOf(rd_id);
        assert i < held "reader register holds a frame no longer held";
        if rd_idx < win[i].wr then
          a := rd_addr;
          issue := !Pending(a) & queue_n + InFlight() < QUEUE;
        end;
      end;
    end;
    write := wbuf_n > 0;
    if issue & write then
      if Bank(a) = Bank(wbuf[0].addr) then
        if wbuf_n = 2 then
          issue := false;
        else
          write := false;
        end;
      end;
    end;

    undefine next_st_write;
    next_st_write.valid := false;
    if write then
      next_st_write := wbuf[0];
      wbuf[0] := wbuf[1];
      undefine wbuf[1];
      wbuf_n := wbuf_n - 1;
    end;

    ClearRead(next_st_read);
    if issue then
      assert !isundefined(owner[a]) "replay read issued to free store space";
      assert owner[a] = rd_id "replay read issued to another frame's word";
      next_st_read.valid := true;
      next_st_read.cut := false;
      next_st_read.addr := a;
      next_st_read.id := rd_id;
      next_st_read.idx := rd_idx;
      next_st_read.last := win[i].eop & rd_idx = win[i].wr - 1;
      if next_st_read.last then
        ReaderTo(i + 1);
      else
        rd_idx := rd_idx + 1;
        rd_addr := (rd_addr + 1) % STORE;
      end;
    end;

    -- write buffer fill from the ingress register
    if in_reg.valid then
      assert wbuf_n < 2 "write buffer overflow";
      wbuf[wbuf_n].valid := true;
      wbuf[wbuf_n].addr := in_reg.addr;
      wbuf[wbuf_n].data.id := in_reg.id;
      wbuf[wbuf_n].data.idx := in_reg.idx;
      wbuf_n := wbuf_n + 1;
    end;

    st_read := next_st_read;
    st_write := next_st_write;
    sram_read := next_sram_read;
    cap_read := next_cap_read;

    -- credit returned at the last edge reaches the core
    returned := credit_back;
    credit_back := 0;

    -- window: walk, timeout, then the control word
    was_replay := replay;
    start_walk := control = 2 * WINDOW + 1;
    if walk_left > 0 then
      RetireOldest();
      walk_left := walk_left - 1;
    elsif start_walk then
      walk_left := held;
      if replay then
        StopReader();
        CutAll();
        FlushQueue();
        CutWire();
      end;
    elsif ctrl_valid then
      i := SlotOf(ctrl_id);
      if i < held then
        if ctrl_kind = ACK then
          if win[i].eop then
            for j : Slot do
              if j <= i then RetireOldest(); end;
            end;
          end;
        else
          -- During a replay only a frame that it has written whole restarts
          -- it. The first NAK of the cut frame or of an earlier one answers
          -- the cut, and it restarts nothing when it names the cut frame.
          keep := false;
          if replay then
            keep := !win[i].sent;
            if owed then
              if i <= SlotOf(owed_id) then
                if win[i].id = owed_id then
                  keep := true;
                end;
                owed := false;
                undefine owed_id;
              end;
            end;
          end;
          for j : Slot do
            if j < i then RetireOldest(); end;
          end;
          if !keep then
            owed := false;
            if wire_open then
              owed := SlotOf(wire_id) < held;
            end;
            if owed then
              owed_id := wire_id;
            else
              undefine owed_id;
            end;
            CutWire();
            CutAll();
            FlushQueue();
            replay := true;
            ReaderTo(0);
            nak_wait := true;
            nak_age := 0;
            for j : Slot do
              if j < held then win[j].sent := false; end;
            end;
            if in_open then
              if !in_drop & in_live then
                in_live := false;
                win[held - 1].live := false;
              end;
            end;
          end;
        end;
      end;
    end;

    -- receive FIFO register
    if control > 0 & control <= 2 * WINDOW then
      ctrl_valid := true;
      ctrl_id := named;
      if control <= WINDOW then
        ctrl_kind := ACK;
      else
        ctrl_kind := NAK;
      end;
    else
      ctrl_valid := false;
      undefine ctrl_kind;
      undefine ctrl_id;
    end;

    -- ingress register
    undefine in_reg;
    in_reg.valid := false;
    if core != 0 then
      credit := credit - 1;
      if !in_open then
        found := false;
        for v : FrameId do
          if !found & !IdInUse(v) then
            u := v;
            found := true;
          end;
        end;
        assert found "out of frame ids, model too small";
        -- A sop on an edge where a replay starts or ends is a store frame,
        -- and a sop on the edge where a walk starts joins its snapshot.
        win[held].id := u;
        win[held].start := wptr;
        win[held].wr := 0;
        win[held].eop := false;
        win[held].live := !replay & !was_replay;
        win[held].sent := false;
        held := held + 1;
        if start_walk then
          walk_left := walk_left + 1;
        end;
        if replay then
          if rd_end then
            ReaderTo(held - 1);
          end;
        end;
        in_open := true;
        in_id := u;
        in_len := core;
        in_sent := 0;
        in_live := !replay & !was_replay;
        in_drop := false;
      end;
      if in_drop then
        credit_back := credit_back + 1;
      else
        i := held - 1;
        assert win[i].id = in_id "ingress writes a frame that is not the newest";
        assert isundefined(owner[wptr]) "ingress takes a held store word";
        owner[wptr] := in_id;
        in_reg.valid := true;
        in_reg.addr := wptr;
        in_reg.id := in_id;
        in_reg.idx := in_sent;
        in_reg.last := in_sent = in_len - 1;
        in_reg.live := in_live;
        wptr := (wptr + 1) % STORE;
        win[i].wr := in_sent + 1;
        if in_reg.last then
          win[i].eop := true;
        end;
      end;
      in_sent := in_sent + 1;
      if in_sent = in_len then
        in_open := false;
        undefine in_id;
        undefine in_len;
        undefine in_sent;
        undefine in_live;
        undefine in_drop;
      end;
    end;
    credit := credit + returned;

    -- MAC side takes a word
    if drain then
      tx_free := tx_free + 1;
    end;

    -- end of replay
    if replay then
      if rd_end & !(in_open & !in_drop)
         & !st_read.valid & !sram_read.valid & !cap_read.valid & queue_n = 0 then
        StopReader();
      end;
    end;

    -- NAK to first capture
    if nak_wait then
      nak_age := nak_age + 1;
      assert nak_age <= NAK_LIMIT "NAK not at its first read capture within the limit";
      if cap_read.valid & !cap_read.cut then
        nak_wait := false;
        undefine nak_age;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "reset"
begin
  undefine win;
  undefine owner;
  undefine sram;
  undefine wbuf;
  undefine queue;
  held := 0;
  wptr := 0;
  credit := STORE;
  credit_back := 0;
  walk_left := 0;
  ctrl_valid := false;
  in_open := false;
  undefine in_reg;
  in_reg.valid := false;
  wbuf_n := 0;
  undefine st_write;
  st_write.valid := false;
  replay := false;
  undefine rd_end;
  ReaderIdle();
  ClearRead(st_read);
  ClearRead(sram_read);
  ClearRead(cap_read);
  queue_n := 0;
  tx_free := TX_SLOTS;
  wire_open := false;
  marker := false;
  owed := false;
  undefine owed_id;
  nak_wait := false;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

function FreeWords() : Credit;
var n : Credit;
begin
  n := 0;
  for a : Addr do
    if isundefined(owner[a]) then n := n + 1; end;
  end;
  return n;
end;

invariant "credit and credit in flight equal free store words"
  credit + credit_back = FreeWords();

invariant "reader register never points at free store space"
  (replay & !rd_end) -> (SlotOf(rd_id) < held
                          & (rd_idx >= win[SlotOf(rd_id)].wr
                             | (!isundefined(owner[rd_addr]) & owner[rd_addr] = rd_id)));

invariant "every frame outside a replay and a walk has been sent"
  !replay -> forall i : Slot do
    i >= held | i < walk_left | win[i].live | win[i].sent
  end;

invariant "replay queue and reads in flight within the queue size"
  queue_n + InFlight() <= QUEUE;
