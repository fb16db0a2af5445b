// ----------------------------------------------------------------------
// llr_rx_side.sv    MAC receive register into the control FIFO
// ----------------------------------------------------------------------

module llr_rx_side (
  input  logic        clk,
  input  logic        rst_n,

  // MAC receive control
  input  logic        mac_rx_valid,
  input  logic        mac_rx_nak,
  input  logic        mac_rx_restart,
  input  logic [11:0] mac_rx_seq,

  // Receive FIFO write end
  output logic        fifo_valid,
  output logic [13:0] fifo_data,
  input  logic        fifo_full
);

  // A word that meets a full or held FIFO is lost, as the link allows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
    end else begin
      fifo_valid <= mac_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_rx_valid) begin
      fifo_data <= {mac_rx_restart, mac_rx_nak, mac_rx_seq};
    end
  end

  logic unused_full;
  assign unused_full = fifo_full;

endmodule
