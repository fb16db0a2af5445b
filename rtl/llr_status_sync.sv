// ----------------------------------------------------------------------
// llr_status_sync.sv    Counter snapshots from core to APB
// ----------------------------------------------------------------------

module llr_status_sync (
  input  logic         scan_en,

  // Core side, 16 bits per counter at index 4 P + k
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [511:0] counters,

  // APB side
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  output logic [511:0] status
);

  // The core side takes a snapshot, raises the request and holds the word
  // until the acknowledge has risen and fallen again, then takes the next.

  logic         request_q;
  logic         ack_q;
  logic [511:0] snapshot;

  // ======================================================================
  // Core side
  // ======================================================================

  logic core_ack_seen;
  logic core_apb_out_of_reset;
  logic start;
  logic snapshot_clk;

  llr_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ack_q),
    .q     (core_ack_seen)
  );

  llr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apb_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (core_apb_out_of_reset)
  );

  assign start = core_rst_n && !request_q && !core_ack_seen && core_apb_out_of_reset;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (core_ack_seen) begin
      request_q <= 1'b0;
    end
  end

  llr_clock_gate u_snapshot_gate (
    .clk       (core_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

  // ======================================================================
  // APB side
  // ======================================================================

  logic apb_request_seen;
  logic apb_core_out_of_reset;
  logic apb_held;
  logic load;
  logic status_clk;

  llr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (request_q),
    .q     (apb_request_seen)
  );

  llr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (apb_core_out_of_reset)
  );

  assign apb_held = !apb_rst_n || !apb_core_out_of_reset;
  assign load     = !apb_held && apb_request_seen && !ack_q;

  always_ff @(posedge apb_clk) begin
    if (apb_held) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= apb_request_seen;
    end
  end

  // Reads show 0 after an APB reset until the next snapshot arrives
  llr_clock_gate u_status_gate (
    .clk       (apb_clk),
    .enable    (load || !apb_rst_n),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!apb_rst_n) begin
      status <= '0;
    end else begin
      status <= snapshot;
    end
  end

endmodule
