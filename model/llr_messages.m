-- ----------------------------------------------------------------------
-- llr_messages.m    Retry protocol between one port and its peer
-- ----------------------------------------------------------------------

const
  SEQ_SLOTS     : 4;
  WINDOW        : 2;
  STORE         : 3;
  MAX_LEN       : 2;
  LINK_WORDS    : 2;
  CTRL_WORDS    : 2;
  FRAME_IDS     : 5;
  BOOK_SIZE     : 5;
  RESTART_TAGS  : 4;
  CORE_RESETS   : 1;
  RESTART_LIMIT : 3;
  RUNNING_LIMIT : 4;

type
  Seq       : 0 .. SEQ_SLOTS - 1;
  SeqSpan   : 0 .. SEQ_SLOTS;
  Addr      : 0 .. STORE - 1;
  Len       : 1 .. MAX_LEN;
  WordIdx   : 0 .. MAX_LEN - 1;
  WordCount : 0 .. MAX_LEN;
  Slot      : 0 .. WINDOW - 1;
  Held      : 0 .. WINDOW;
  Credit    : 0 .. STORE;
  Tag       : 0 .. RESTART_TAGS - 1;
  FrameId   : scalarset(FRAME_IDS);
  BookIdx   : 0 .. BOOK_SIZE - 1;
  BookCount : 0 .. BOOK_SIZE;
  LinkIdx   : 0 .. LINK_WORDS - 1;
  LinkCount : 0 .. LINK_WORDS;
  CtrlIdx   : 0 .. CTRL_WORDS - 1;
  CtrlCount : 0 .. CTRL_WORDS;

  Mode      : enum { RUN, RESTART };
  WordKind  : enum { DATA, MARKER, REQUEST };
  CtrlKind  : enum { ACK, NAK, CONFIRM };
  RxState   : enum { IDLE, FRAME, SKIP };

  Descriptor : record
    id    : FrameId;
    start : Addr;
    len   : Len;
    wr    : WordCount;
  end;

  -- owner is undefined while the word is free
  StoreWord : record
    owner : FrameId;
    idx   : WordIdx;
  end;

  -- seq holds the restart tag in a request, first is read at sop only
  LinkWord : record
    kind  : WordKind;
    id    : FrameId;
    idx   : WordIdx;
    last  : boolean;
    seq   : Seq;
    first : Seq;
    bad   : boolean;
    lost  : boolean;
  end;

  CtrlWord : record
    kind : CtrlKind;
    seq  : Seq;
  end;

  -- frames the core has sent and the peer has not delivered
  BookEntry : record
    id   : FrameId;
    len  : Len;
    gone : boolean;
  end;

var
  -- peer timeout enabled (TIMEOUT_P not 0)
  timer       : boolean;

  -- port, core side
  mode        : Mode;
  tag         : Tag;
  resets_left : 0 .. CORE_RESETS;
  base        : Seq;
  held        : Held;
  win         : array [Slot] of Descriptor;
  store       : array [Addr] of StoreWord;
  wptr        : Addr;
  credit      : Credit;
  floor       : Seq;
  walk_left   : Held;

  -- ingress
  in_open     : boolean;
  in_id       : FrameId;
  in_len      : Len;
  in_sent     : WordCount;
  in_live     : boolean;
  in_drop     : boolean;

  -- replay reader, and the word that it has read and the transmit FIFO
  -- has yet to take (the word just before the reader)
  replay      : boolean;
  rd_seq      : Seq;
  rd_word     : WordIdx;
  queued      : boolean;

  -- held frames, from the oldest, that the replay has written whole, and
  -- the frame whose cut by the replay's start the peer has yet to answer
  whole_n     : Held;
  owed        : boolean;
  owed_seq    : Seq;

  -- transmit stream
  wire_open   : boolean;
  wire_id     : FrameId;
  wire_seq    : Seq;
  wire_marker : boolean;

  -- link
  link        : array [LinkIdx] of LinkWord;
  link_n      : LinkCount;
  ctrl        : array [CtrlIdx] of CtrlWord;
  ctrl_n      : CtrlCount;

  -- peer
  expect      : Seq;
  rx          : RxState;
  rx_id       : FrameId;
  rx_seq      : Seq;
  rx_idx      : WordIdx;
  rx_bad      : boolean;

  -- checker
  book        : array [BookIdx] of BookEntry;
  book_n      : BookCount;
  lossless    : boolean;
  restarts    : 0 .. RUNNING_LIMIT + 1;

-- ----------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------

function SeqAdd(s : Seq; n : SeqSpan) : Seq;
begin
  return (s + n) % SEQ_SLOTS;
end;

function SeqDist(older : Seq; newer : Seq) : Seq;
begin
  return (newer + SEQ_SLOTS - older) % SEQ_SLOTS;
end;

-- newer lies 1 to half the space minus 1 ahead of older
function Ahead(older : Seq; newer : Seq) : boolean;
begin
  return SeqDist(older, newer) >= 1 & SeqDist(older, newer) < SEQ_SLOTS / 2;
end;

function NextSeq() : Seq;
begin
  return SeqAdd(base, held);
end;

-- Admission keeps the newest sequence less than half the space ahead of
-- the oldest sequence the peer can still expect, so that the peer's
-- first-sequence rule never mistakes a lagging expectation for a lead.
function SpanOpen() : boolean;
begin
  return SeqDist(floor, NextSeq()) < SEQ_SLOTS / 2;
end;

-- mac_tx_first_seq of the frame in slot i
function FirstSeq(i : Slot) : Seq;
begin
  if i < walk_left then
    return SeqAdd(base, i);
  end;
  return SeqAdd(base, walk_left);
end;

-- ----------------------------------------------------------------------
-- Frame identities
-- ----------------------------------------------------------------------

function IdInUse(u : FrameId) : boolean;
begin
  for i : BookIdx do
    if i < book_n then
      if book[i].id = u then return true; end;
    end;
  end;
  for i : Slot do
    if i < held then
      if win[i].id = u then return true; end;
    end;
  end;
  for a : Addr do
    if !isundefined(store[a].owner) then
      if store[a].owner = u then return true; end;
    end;
  end;
  for i : LinkIdx do
    if i < link_n then
      if link[i].kind = DATA then
        if link[i].id = u then return true; end;
      end;
    end;
  end;
  if rx != IDLE then
    if rx_id = u then return true; end;
  end;
  if wire_open then
    if wire_id = u then return true; end;
  end;
  if in_open then
    if in_id = u then return true; end;
  end;
  return false;
end;

function IdOnLink(u : FrameId) : boolean;
begin
  for i : LinkIdx do
    if i < link_n then
      if link[i].kind = DATA then
        if link[i].id = u then return true; end;
      end;
    end;
  end;
  if rx != IDLE then
    if rx_id = u then return true; end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------
-- Book of frames sent by the core
-- ----------------------------------------------------------------------

procedure BookAdd(u : FrameId; len : Len);
begin
  assert book_n < BOOK_SIZE "book overflow, model too small";
  book[book_n].id := u;
  book[book_n].len := len;
  book[book_n].gone := false;
  book_n := book_n + 1;
end;

procedure BookRemove(i : BookIdx);
begin
  for j : BookIdx do
    if j >= i & j < book_n - 1 then
      book[j] := book[j + 1];
    end;
  end;
  book_n := book_n - 1;
  undefine book[book_n];
end;

-- A given-up frame leaves the book once no copy of it can reach the peer.
procedure Tidy();
var i : BookCount;
begin
  i := 0;
  while i < book_n do
    if book[i].gone & !IdOnLink(book[i].id) then
      BookRemove(i);
    else
      i := i + 1;
    end;
  end;
end;

procedure Progress();
begin
  if lossless & timer then
    restarts := 0;
  end;
end;

procedure GiveUp(u : FrameId);
begin
  for i : BookIdx do
    if i < book_n then
      if book[i].id = u then
        book[i].gone := true;
      end;
    end;
  end;
  Progress();
end;

procedure CheckDelivered(u : FrameId);
begin
  for i : BookIdx do
    if i < book_n then
      if book[i].id = u then
        assert book[i].gone "frame retired by ACK or NAK that the peer never delivered";
      end;
    end;
  end;
end;

procedure Deliver();
var i : BookCount;
    found : boolean;
begin
  i := 0;
  found := false;
  while i < book_n & !found do
    if book[i].id = rx_id then
      found := true;
    else
      i := i + 1;
    end;
  end;
  assert found "peer delivered a frame twice or a frame never sent";
  for j : BookIdx do
    if j < i then
      assert book[j].gone "peer skipped a frame that was not given up";
    end;
  end;
  assert book[i].len = rx_idx + 1 "peer delivered a frame with the wrong length";
  while i > 0 do
    BookRemove(0);
    i := i - 1;
  end;
  BookRemove(0);
  Progress();
end;

-- ----------------------------------------------------------------------
-- Links
-- ----------------------------------------------------------------------

procedure Push(w : LinkWord);
begin
  assert link_n < LINK_WORDS "link overflow";
  link[link_n] := w;
  link_n := link_n + 1;
end;

procedure PopWord();
begin
  for i : LinkIdx do
    if i < link_n - 1 then
      link[i] := link[i + 1];
    end;
  end;
  link_n := link_n - 1;
  undefine link[link_n];
end;

procedure Answer(kind : CtrlKind; s : Seq);
begin
  assert ctrl_n < CTRL_WORDS "control link overflow";
  ctrl[ctrl_n].kind := kind;
  ctrl[ctrl_n].seq := s;
  ctrl_n := ctrl_n + 1;
end;

procedure PopCtrl();
begin
  for i : CtrlIdx do
    if i < ctrl_n - 1 then
      ctrl[i] := ctrl[i + 1];
    end;
  end;
  ctrl_n := ctrl_n - 1;
  undefine ctrl[ctrl_n];
end;

-- ----------------------------------------------------------------------
-- Port
-- ----------------------------------------------------------------------

procedure CloseWire();
begin
  wire_open := false;
  undefine wire_id;
  undefine wire_seq;
end;

-- The stream leaves the frame on the wire before its eop.
procedure CutWire();
begin
  if wire_open then
    wire_marker := true;
    wire_open := false;
    undefine wire_id;
  end;
end;

procedure StopReplay();
begin
  replay := false;
  queued := false;
  whole_n := 0;
  owed := false;
  undefine owed_seq;
  undefine rd_seq;
  undefine rd_word;
end;

procedure EndReplayIfDone();
var arriving : boolean;
begin
  arriving := false;
  if in_open then
    arriving := !in_drop;
  end;
  if replay then
    if SeqDist(base, rd_seq) = held & !arriving & !queued then
      StopReplay();
    end;
  end;
end;

procedure FreeOldest();
var d : Descriptor;
    a : Addr;
begin
  d := win[0];
  for k : WordIdx do
    if k < d.wr then
      a := (d.start + k) % STORE;
      assert !isundefined(store[a].owner) "frame frees a word it does not own";
      assert store[a].owner = d.id "frame frees a word of another frame";
      undefine store[a];
      credit := credit + 1;
    end;
  end;
  if wire_open then
    if wire_id = d.id then
      CutWire();
    end;
  end;
  if replay then
    if queued & rd_word = 0 & rd_seq = SeqAdd(base, 1) then
      queued := false;
    end;
    if rd_seq = base then
      queued := false;
      rd_seq := SeqAdd(base, 1);
      rd_word := 0;
    end;
  end;
  if whole_n > 0 then
    whole_n := whole_n - 1;
  end;
  if owed then
    if owed_seq = base then
      owed := false;
      undefine owed_seq;
    end;
  end;
  for i : Slot do
    if i < WINDOW - 1 then
      win[i] := win[i + 1];
    end;
  end;
  undefine win[WINDOW - 1];
  base := SeqAdd(base, 1);
  held := held - 1;
end;

procedure RetireOldest();
var d : Descriptor;
begin
  d := win[0];
  assert d.wr = d.len "ACK or NAK retires a frame still arriving";
  CheckDelivered(d.id);
  FreeOldest();
end;

procedure StartReplay();
begin
  -- Without the timeout only restarts of a running replay are counted, and
  -- deliveries do not clear the count. A replay that ends before the answer
  -- to its cut arrives is restarted by that answer, once for each frame.
  if lossless & (timer | replay) then
    if restarts <= RUNNING_LIMIT then
      restarts := restarts + 1;
    end;
  end;

  -- a marker still to be written ends a frame too, which may be retired
  owed := false;
  if wire_open | wire_marker then
    owed := SeqDist(base, wire_seq) < held;
  end;
  if owed then
    owed_seq := wire_seq;
  else
    undefine owed_seq;
  end;
  CutWire();
  replay := true;
  queued := false;
  whole_n := 0;
  rd_seq := base;
  rd_word := 0;
  if in_open then
    if !in_drop & in_live then
      in_live := false;
    end;
  end;
end;

procedure IngressWord();
var k : WordIdx;
    i : Slot;
    w : LinkWord;
begin
  k := in_sent;
  credit := credit - 1;
  if in_drop then
    credit := credit + 1;
  else
    assert held > 0 "ingress writes a frame that is not held";
    i := held - 1;
    assert win[i].id = in_id "ingress writes a frame that is not the newest";
    assert wptr = (win[i].start + k) % STORE "frame is not contiguous in the store";
    assert isundefined(store[wptr].owner) "ingress overwrites a held store word";
    store[wptr].owner := in_id;
    store[wptr].idx := k;
    wptr := (wptr + 1) % STORE;
    win[i].wr := k + 1;
    if in_live then
      undefine w;
      w.kind := DATA;
      w.id := in_id;
      w.idx := k;
      w.last := (k = in_len - 1);
      w.seq := SeqAdd(base, i);
      w.bad := false;
      w.lost := false;
      if k = 0 then
        assert !wire_open "live frame starts inside another frame";
        w.first := FirstSeq(i);
        wire_open := true;
        wire_id := in_id;
        wire_seq := w.seq;
      else
        assert wire_open "live word of a frame not on the wire";
        assert wire_id = in_id "live word inside another frame";
      end;
      Push(w);
      if w.last then
        CloseWire();
      end;
    end;
  end;
  in_sent := k + 1;
  if in_sent = in_len then
    in_open := false;
    undefine in_id;
    undefine in_len;
    undefine in_sent;
    undefine in_live;
    undefine in_drop;
  end;
  EndReplayIfDone();
end;

-- core offers a sop word
ruleset len : Len do
  rule "core sop"
    mode = RUN & !in_open & credit > 0 & held < WINDOW & SpanOpen()
    & (replay | (link_n < LINK_WORDS & !wire_marker))
  ==>
  var u : FrameId;
      found : boolean;
  begin
    found := false;
    for v : FrameId do
      if !found & !IdInUse(v) then
        u := v;
        found := true;
      end;
    end;
    assert found "out of frame ids, model too small";
    win[held].id := u;
    win[held].start := wptr;
    win[held].len := len;
    win[held].wr := 0;
    held := held + 1;
    BookAdd(u, len);
    in_open := true;
    in_id := u;
    in_len := len;
    in_sent := 0;
    in_live := !replay;
    in_drop := false;
    IngressWord();
  end;
end;

rule "core word"
  in_open & credit > 0
  & (in_drop | !in_live | (link_n < LINK_WORDS & !wire_marker))
==>
begin
  IngressWord();
end;

rule "replay read"
  replay & !queued & SeqDist(base, rd_seq) < held
  & rd_word < win[SeqDist(base, rd_seq)].wr
==>
var i : Slot;
    d : Descriptor;
    a : Addr;
begin
  i := SeqDist(base, rd_seq);
  d := win[i];
  a := (d.start + rd_word) % STORE;
  assert !isundefined(store[a].owner) "replay reads a free store word";
  assert store[a].owner = d.id & store[a].idx = rd_word "replay reads a word of another frame";
  queued := true;
  if rd_word = d.len - 1 then
    rd_seq := SeqAdd(rd_seq, 1);
    rd_word := 0;
  else
    rd_word := rd_word + 1;
  end;
end;

-- The transmit mux writes the queued word into the FIFO, where a replay
-- start can no longer cut it.
rule "replay write"
  queued & !wire_marker & link_n < LINK_WORDS
==>
var q : Seq;
    k : WordIdx;
    i : Slot;
    d : Descriptor;
    w : LinkWord;
begin
  if rd_word > 0 then
    q := rd_seq;
    k := rd_word - 1;
  else
    q := SeqAdd(rd_seq, SEQ_SLOTS - 1);
  end;
  assert SeqDist(base, q) < held "queued word of a frame that is not held";
  i := SeqDist(base, q);
  d := win[i];
  if rd_word = 0 then
    k := d.len - 1;
  end;
  undefine w;
  w.kind := DATA;
  w.id := d.id;
  w.idx := k;
  w.last := (k = d.len - 1);
  w.seq := q;
  w.bad := false;
  w.lost := false;
  if k = 0 then
    assert !wire_open "replay starts a frame inside another frame";
    w.first := FirstSeq(i);
    wire_open := true;
    wire_id := d.id;
    wire_seq := q;
  else
    assert wire_open "replay continues a frame not on the wire";
    assert wire_id = d.id "replay word inside another frame";
  end;
  Push(w);
  queued := false;
  if w.last then
    CloseWire();
    whole_n := i + 1;
  end;
  EndReplayIfDone();
end;

rule "error marker"
  wire_marker & link_n < LINK_WORDS
==>
var w : LinkWord;
begin
  undefine w;
  w.kind := MARKER;
  w.last := true;
  w.seq := wire_seq;
  w.bad := false;
  w.lost := false;
  Push(w);
  wire_marker := false;
  undefine wire_seq;
end;

rule "port takes control word"
  ctrl_n > 0
==>
var c : CtrlWord;
    i : Seq;
    answer : boolean;
    resume : boolean;
begin
  c := ctrl[0];
  PopCtrl();
  if mode = RESTART then
    if c.kind = CONFIRM & c.seq = tag then
      mode := RUN;
      floor := 0;
    end;
  elsif walk_left > 0 | c.kind = CONFIRM then
    -- dropped and counted
  else
    i := SeqDist(base, c.seq);
    if i < held then
      if c.kind = ACK then
        for j : Seq do
          if j <= i then
            RetireOldest();
          end;
        end;
        floor := SeqAdd(c.seq, 1);
      else
        -- During a replay only a frame that it has written whole restarts it.
        -- The first NAK of the cut frame or of an earlier one answers the
        -- cut, and it restarts nothing when it names the cut frame.
        answer := false;
        if replay & owed then
          if i <= SeqDist(base, owed_seq) then
            answer := c.seq = owed_seq;
            owed := false;
            undefine owed_seq;
          end;
        end;
        resume := replay & (i >= whole_n | answer);
        for j : Seq do
          if j < i then
            RetireOldest();
          end;
        end;
        floor := c.seq;
        if !resume then
          StartReplay();
        end;
      end;
      EndReplayIfDone();
    end;
  end;
end;

rule "timeout"
  timer & mode = RUN & walk_left = 0 & held > 0
==>
begin
  for i : Slot do
    if i < held then
      GiveUp(win[i].id);
    end;
  end;
  Tidy();
  walk_left := held;
  if replay then
    StopReplay();
    CutWire();
  end;
end;

rule "walk visit"
  walk_left > 0
==>
var d : Descriptor;
begin
  d := win[0];
  if in_open then
    if !in_drop then
      if in_id = d.id then
        in_drop := true;
      end;
    end;
  end;
  FreeOldest();
  walk_left := walk_left - 1;
  Tidy();
end;

rule "sequence resync"
  mode = RUN & held = 0 & !in_open & !SpanOpen()
==>
begin
  mode := RESTART;
  tag := (tag + 1) % RESTART_TAGS;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for i : BookIdx do
    if i < book_n then
      book[i].gone := true;
    end;
  end;
  Tidy();
  Progress();
  undefine store;
  undefine win;
  held := 0;
  base := 0;
  wptr := 0;
  credit := STORE;
  floor := 0;
  walk_left := 0;
  in_open := false;
  undefine in_id;
  undefine in_len;
  undefine in_sent;
  undefine in_live;
  undefine in_drop;
  StopReplay();
  CutWire();
  mode := RESTART;
  tag := (tag + 1) % RESTART_TAGS;
end;

rule "restart request"
  mode = RESTART & !wire_marker & link_n < LINK_WORDS
==>
var w : LinkWord;
begin
  undefine w;
  w.kind := REQUEST;
  w.last := true;
  w.seq := tag;
  w.bad := false;
  w.lost := false;
  Push(w);
end;

-- ----------------------------------------------------------------------
-- Peer
-- ----------------------------------------------------------------------

procedure RxIdle();
begin
  rx := IDLE;
  undefine rx_id;
  undefine rx_seq;
  undefine rx_idx;
  undefine rx_bad;
end;

procedure FrameEnd();
var d : Seq;
begin
  if rx_bad then
    Answer(NAK, expect);
  else
    d := SeqDist(expect, rx_seq);
    if d = 0 then
      Deliver();
      expect := SeqAdd(expect, 1);
      Answer(ACK, rx_seq);
    elsif d < SEQ_SLOTS / 2 then
      Answer(NAK, expect);
    end;
  end;
end;

rule "peer takes word"
  link_n > 0 & (ctrl_n < CTRL_WORDS | !link[0].last)
==>
var w : LinkWord;
begin
  w := link[0];
  PopWord();
  if w.kind = REQUEST then
    assert rx = IDLE "restart request inside a frame";
    expect := 0;
    Answer(CONFIRM, w.seq);
  elsif w.kind = MARKER then
    assert rx != IDLE "error marker with no frame open";
    if SeqDist(expect, w.seq) < SEQ_SLOTS / 2 then
      Answer(NAK, expect);
    end;
    RxIdle();
  else
    if w.idx = 0 then
      assert rx = IDLE "frame starts inside another frame";
      rx_id := w.id;
      rx_seq := w.seq;
      rx_idx := 0;
      rx_bad := w.bad;
      if !w.bad & !w.lost then
        if Ahead(expect, w.first) then
          expect := w.first;
        end;
      end;
      if w.lost then
        rx := SKIP;
      else
        rx := FRAME;
      end;
    else
      assert rx != IDLE "word outside a frame";
      assert w.id = rx_id & w.idx = rx_idx + 1 "frame words out of order or from another frame";
      rx_idx := w.idx;
    end;
    if w.last then
      if rx = FRAME then
        FrameEnd();
      end;
      RxIdle();
    end;
  end;
  Tidy();
end;

-- ----------------------------------------------------------------------
-- Loss and corruption
-- ----------------------------------------------------------------------

-- Corruption and loss act on the sop, because the peer judges a frame
-- at its end and a hit on any other word has the same outcome. Without
-- the timeout only corruption is modelled, since a lost frame or control
-- word may then leave the port waiting for good.
ruleset erase : boolean do
  rule "frame hit on the link"
    !lossless & link_n > 0 & (timer | !erase)
    & link[0].kind = DATA & link[0].idx = 0 & !link[0].bad & !link[0].lost
  ==>
  begin
    if erase then
      link[0].lost := true;
    else
      link[0].bad := true;
    end;
  end;
end;

rule "control word lost"
  timer & !lossless & ctrl_n > 0
==>
begin
  PopCtrl();
end;

rule "loss stops"
  !lossless
==>
begin
  lossless := true;
  restarts := 0;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

-- The run without the timeout has no core reset either, because a reset
-- would end any wait of the port as a walk does.
ruleset timeout_on : boolean do
startstate "link up"
begin
  timer := timeout_on;
  undefine store;
  undefine win;
  undefine link;
  undefine ctrl;
  undefine book;
  mode := RUN;
  tag := 0;
  if timer then
    resets_left := CORE_RESETS;
  else
    resets_left := 0;
  end;
  base := 0;
  held := 0;
  wptr := 0;
  credit := STORE;
  floor := 0;
  walk_left := 0;
  in_open := false;
  replay := false;
  queued := false;
  whole_n := 0;
  owed := false;
  undefine owed_seq;
  wire_open := false;
  wire_marker := false;
  link_n := 0;
  ctrl_n := 0;
  expect := 0;
  RxIdle();
  book_n := 0;
  lossless := false;
  undefine restarts;
end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

function FreeWords() : Credit;
var n : Credit;
begin
  n := 0;
  for a : Addr do
    if isundefined(store[a].owner) then
      n := n + 1;
    end;
  end;
  return n;
end;

function OwnedWords() : Credit;
var n : Credit;
begin
  n := 0;
  for i : Slot do
    if i < held then
      n := n + win[i].wr;
    end;
  end;
  return n;
end;

function HeldWordsIntact() : boolean;
var a : Addr;
begin
  for i : Slot do
    if i < held then
      for k : WordIdx do
        if k < win[i].wr then
          a := (win[i].start + k) % STORE;
          if isundefined(store[a].owner) then return false; end;
          if store[a].owner != win[i].id | store[a].idx != k then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

function GivenUp(u : FrameId) : boolean;
begin
  for i : BookIdx do
    if i < book_n then
      if book[i].id = u & book[i].gone then return true; end;
    end;
  end;
  return false;
end;

function AllResolved() : boolean;
begin
  for i : BookIdx do
    if i < book_n then
      if !book[i].gone then return false; end;
    end;
  end;
  return true;
end;

invariant "credit equals free store words"
  credit = FreeWords();

invariant "free words are exactly the words no held frame owns"
  OwnedWords() + FreeWords() = STORE & HeldWordsIntact();

invariant "only frames in a walk's snapshot are given up"
  forall i : Slot do
    i >= held | i < walk_left | !GivenUp(win[i].id)
  end;

invariant "replay restarts after loss stops are bounded"
  !lossless | restarts <= (timer ? RESTART_LIMIT : RUNNING_LIMIT);

liveness "every frame is delivered or given up"
  mode = RUN & AllResolved();
