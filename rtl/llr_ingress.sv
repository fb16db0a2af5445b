// ----------------------------------------------------------------------
// llr_ingress.sv    Core stream register, admission and drop
// ----------------------------------------------------------------------

module llr_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // Core stream
  input  logic         sw_valid,
  output logic         sw_ready,
  input  logic [255:0] sw_data,
  input  logic         sw_sop,
  input  logic         sw_eop,
  input  logic [4:0]   sw_bytes,

  // Admission conditions
  input  logic         cfg_enable,
  input  logic         restart_wait,
  input  logic [7:0]   free_count,
  input  logic         live_mode,
  input  logic         live_next_idle,
  input  logic         live_next_taken,
  input  logic         replay_start,
  input  logic [4:0]   fifo_free,
  input  logic         fifo_flush,
  input  logic         marker_owed,

  // Window
  input  logic [11:0]  next_seq,
  input  logic         visit_valid,
  input  logic [11:0]  head_seq,

  // Processed word
  output logic [255:0] word_data,
  output logic         word_sop,
  output logic         word_eop,
  output logic [4:0]   word_bytes,
  output logic [11:0]  word_seq,
  output logic         live_write,
  output logic         commit,
  output logic         commit_start,
  output logic         commit_eop,
  output logic [8:0]   commit_offset,
  output logic         frame_end,
  output logic         drop,
  output logic         oversize,
  output logic         oversize_live,

  // State seen by the replay end
  output logic         accept,
  output logic         busy
);

  // ======================================================================
  // Acceptance
  // ======================================================================
  // The frame state here runs one word ahead of the processing stage, so
  // that sw_ready can come from a register. Every next state is prepared
  // from registers for each outcome of the word on the port, and sw_valid,
  // sw_sop and sw_eop only select among them. This keeps the core stream
  // inputs one select away from the flops behind them.

  localparam logic [8:0] FRAME_WORDS = 9'd288;

  logic ready_q;
  logic accept_open;
  logic accept_live;
  logic accept_start;
  logic accept_open_next;
  logic accept_live_next;
  logic live_hold;
  logic live_start;

  logic        in_valid;
  logic        in_start;
  logic        in_eop;
  logic [4:0]  in_bytes;
  logic        in_live;

  logic        current_open;
  logic [11:0] current_seq;
  logic        current_drop;
  logic [8:0]  current_length;
  logic        visited;

  assign accept       = sw_valid && ready_q;
  assign accept_start = sw_sop && !accept_open;

  // A walk of the open frame ends its live sending. A replay start or a
  // flushed transmit FIFO ends it for a frame accepted on the same edge too.
  assign live_hold  = accept_live && !visited && !oversize && !replay_start && !fifo_flush;
  assign live_start = live_mode && !replay_start && !fifo_flush;

  assign accept_open_next = accept ? ((accept_open || sw_sop) && !sw_eop) : accept_open;
  assign accept_live_next = (accept && accept_start) ? live_start : live_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_open <= 1'b0;
      accept_live <= 1'b0;
    end else begin
      accept_open <= accept_open_next;
      accept_live <= accept_live_next;
    end
  end

  // ======================================================================
  // Ready
  // ======================================================================
  // A live word reaches the FIFO three edges after sw_ready is decided, with
  // up to three words already on their way, hence four free entries. Enough
  // descriptors are left for a sop in the register and one being accepted.

  logic       fifo_room;
  logic [8:0] descriptors_held;
  logic       descriptor_room;
  logic       descriptor_room_start;
  logic       live_room;
  logic       boundary_enable;
  logic       boundary_open_idle;
  logic       boundary_open_taken;
  logic       boundary_ready_idle;
  logic       boundary_ready_taken;
  logic       boundary_ready_start;
  logic       boundary_ready_limit;
  logic       frame_ready_hold;
  logic       frame_ready_start;
  logic       live_limit;

  // The marker of a live frame given up at word 289 is owed one edge too
  // late for a sop right behind that word, so with 288 words taken the
  // boundary after the next eop is closed here.
  assign live_limit = accept_open && accept_live
                      && (in_valid ? (!in_start && (current_length == FRAME_WORDS - 9'd1))
                                   : (current_length == FRAME_WORDS));

  assign fifo_room             = (fifo_free >= 5'd4);
  assign descriptors_held      = {8'd0, in_valid && in_start};
  assign descriptor_room       = ({1'b0, free_count} >= 9'd1 + descriptors_held);
  assign descriptor_room_start = ({1'b0, free_count} >= 9'd2 + descriptors_held);

  // Boundary room without and with a word taken
  assign live_room       = fifo_room && !fifo_flush && !marker_owed && !oversize_live;
  assign boundary_enable = cfg_enable && !restart_wait;

  assign boundary_open_idle   = boundary_enable && (!live_next_idle || live_room);
  assign boundary_open_taken  = boundary_enable && (!live_next_taken || live_room);
  assign boundary_ready_idle  = boundary_open_idle && descriptor_room;
  assign boundary_ready_taken = boundary_open_taken && descriptor_room;
  assign boundary_ready_start = boundary_open_taken && descriptor_room_start;
  assign boundary_ready_limit = boundary_ready_taken && !(live_next_taken && live_limit);
  assign frame_ready_hold     = !live_hold || fifo_room;
  assign frame_ready_start    = !live_start || fifo_room;

  // Next ready per outcome
  // The candidates are kept as nets, so that sw_valid, sw_sop and sw_eop
  // meet them only in the final select. The mapper sees no input delay and
  // would otherwise fold these inputs deep into the cone.
  (* keep *) logic ready_idle;
  (* keep *) logic ready_middle;
  (* keep *) logic ready_end;
  (* keep *) logic ready_start;
  (* keep *) logic ready_single;
  logic            ready_taken;
  logic            ready_next;

  assign ready_idle   = accept_open ? frame_ready_hold : boundary_ready_idle;
  assign ready_middle = accept_open ? frame_ready_hold : boundary_ready_taken;
  assign ready_end    = boundary_ready_limit;
  assign ready_start  = accept_open ? frame_ready_hold : frame_ready_start;
  assign ready_single = accept_open ? boundary_ready_limit : boundary_ready_start;

  // An accepted word without sop or eop leaves the frame state as it is
  // (a stray word stays outside a frame).
  always_comb begin
    case ({sw_sop, sw_eop})
      2'b01:   ready_taken = ready_end;
      2'b10:   ready_taken = ready_start;
      2'b11:   ready_taken = ready_single;
      default: ready_taken = ready_middle;
    endcase
  end

  assign ready_next = accept ? ready_taken : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // The synchronized reset falls at the assertion but reaches the register
  // only at the next edge, so it also gates the port. No word is then taken
  // at that edge.
  assign sw_ready = ready_q && rst_n;

  // ======================================================================
  // Stream register
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_start  <= accept_start;
    in_eop    <= sw_eop;
    in_bytes  <= sw_bytes;
    in_live   <= accept_live_next;
    word_data <= sw_data;
  end

  // ======================================================================
  // Processing
  // ======================================================================

  logic is_start;
  logic is_continue;
  logic is_stray;

  assign visited     = visit_valid && current_open && (head_seq == current_seq);
  assign is_start    = in_valid && in_start;
  assign is_continue = in_valid && !in_start && current_open;
  assign is_stray    = in_valid && !in_start && !current_open;

  // A frame still going at the word after the longest legal frame is given
  // up from that word on, which keeps its offset inside 9 bits.
  assign oversize      = is_continue && !current_drop && (current_length == FRAME_WORDS);
  assign oversize_live = oversize && in_live;

  // A word in the register when its frame is visited is still stored, and
  // the visit frees it with the rest. Dropping starts with the next word.
  assign commit        = is_start || (is_continue && !current_drop && !oversize);
  assign commit_start  = is_start;
  assign commit_eop    = commit && in_eop;
  assign commit_offset = is_start ? 9'd0 : current_length;
  assign frame_end     = (is_start || is_continue) && in_eop;
  assign drop          = is_stray || (is_continue && (current_drop || oversize));
  assign live_write    = commit && in_live;

  assign word_sop   = is_start;
  assign word_eop   = in_eop;
  assign word_bytes = in_bytes;
  assign word_seq   = is_start ? next_seq : current_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_open <= 1'b0;
      current_drop <= 1'b0;
    end else if (is_start) begin
      current_open <= !in_eop;
      current_drop <= 1'b0;
    end else begin
      current_open <= current_open && !(is_continue && in_eop);
      current_drop <= (current_drop || visited || oversize) && !(is_continue && in_eop);
    end
  end

  always_ff @(posedge clk) begin
    if (is_start) begin
      current_seq    <= next_seq;
      current_length <= 9'd1;
    end else if (commit) begin
      current_length <= current_length + 9'd1;
    end
  end

  assign busy = in_valid || accept_open;

endmodule
