// ----------------------------------------------------------------------
// llr_replay.sv    Replay reader, read tags and replay queue
// ----------------------------------------------------------------------

module llr_replay #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Resolution result from the window
  input  logic                    resolve_cut,
  input  logic                    resolve_restart,
  input  logic [9:0]              resolve_addr,
  input  logic [11:0]             resolve_seq,
  input  logic [WINDOW_DEPTH-1:0] resolve_slot,

  // Window and ingress state
  input  logic                    walk_start,
  input  logic [9:0]              alloc_addr,
  input  logic [11:0]             head_seq,
  input  logic                    ingress_busy,
  input  logic                    ingress_accept,
  input  logic                    marker_owed,

  // Descriptor of the reader's frame
  output logic [11:0]             read_seq,
  output logic [WINDOW_DEPTH-1:0] read_slot,
  output logic [8:0]              read_offset,
  input  logic                    read_last,
  input  logic [4:0]              read_bytes,

  // Store access
  input  logic [9:0]              written_addr,
  output logic                    read_request,
  output logic [9:0]              read_addr,
  input  logic                    read_grant,
  input  logic [255:0]            st_rdata,

  // Mode
  output logic                    replay_active,
  output logic                    live_next_idle,
  output logic                    live_next_taken,
  output logic                    replay_cut,

  // Queue head to the transmit mux
  output logic                    queue_valid,
  output logic [255:0]            queue_data,
  output logic                    queue_sop,
  output logic                    queue_eop,
  output logic [4:0]              queue_bytes,
  output logic [11:0]             queue_seq,
  input  logic                    queue_pop
);

  localparam int DEPTH        = WINDOW_DEPTH;
  localparam int QUEUE_DEPTH  = 6;
  localparam int QUEUE_BITS   = 3;

  // ======================================================================
  // Reader
  // ======================================================================

  logic [8:0]  offset_plus;
  logic [9:0]  unread;
  logic        word_ready;
  logic        queue_room;
  logic        issue;
  logic        issue_sop;
  logic        issue_eop;
  logic        flush;

  logic [QUEUE_BITS-1:0] queue_count;
  logic [1:0]            inflight;

  assign replay_cut  = walk_start && replay_active;
  assign flush       = resolve_restart || replay_cut;
  assign offset_plus = read_offset + 9'd1;

  // A frame's start is known before its first word leaves the write
  // buffer, so the reader can stand up to three words ahead of the written
  // address. Words are ready when it is 1 to 512 behind.
  assign unread      = written_addr - read_addr;
  assign word_ready  = (unread != 10'd0) && (!unread[9] || (unread[8:0] == 9'd0));

  assign queue_room  = ({1'b0, queue_count} + {2'd0, inflight}) < 4'(QUEUE_DEPTH);
  assign read_request = replay_active && word_ready && queue_room;
  assign issue       = read_request && read_grant;
  assign issue_sop   = (read_offset == 9'd0);
  assign issue_eop   = read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_addr   <= '0;
      read_seq    <= '0;
      read_slot   <= DEPTH'(1);
      read_offset <= '0;
    end else if (resolve_cut) begin
      read_addr   <= resolve_addr;
      read_seq    <= resolve_seq;
      read_slot   <= resolve_slot;
      read_offset <= '0;
    end else if (issue) begin
      read_addr <= read_addr + 10'd1;
      if (issue_eop) begin
        read_offset <= '0;
        read_seq    <= read_seq + 12'd1;
        read_slot   <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end else begin
        read_offset <= offset_plus;
      end
    end
  end

  // ======================================================================
  // Replay mode
  // ======================================================================
  // The replay ends once every stored word has been sent and nothing is
  // arriving. A word accepted this cycle keeps it running, because that
  // word's frame was classed while the replay was active. A walk ends it at
  // once, since the walk gives up every frame taken up to its start edge.

  logic replay_drained;
  logic replay_end;

  assign replay_drained = replay_active
                          && (read_addr == written_addr)
                          && (alloc_addr == written_addr)
                          && !ingress_busy
                          && (inflight == 2'd0)
                          && (queue_count == '0)
                          && !marker_owed;

  assign replay_end = replay_drained && !ingress_accept;

  // Next mode without and with a word taken
  // The ingress picks one by its accept, which keeps sw_valid out of the
  // logic in front of sw_ready.
  assign live_next_idle  = !replay_active || replay_drained || walk_start;
  assign live_next_taken = !replay_active || walk_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
    end else begin
      replay_active <= resolve_restart || (replay_active && !replay_end && !walk_start);
    end
  end

  // ======================================================================
  // Read tags
  // ======================================================================
  // Stage 0 matches the st_* registers, stage 1 the macro and stage 2 the
  // top's capture register, whose word is on st_rdata. A flush cuts all
  // three.

  logic [2:0]  tag_valid;
  logic [11:0] tag_seq   [3];
  logic [2:0]  tag_sop;
  logic [2:0]  tag_eop;
  logic [4:0]  tag_bytes [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[0] <= issue && !flush;
      tag_valid[1] <= tag_valid[0] && !flush;
      tag_valid[2] <= tag_valid[1] && !flush;
    end
  end

  always_ff @(posedge clk) begin
    tag_seq[0]   <= read_seq;
    tag_sop[0]   <= issue_sop;
    tag_eop[0]   <= issue_eop;
    tag_bytes[0] <= read_bytes;
    tag_seq[1]   <= tag_seq[0];
    tag_sop[1]   <= tag_sop[0];
    tag_eop[1]   <= tag_eop[0];
    tag_bytes[1] <= tag_bytes[0];
    tag_seq[2]   <= tag_seq[1];
    tag_sop[2]   <= tag_sop[1];
    tag_eop[2]   <= tag_eop[1];
    tag_bytes[2] <= tag_bytes[1];
  end

  assign inflight = {1'b0, tag_valid[0]} + {1'b0, tag_valid[1]} + {1'b0, tag_valid[2]};

  // ======================================================================
  // Replay queue
  // ======================================================================

  logic                   push;
  logic                   pop;
  logic [QUEUE_DEPTH-1:0] write_slot;
  logic [QUEUE_DEPTH-1:0] head_slot;
  logic [QUEUE_DEPTH-1:0] entry_clk;

  logic [256*QUEUE_DEPTH-1:0] entry_data_flat;
  logic [12*QUEUE_DEPTH-1:0]  entry_seq_flat;
  logic [5*QUEUE_DEPTH-1:0]   entry_bytes_flat;
  logic [QUEUE_DEPTH-1:0]     entry_sop_flat;
  logic [QUEUE_DEPTH-1:0]     entry_eop_flat;

  assign push = tag_valid[2] && !flush;
  assign pop  = queue_pop && queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_count <= '0;
      write_slot  <= QUEUE_DEPTH'(1);
      head_slot   <= QUEUE_DEPTH'(1);
    end else begin
      queue_count <= queue_count + QUEUE_BITS'(push) - QUEUE_BITS'(pop);
      if (push) begin
        write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        head_slot <= {head_slot[QUEUE_DEPTH-2:0], head_slot[QUEUE_DEPTH-1]};
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic [255:0] data;
    logic [11:0]  seq;
    logic [4:0]   bytes;
    logic         sop;
    logic         eop;

    llr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_slot[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data  <= st_rdata;
      seq   <= tag_seq[2];
      bytes <= tag_bytes[2];
      sop   <= tag_sop[2];
      eop   <= tag_eop[2];
    end

    assign entry_data_flat[e*256 +: 256] = data;
    assign entry_seq_flat[e*12 +: 12]    = seq;
    assign entry_bytes_flat[e*5 +: 5]    = bytes;
    assign entry_sop_flat[e]             = sop;
    assign entry_eop_flat[e]             = eop;
  end

  always_comb begin
    queue_data  = '0;
    queue_seq   = '0;
    queue_bytes = '0;
    queue_sop   = 1'b0;
    queue_eop   = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_data  = queue_data | ({256{head_slot[e]}} & entry_data_flat[e*256 +: 256]);
      queue_seq   = queue_seq | ({12{head_slot[e]}} & entry_seq_flat[e*12 +: 12]);
      queue_bytes = queue_bytes | ({5{head_slot[e]}} & entry_bytes_flat[e*5 +: 5]);
      queue_sop   = queue_sop | (head_slot[e] & entry_sop_flat[e]);
      queue_eop   = queue_eop | (head_slot[e] & entry_eop_flat[e]);
    end
  end

  assign queue_valid = (queue_count != '0);

  // ======================================================================
  // Assertions
  // ======================================================================

  logic reader_behind;

  assign reader_behind = 12'(read_seq - head_seq) >= 12'h800;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_within_depth: assert (({1'b0, queue_count} + {2'd0, inflight}) <= 4'(QUEUE_DEPTH));
      queue_push_room: assert (!(push && (queue_count == QUEUE_BITS'(QUEUE_DEPTH)) && !pop));
      reader_in_window: assert (!replay_active || !reader_behind);
    end
  end

endmodule
