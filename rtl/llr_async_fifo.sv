// ----------------------------------------------------------------------
// llr_async_fifo.sv    Gray-coded FIFO with flush by either end
// ----------------------------------------------------------------------

module llr_async_fifo #(
  parameter int WIDTH      = 288,
  parameter int DEPTH_LOG2 = 4
) (
  // Write end
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_free,
  output logic                  wr_flush,

  // Read end
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [WIDTH-1:0]      rd_data_last,
  output logic                  rd_flush,

  input  logic                  scan_en
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  localparam logic [PTR-1:0] DEPTH_COUNT = PTR'(DEPTH);

  function automatic logic [PTR-1:0] bin_to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR-1:0] gray_to_bin(input logic [PTR-1:0] value);
    logic [PTR-1:0] result;
    result[PTR-1] = value[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ======================================================================
  // Flush handshake
  // ======================================================================
  // The write end leads every flush with a four-phase handshake. It raises
  // wr_request in FLUSH and DONE. The read end keeps its pointer clear
  // while it sees the request, and its acknowledge follows the request. The
  // write end clears its own pointer on the acknowledge and drops the
  // request once no reset is left, and each end resumes only when both
  // flags are low. A reset of the read end alone raises rd_request, which
  // stays up until a flush has cleared the read pointer, however short the
  // reset was.

  typedef enum logic [1:0] {
    W_RUN   = 2'd0,
    W_FLUSH = 2'd1,
    W_DONE  = 2'd2,
    W_WAIT  = 2'd3
  } write_state_t;

  write_state_t   wr_state;
  write_state_t   wr_state_next;
  logic           wr_request_q;
  logic           wr_stop;
  logic           wr_clear;
  logic [PTR-1:0] wr_bin_q;
  logic [PTR-1:0] wr_gray_q;

  logic           rd_request_q;
  logic           rd_ack_q;
  logic           rd_pending_q;
  logic           rd_pending_next;
  logic           rd_run;
  logic           rd_clear;
  logic [PTR-1:0] rd_bin_q;
  logic [PTR-1:0] rd_gray_q;

  // Flags and pointers seen across the crossing
  logic           rd_request_seen;
  logic           rd_ack_seen;
  logic [PTR-1:0] rd_gray_seen;
  logic           wr_request_seen;
  logic [PTR-1:0] wr_gray_seen;

  // Storage
  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] row_write;
  logic [DEPTH-1:0] row_clk;

  // ======================================================================
  // Crossing synchronizers
  // ======================================================================
  // These carry no reset. Each end must follow the other's flags during
  // its own reset, so that the flush completes inside the reset.

  llr_sync #(.WIDTH(1)) u_rd_request_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_request_q),
    .q     (rd_request_seen)
  );

  llr_sync #(.WIDTH(1)) u_rd_ack_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_ack_q),
    .q     (rd_ack_seen)
  );

  llr_sync #(.WIDTH(PTR)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_gray_q),
    .q     (rd_gray_seen)
  );

  llr_sync #(.WIDTH(1)) u_wr_request_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_request_q),
    .q     (wr_request_seen)
  );

  llr_sync #(.WIDTH(PTR)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_gray_q),
    .q     (wr_gray_seen)
  );

  // ======================================================================
  // Write end
  // ======================================================================

  assign wr_stop  = !wr_rst_n || rd_request_seen;
  assign wr_flush = (wr_state != W_RUN) || wr_stop;
  // The state carries no reset and can power up in W_DONE, which would skip
  // the clear in W_FLUSH. Clear in W_DONE too, where nothing is written.
  assign wr_clear = ((wr_state == W_FLUSH) || (wr_state == W_DONE)) && rd_ack_seen;

  // Write state
  always_comb begin
    wr_state_next = wr_state;
    if (wr_state == W_RUN) begin
      if (wr_stop) begin
        wr_state_next = W_FLUSH;
      end
    end else if (wr_state == W_FLUSH) begin
      if (rd_ack_seen) begin
        wr_state_next = W_DONE;
      end
    end else if (wr_state == W_DONE) begin
      if (!wr_stop) begin
        wr_state_next = W_WAIT;
      end
    end else begin
      if (wr_stop) begin
        wr_state_next = W_FLUSH;
      end else if (!rd_ack_seen) begin
        wr_state_next = W_RUN;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_state     <= wr_state_next;
    wr_request_q <= (wr_state_next == W_FLUSH) || (wr_state_next == W_DONE);
  end

  // Write pointer
  logic           wr_push;
  logic [PTR-1:0] wr_bin_next;

  assign wr_push     = wr_valid && !wr_full;
  assign wr_bin_next = wr_bin_q + PTR'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= bin_to_gray(wr_bin_next);
    end
  end

  // Free entries
  // The count lags the read pointer by one register, which only
  // understates the room.
  logic [PTR-1:0]        wr_room;
  logic [DEPTH_LOG2:0]   wr_free_q;
  logic                  wr_full_q;

  assign wr_room = DEPTH_COUNT - (wr_bin_q - gray_to_bin(rd_gray_seen));

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      wr_free_q <= wr_room - PTR'(1);
      wr_full_q <= (wr_room == PTR'(1));
    end else begin
      wr_free_q <= wr_room;
      wr_full_q <= (wr_room == '0);
    end
  end

  assign wr_full = wr_flush || wr_full_q;
  assign wr_free = wr_flush ? '0 : wr_free_q;

  // Storage rows, one clock gate each
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    assign row_write[row] = wr_push && (wr_bin_q[DEPTH_LOG2-1:0] == DEPTH_LOG2'(row));

    llr_clock_gate u_row_gate (
      .clk       (wr_clk),
      .enable    (row_write[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    logic [WIDTH-1:0] row_data;

    always_ff @(posedge row_clk[row]) begin
      row_data <= wr_data;
    end

    assign storage[row] = row_data;
  end

  // ======================================================================
  // Read end
  // ======================================================================

  assign rd_clear        = wr_request_seen;
  assign rd_pending_next = (rd_pending_q || !rd_rst_n) && !rd_clear;
  assign rd_run          = rd_rst_n && !rd_pending_q && !wr_request_seen && !rd_ack_q;
  assign rd_flush        = !rd_run;

  always_ff @(posedge rd_clk) begin
    rd_ack_q     <= wr_request_seen;
    rd_pending_q <= rd_pending_next;
    rd_request_q <= !rd_rst_n || rd_pending_next;
  end

  // Read pointer
  logic           rd_empty;
  logic           rd_valid_q;
  logic           rd_fetch;
  logic           rd_load;
  logic [PTR-1:0] rd_bin_next;

  assign rd_empty    = (rd_gray_q == wr_gray_seen);
  assign rd_fetch    = !rd_flush && !rd_empty;
  assign rd_load     = rd_fetch && (!rd_valid_q || rd_ready);
  assign rd_bin_next = rd_bin_q + PTR'(1);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_load) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= bin_to_gray(rd_bin_next);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_valid_q <= 1'b0;
    end else if (rd_load) begin
      rd_valid_q <= 1'b1;
    end else if (rd_ready) begin
      rd_valid_q <= 1'b0;
    end
  end

  // Output word
  // The word at the read pointer is fetched on every cycle in which it is
  // covered, taken or not, and rd_fresh_q selects it on the cycle after a
  // load. This keeps rd_ready off the enable of the WIDTH data flops, which
  // the transmit side needs because its rd_ready comes from a port.
  logic             rd_fresh_q;
  logic [WIDTH-1:0] rd_data_q;
  logic [WIDTH-1:0] rd_data_held;

  always_ff @(posedge rd_clk) begin
    rd_fresh_q <= rd_load;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_fetch) begin
      rd_data_q <= storage[rd_bin_q[DEPTH_LOG2-1:0]];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_fresh_q) begin
      rd_data_held <= rd_data_q;
    end
  end

  assign rd_valid     = rd_valid_q && !rd_flush;
  assign rd_data      = rd_fresh_q ? rd_data_q : rd_data_held;
  assign rd_data_last = rd_data_held;

endmodule
