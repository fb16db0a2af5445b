// ----------------------------------------------------------------------
// llr_window.sv    Descriptor window and ACK resolution
// ----------------------------------------------------------------------

module llr_window #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Control word from the receive FIFO register
  input  logic                    rx_valid,
  input  logic                    rx_restart,
  input  logic                    rx_nak,
  input  logic [11:0]             rx_seq,

  // Words processed at the ingress
  input  logic                    commit,
  input  logic                    commit_start,
  input  logic                    commit_eop,
  input  logic [8:0]              commit_offset,
  input  logic [4:0]              commit_bytes,
  input  logic                    frame_end,
  input  logic                    ingress_drop,

  // Frame written whole to the transmit FIFO, and the frame that a replay
  // start cut with an error marker
  input  logic                    frame_sent,
  input  logic [11:0]             frame_sent_seq,
  input  logic                    restart_cut,
  input  logic [11:0]             cut_seq,
  input  logic                    fifo_flush,

  // Reader position and its descriptor
  input  logic                    replay_active,
  input  logic [11:0]             read_seq,
  input  logic [WINDOW_DEPTH-1:0] read_slot,
  input  logic [8:0]              read_offset,
  output logic                    read_last,
  output logic [4:0]              read_bytes,

  // Resolution result for the reader
  output logic                    resolve_cut,
  output logic                    resolve_restart,
  output logic [9:0]              resolve_addr,
  output logic [11:0]             resolve_seq,
  output logic [WINDOW_DEPTH-1:0] resolve_slot,

  // Peer timeout
  input  logic                    timeout_expire,
  output logic                    timeout_clear,
  output logic                    timeout_busy,

  // Window state
  output logic [9:0]              alloc_addr,
  output logic [11:0]             next_seq,
  output logic [7:0]              free_count,
  output logic [11:0]             head_seq,
  output logic [9:0]              tail_addr,
  output logic                    walk_start,
  output logic [11:0]             first_base,
  output logic                    visit_valid,

  // Credits and given-up frames to the core
  output logic                    sw_credit_valid,
  output logic [9:0]              sw_credit_words,
  output logic                    sw_nak_valid,
  output logic [11:0]             sw_nak_seq,

  // Restart handshake
  input  logic                    tx_held,
  input  logic                    port_idle,
  output logic                    restart_wait,
  output logic                    restart_request,
  output logic [3:0]              restart_count,

  // Counter events
  output logic                    frame_event,
  output logic                    replay_event,
  output logic                    timeout_event,
  output logic                    drop_event
);

  localparam int DEPTH         = WINDOW_DEPTH;
  localparam int KEY_BITS      = $clog2(DEPTH);
  localparam int ARM_CYCLES    = 16;
  localparam int LATE_CYCLES   = 2048;
  localparam int REPEAT_CYCLES = 2048;

  // Sequence a lies before b, for spans under half the sequence space
  function automatic logic seq_before(input logic [11:0] a, input logic [11:0] b);
    return 12'(a - b) >= 12'h800;
  endfunction

  // ======================================================================
  // Descriptor storage
  // ======================================================================
  // A slot keeps the low sequence bits of its frame as the lookup key. The
  // last DEPTH sequence numbers given out occupy the DEPTH slots, one each,
  // so the key is unique without a valid bit. The reset keys continue that
  // pattern below sequence 0.

  logic [DEPTH-1:0]          head_slot;
  logic [DEPTH-1:0]          alloc_slot;
  logic                      seq_clear;
  logic                      window_clear;
  logic [DEPTH-1:0]          newest_slot;
  logic [DEPTH-1:0]          word_slot;
  logic [DEPTH*KEY_BITS-1:0] key_flat;
  logic [DEPTH*10-1:0]       start_flat;
  logic [DEPTH*5-1:0]        bytes_flat;
  logic [DEPTH-1:0]          last_flat;

  for (genvar i = 0; i < DEPTH; i++) begin : g_rotate
    assign newest_slot[i] = alloc_slot[(i + 1) % DEPTH];
  end

  assign word_slot = commit_start ? alloc_slot : newest_slot;

  // A restart of the sequence returns the keys to their reset pattern
  assign window_clear = !rst_n || seq_clear;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    localparam logic [KEY_BITS-1:0] KEY_RESET = KEY_BITS'(i - DEPTH);

    logic                load_start;
    logic                load_end;
    logic                start_clk;
    logic                end_clk;
    logic [KEY_BITS-1:0] key;
    logic [9:0]          start;
    logic [8:0]          last_offset;
    logic [4:0]          bytes;
    logic                eop;

    assign load_start = window_clear || (commit_start && alloc_slot[i]);
    assign load_end   = commit && (commit_start || commit_eop) && word_slot[i];

    llr_clock_gate u_start_gate (
      .clk       (clk),
      .enable    (load_start),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    llr_clock_gate u_end_gate (
      .clk       (clk),
      .enable    (load_end),
      .scan_en   (scan_en),
      .gated_clk (end_clk)
    );

    always_ff @(posedge start_clk) begin
      if (window_clear) begin
        key <= KEY_RESET;
      end else begin
        key <= next_seq[KEY_BITS-1:0];
      end
    end

    always_ff @(posedge start_clk) begin
      start <= alloc_addr;
    end

    always_ff @(posedge end_clk) begin
      last_offset <= commit_offset;
      bytes       <= commit_bytes;
      eop         <= commit_eop;
    end

    // The reader's offset is compared in every slot, so that only one bit
    // is selected by the reader's slot on its path.
    assign key_flat[i*KEY_BITS +: KEY_BITS] = key;
    assign start_flat[i*10 +: 10]           = start;
    assign bytes_flat[i*5 +: 5]             = bytes;
    assign last_flat[i]                     = eop && (last_offset == read_offset);
  end

  // ======================================================================
  // Descriptor of the reader's frame
  // ======================================================================

  always_comb begin
    read_bytes = '0;
    read_last  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      read_bytes = read_bytes | ({5{read_slot[i]}} & bytes_flat[i*5 +: 5]);
      read_last  = read_last | (read_slot[i] & last_flat[i]);
    end
  end

  // ======================================================================
  // ACK and NAK resolution
  // ======================================================================
  // One cycle from the receive FIFO register to the window, tail and reader
  // registers. The key match and the start address select run in parallel
  // with the sequence compares, which only gate the result.

  logic [11:0]      done_seq;
  logic [11:0]      sent_seq;
  logic             owed;
  logic [11:0]      owed_seq;
  logic             walk_active;
  logic [11:0]      walk_end_seq;
  logic [DEPTH-1:0] key_match;
  logic [DEPTH-1:0] select_slot;
  logic [9:0]       select_start;
  logic [11:0]      seq_plus;
  logic             in_window;
  logic             seq_is_last;
  logic             sent_whole;
  logic             owed_hit;
  logic             owed_reply;
  logic             owed_taken;
  logic             reader_not_past;
  logic             reader_before;
  logic             reader_retired;
  logic             control_word;
  logic             acted;
  logic             confirm;
  logic             dropped;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign key_match[i] = (key_flat[i*KEY_BITS +: KEY_BITS] == rx_seq[KEY_BITS-1:0]);
  end

  // An ACK frees up to the start of the frame after s
  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign select_slot[i] = rx_nak ? key_match[i] : key_match[(i + DEPTH - 1) % DEPTH];
  end

  always_comb begin
    select_start = '0;
    for (int i = 0; i < DEPTH; i++) begin
      select_start = select_start | ({10{select_slot[i]}} & start_flat[i*10 +: 10]);
    end
  end

  // Window span tests use the sign of 12-bit differences
  assign seq_plus    = rx_seq + 12'd1;
  assign in_window   = !seq_before(rx_seq, head_seq)
                       && (rx_nak ? seq_before(rx_seq, next_seq) : seq_before(rx_seq, done_seq));
  assign seq_is_last = (seq_plus == next_seq);

  // During a replay a NAK restarts only a frame that the replay has written
  // whole to the transmit FIFO. A start cuts the stream at the FIFO's write
  // end, so a restart for a frame short of it would cut the copy that
  // answers the NAK, and the peer would answer that cut with the same NAK.
  assign sent_whole      = seq_before(rx_seq, sent_seq);

  // The peer answers the marker of a replay start's cut with a NAK sent
  // before it sees the replay. It names the frame that the peer expects,
  // which is the cut frame or an earlier one. The first NAK in the replay
  // that names the cut frame or an earlier frame is taken as the answer.
  // When it names the cut frame it restarts nothing, since restarting on it
  // would cut the next frame and be answered alike. When it names an earlier
  // frame the first rule alone decides it, and a later NAK of the cut frame
  // is the peer's own request.
  assign owed_hit        = owed && (rx_seq == owed_seq);
  assign owed_reply      = owed && !seq_before(owed_seq, rx_seq);

  assign reader_not_past = !seq_before(rx_seq, read_seq);
  assign reader_before   = reader_not_past && (rx_seq != read_seq);
  assign reader_retired  = rx_nak ? reader_before : reader_not_past;

  assign control_word = rx_valid && !rx_restart;
  assign acted        = control_word && in_window && !restart_wait && !walk_active && !timeout_expire;
  assign confirm      = rx_valid && rx_restart && restart_wait && restart_request
                        && (rx_seq == {8'd0, restart_count});
  assign dropped      = rx_valid && !acted && !confirm;

  assign resolve_restart = acted && rx_nak && !(replay_active && (!sent_whole || owed_hit));
  assign owed_taken      = acted && rx_nak && replay_active && owed_reply;
  assign resolve_cut     = resolve_restart || (acted && replay_active && reader_retired);
  assign resolve_addr    = (!rx_nak && seq_is_last) ? alloc_addr : select_start;
  assign resolve_seq     = rx_nak ? rx_seq : seq_plus;
  assign resolve_slot    = select_slot;

  // ======================================================================
  // Timeout walk
  // ======================================================================
  // The walker frees the oldest held frame each cycle, so the frame that it
  // visits is always the head.

  logic [DEPTH-1:0] head_next_slot;
  logic [9:0]       visit_end;
  logic [11:0]      head_plus;
  logic             head_is_last;
  logic             walk_join;
  logic [11:0]      walk_end_next;
  logic [11:0]      head_after;

  assign walk_start   = timeout_expire;
  assign visit_valid  = walk_active && (head_seq != walk_end_seq);
  assign head_plus    = head_seq + 12'd1;
  assign head_is_last = (head_plus == next_seq);

  for (genvar i = 0; i < DEPTH; i++) begin : g_head_next
    assign head_next_slot[i] = head_slot[(i + DEPTH - 1) % DEPTH];
  end

  always_comb begin
    visit_end = '0;
    for (int i = 0; i < DEPTH; i++) begin
      visit_end = visit_end | ({10{head_next_slot[i]}} & start_flat[i*10 +: 10]);
    end
    if (head_is_last) begin
      visit_end = alloc_addr + {9'd0, commit && !commit_start};
    end
  end

  // The snapshot takes every sop up to the start edge. A sop in the ingress
  // register commits on that edge, and a sop taken from sw_* on it commits
  // one edge later, in the walk's first cycle.
  assign walk_end_next = walk_end_seq + {11'd0, walk_join && commit_start};
  assign head_after    = visit_valid ? head_plus : head_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_join   <= 1'b0;
    end else begin
      walk_active <= walk_start || (walk_active && (head_after != walk_end_next));
      walk_join   <= walk_start;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_end_seq <= next_seq + {11'd0, commit_start};
    end else if (walk_active) begin
      walk_end_seq <= walk_end_next;
    end
  end

  assign first_base = walk_active ? walk_end_seq : head_seq;

  // ======================================================================
  // Head, tail and allocation
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_seq  <= '0;
      head_slot <= DEPTH'(1);
      tail_addr <= '0;
    end else if (seq_clear) begin
      head_seq  <= '0;
      head_slot <= DEPTH'(1);
    end else if (acted) begin
      head_seq  <= resolve_seq;
      head_slot <= select_slot;
      tail_addr <= resolve_addr;
    end else if (visit_valid) begin
      head_seq  <= head_plus;
      head_slot <= head_next_slot;
      tail_addr <= visit_end;
    end
  end

  always_ff @(posedge clk) begin
    if (window_clear) begin
      next_seq   <= '0;
      alloc_slot <= DEPTH'(1);
    end else if (commit_start) begin
      next_seq   <= next_seq + 12'd1;
      alloc_slot <= {alloc_slot[DEPTH-2:0], alloc_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_addr <= '0;
    end else if (commit) begin
      alloc_addr <= alloc_addr + 10'd1;
    end
  end

  // Sequence after the last frame whose eop has passed the ingress
  always_ff @(posedge clk) begin
    if (window_clear) begin
      done_seq <= '0;
    end else if (frame_end) begin
      done_seq <= commit_start ? (next_seq + 12'd1) : next_seq;
    end
  end

  // Sequence after the newest frame written whole to the transmit FIFO
  // since the last replay start. While the FIFO's core end is held the mux
  // discards replayed words, so no frame up to the reader's own is then
  // kept from a restart: its copy will not reach the peer.
  always_ff @(posedge clk) begin
    if (window_clear) begin
      sent_seq <= '0;
    end else if (resolve_restart) begin
      sent_seq <= rx_seq;
    end else if (fifo_flush) begin
      sent_seq <= read_seq + 12'd1;
    end else if (frame_sent) begin
      sent_seq <= frame_sent_seq + 12'd1;
    end
  end

  // Answer owed by the peer. The mux reports the cut one edge after the
  // start, before any NAK can answer its marker.
  always_ff @(posedge clk) begin
    if (window_clear || resolve_restart || owed_taken || fifo_flush) begin
      owed <= 1'b0;
    end else if (restart_cut) begin
      owed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart_cut) begin
      owed_seq <= cut_seq;
    end
  end

  // Admission sees a freed descriptor one cycle after the head moves, so
  // that it is never reused before the given-up pulse of its frame
  logic [11:0] held_count;
  logic [11:0] head_seq_last;
  logic [7:0]  admit_count;
  logic [7:0]  window_free;
  logic [7:0]  span_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_seq_last <= '0;
    end else begin
      head_seq_last <= head_seq;
    end
  end

  assign held_count  = next_seq - head_seq;
  assign admit_count = 8'(next_seq - head_seq_last);
  assign window_free = 8'(DEPTH) - admit_count;
  assign free_count  = (span_free < window_free) ? span_free : window_free;

  // ======================================================================
  // Sequence span
  // ======================================================================
  // A sop is admitted only while its sequence is less than 2048 ahead of the
  // oldest sequence that the peer can still expect. The room is registered
  // from the base before the edge, so it follows an ACK one cycle late.

  logic [11:0] peer_base;
  logic [11:0] span_used;
  logic [11:0] span_used_next;
  logic        span_full;

  always_ff @(posedge clk) begin
    if (window_clear) begin
      peer_base <= '0;
    end else if (acted) begin
      peer_base <= resolve_seq;
    end
  end

  assign span_used      = next_seq - peer_base;
  assign span_full      = (span_used == 12'h800);
  assign span_used_next = next_seq + {11'd0, commit_start} - peer_base;

  always_ff @(posedge clk) begin
    if (window_clear) begin
      span_free <= 8'hFF;
    end else if (span_used_next >= 12'h800) begin
      span_free <= '0;
    end else if (span_used_next > 12'h700) begin
      span_free <= 8'(12'h800 - span_used_next);
    end else begin
      span_free <= 8'hFF;
    end
  end

  // ======================================================================
  // Credit return
  // ======================================================================
  // Every source of freed space moves the tail, so the credit is the tail's
  // movement over the last edge plus a dropped ingress word.

  logic [9:0] tail_last;
  logic       drop_last;
  logic [9:0] credit_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_last <= '0;
      drop_last <= 1'b0;
    end else begin
      tail_last <= tail_addr;
      drop_last <= ingress_drop;
    end
  end

  assign credit_sum = tail_addr - tail_last + {9'd0, drop_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_credit_valid <= 1'b0;
      sw_credit_words <= '0;
    end else begin
      sw_credit_valid <= (credit_sum != '0);
      sw_credit_words <= credit_sum;
    end
  end

  // Given-up frames
  // The pulse waits one stage so that it leaves with the credit of its
  // frame, which follows the tail's movement.
  logic        visit_last;
  logic [11:0] visit_seq_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_last     <= 1'b0;
      visit_seq_last <= '0;
      sw_nak_valid   <= 1'b0;
      sw_nak_seq     <= '0;
    end else begin
      visit_last     <= visit_valid;
      visit_seq_last <= head_seq;
      sw_nak_valid   <= visit_last;
      sw_nak_seq     <= visit_seq_last;
    end
  end

  // ======================================================================
  // Restart handshake
  // ======================================================================
  // The request rises ARM_CYCLES after the wait begins, so that the receive
  // FIFO has left its flush before a confirmation can arrive. A request
  // left without its confirmation for REPEAT_CYCLES is dropped and raised
  // again with the next count.

  logic [10:0] restart_timer;
  logic [10:0] restart_arm;
  logic        restart_late;
  logic        restart_raise;
  logic        restart_repeat;
  logic        count_clear;

  assign restart_arm    = restart_late ? 11'(LATE_CYCLES - 1) : 11'(ARM_CYCLES - 1);
  assign restart_raise  = restart_wait && !restart_request && (restart_timer == restart_arm);
  assign restart_repeat = restart_request && !confirm && (restart_timer == 11'(REPEAT_CYCLES - 1));

  // A port that the span stops while it holds nothing starts the sequence
  // again through the handshake
  assign seq_clear = !restart_wait && span_full && (head_seq == next_seq) && !walk_active && port_idle;

  always_ff @(posedge clk) begin
    if (!rst_n || !restart_wait || confirm || restart_repeat) begin
      restart_timer <= '0;
    end else begin
      restart_timer <= restart_timer + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_wait    <= 1'b1;
      restart_request <= 1'b0;
    end else begin
      restart_wait    <= (restart_wait && !confirm) || seq_clear;
      restart_request <= restart_raise || (restart_request && !confirm && !restart_repeat);
    end
  end

  // The count is kept through a core reset or a transmit reset alone, so
  // that a confirmation of an earlier request cannot match. Both together,
  // as at power-up, clear it, and the first request after that is made
  // late enough for every older confirmation to have left the link.
  assign count_clear = !rst_n && tx_held;

  always_ff @(posedge clk) begin
    if (count_clear) begin
      restart_count <= '0;
      restart_late  <= 1'b1;
    end else if (restart_raise) begin
      restart_count <= restart_count + 4'd1;
      restart_late  <= 1'b0;
    end
  end

  // ======================================================================
  // Timeout control and events
  // ======================================================================

  logic frames_outside;

  assign frames_outside = (next_seq != first_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_clear <= 1'b1;
      frame_event   <= 1'b0;
      replay_event  <= 1'b0;
      timeout_event <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      timeout_clear <= acted || !frames_outside;
      frame_event   <= commit_start;
      replay_event  <= resolve_restart;
      timeout_event <= walk_start;
      drop_event    <= dropped;
    end
  end

  assign timeout_busy = walk_active;

  // ======================================================================
  // Assertions
  // ======================================================================

  // The walk length counter serves the check alone
  logic [7:0] walk_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      walk_cycles <= '0;
    end else if (walk_active && (walk_cycles != 8'hFF)) begin
      walk_cycles <= walk_cycles + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      walk_time: assert (!walk_active || (walk_cycles <= 8'(DEPTH + 8)));
      held_within_depth: assert (held_count <= 12'(DEPTH));
      walk_not_restarted: assert (!(walk_start && walk_active));
    end
  end

endmodule
