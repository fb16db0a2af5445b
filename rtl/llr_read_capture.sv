// ----------------------------------------------------------------------
// llr_read_capture.sv    Read capture and bank select of a bank pair
// ----------------------------------------------------------------------

module llr_read_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bank accesses issued by the port
  input  logic         st_ce_0,
  input  logic         st_we_0,
  input  logic         st_ce_1,
  input  logic         st_we_1,

  // Macro outputs
  input  logic [255:0] rdata_0,
  input  logic [255:0] rdata_1,

  output logic [255:0] st_rdata
);

  logic         read_done_0;
  logic         read_done_1;
  logic         capture_clk_0;
  logic         capture_clk_1;
  logic [255:0] capture_0;
  logic [255:0] capture_1;
  logic         select_1;

  // Reads sampled by the macros at this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_0 <= 1'b0;
      read_done_1 <= 1'b0;
    end else begin
      read_done_0 <= st_ce_0 && !st_we_0;
      read_done_1 <= st_ce_1 && !st_we_1;
    end
  end

  // Capture registers
  // Each loads only in the cycle after a read of its bank, because the
  // macro drives an unknown word in every cycle without an access.
  llr_clock_gate u_capture_gate_0 (
    .clk       (clk),
    .enable    (read_done_0),
    .scan_en   (scan_en),
    .gated_clk (capture_clk_0)
  );

  llr_clock_gate u_capture_gate_1 (
    .clk       (clk),
    .enable    (read_done_1),
    .scan_en   (scan_en),
    .gated_clk (capture_clk_1)
  );

  always_ff @(posedge capture_clk_0) begin
    capture_0 <= rdata_0;
  end

  always_ff @(posedge capture_clk_1) begin
    capture_1 <= rdata_1;
  end

  // Bank select, registered with the capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_1 <= 1'b0;
    end else if (read_done_1) begin
      select_1 <= 1'b1;
    end else if (read_done_0) begin
      select_1 <= 1'b0;
    end
  end

  assign st_rdata = select_1 ? capture_1 : capture_0;

endmodule
