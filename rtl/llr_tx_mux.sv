// ----------------------------------------------------------------------
// llr_tx_mux.sv    Transmit source select and error markers
// ----------------------------------------------------------------------

module llr_tx_mux (
  input  logic         clk,
  input  logic         rst_n,

  // Live word from the ingress
  input  logic         live_write,
  input  logic [255:0] live_data,
  input  logic         live_sop,
  input  logic         live_eop,
  input  logic [4:0]   live_bytes,
  input  logic [11:0]  live_seq,

  // Replay queue head
  input  logic         queue_valid,
  input  logic [255:0] queue_data,
  input  logic         queue_sop,
  input  logic         queue_eop,
  input  logic [4:0]   queue_bytes,
  input  logic [11:0]  queue_seq,
  output logic         queue_pop,

  // Window
  input  logic [11:0]  head_seq,
  input  logic [11:0]  first_base,
  input  logic         replay_start,
  input  logic         replay_cut,
  input  logic         live_cut,

  // Transmit FIFO write end
  output logic         fifo_valid,
  output logic [287:0] fifo_data,
  input  logic [4:0]   fifo_free,
  input  logic         fifo_flush,

  // Frame written whole since the last replay start, and the frame that a
  // replay start cut
  output logic         frame_sent,
  output logic [11:0]  frame_sent_seq,
  output logic         restart_cut,
  output logic [11:0]  cut_seq,

  output logic         marker_owed
);

  function automatic logic seq_before(input logic [11:0] a, input logic [11:0] b);
    return 12'(a - b) >= 12'h800;
  endfunction

  // ======================================================================
  // Frame on the wire
  // ======================================================================
  // The flag follows the words loaded for the FIFO. A frame counts as left
  // when it is retired, which covers a walk, or cut by a replay start.

  logic        wire_open;
  logic [11:0] wire_seq;
  logic        wire_live;
  logic [11:0] wire_first;
  logic        marker_pending;
  logic        resync;

  logic        wire_retired;
  logic        queue_retired;
  logic        queue_skip;

  assign wire_retired  = seq_before(wire_seq, head_seq);
  assign queue_retired = seq_before(queue_seq, head_seq);

  assign marker_owed = wire_open && (marker_pending || wire_retired);

  // After a flush the replayed words up to the next frame start are dropped
  assign queue_skip = queue_valid && (queue_retired || (resync && !queue_sop));

  // ======================================================================
  // Source select
  // ======================================================================

  logic         out_valid;
  logic         room;
  logic         write_marker;
  logic         write_live;
  logic         write_queue;
  logic         word_sop;
  logic         word_eop;
  logic [4:0]   word_bytes;
  logic         word_error;
  logic [11:0]  word_seq;
  logic [11:0]  word_first;
  logic [255:0] word_data;

  // The FIFO is written from a register, so a word chosen now needs a free
  // entry beyond the one that the register is writing.
  assign room         = !fifo_flush && (fifo_free > {4'd0, out_valid});
  assign write_marker = room && marker_owed;
  assign write_live   = !fifo_flush && !marker_owed && live_write;
  assign write_queue  = room && !marker_owed && !live_write && queue_valid && !queue_skip;

  assign queue_pop = fifo_flush ? queue_valid : (queue_skip || write_queue);

  // The word is chosen by the marker and live flags alone. The queue tests
  // only decide whether it is written, which keeps them off the wide select
  // into the FIFO rows.
  always_comb begin
    if (marker_owed) begin
      word_data  = '0;
      word_sop   = 1'b0;
      word_eop   = 1'b1;
      word_bytes = '0;
      word_error = 1'b1;
      word_seq   = wire_seq;
      word_first = wire_first;
    end else if (live_write) begin
      word_data  = live_data;
      word_sop   = live_sop;
      word_eop   = live_eop;
      word_bytes = live_bytes;
      word_error = 1'b0;
      word_seq   = live_seq;
      word_first = live_sop ? first_base : wire_first;
    end else begin
      word_data  = queue_data;
      word_sop   = queue_sop;
      word_eop   = queue_eop;
      word_bytes = queue_bytes;
      word_error = 1'b0;
      word_seq   = queue_seq;
      word_first = queue_sop ? first_base : wire_first;
    end
  end

  logic word_load;

  assign word_load = write_marker || write_live || write_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_load;
    end
  end

  always_ff @(posedge clk) begin
    fifo_data <= {word_first, word_seq, word_error, word_bytes, word_eop, word_sop, word_data};
  end

  assign fifo_valid = out_valid;

  // Whole frames
  // The word chosen on a replay start's edge belongs to the stream that the
  // start cuts, so its eop does not count for the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= word_load && word_eop && !word_error && !replay_start;
    end
  end

  assign frame_sent_seq = fifo_data[275:264];

  // ======================================================================
  // Wire state
  // ======================================================================

  logic wire_open_next;
  logic wire_live_next;

  always_comb begin
    wire_open_next = wire_open;
    wire_live_next = wire_live;
    if (fifo_flush) begin
      wire_open_next = 1'b0;
    end else if (word_load) begin
      wire_open_next = !word_eop;
      wire_live_next = write_live;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wire_open      <= 1'b0;
      wire_live      <= 1'b0;
      marker_pending <= 1'b0;
      resync         <= 1'b0;
      restart_cut    <= 1'b0;
    end else begin
      wire_open      <= wire_open_next;
      wire_live      <= wire_live_next;
      marker_pending <= wire_open_next
                        && ((marker_owed && !write_marker)
                            || replay_start
                            || (replay_cut && !wire_live_next)
                            || live_cut);
      resync         <= fifo_flush || (resync && !(write_queue && queue_sop));
      restart_cut    <= replay_start && wire_open_next;
    end
  end

  assign cut_seq = wire_seq;

  always_ff @(posedge clk) begin
    if (word_load) begin
      wire_seq <= word_seq;
    end
    if (word_load && word_sop) begin
      wire_first <= word_first;
    end
  end

  // ======================================================================
  // Assertions
  // ======================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      live_word_room: assert (!(live_write && !fifo_flush && (!room || marker_owed)));
      replay_continues_frame: assert (!(write_queue && wire_open && (queue_sop || (queue_seq != wire_seq))));
      replay_starts_frame: assert (!(write_queue && !wire_open && !queue_sop));
    end
  end

endmodule
