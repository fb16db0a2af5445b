// ----------------------------------------------------------------------
// four_state_tb.sv    Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // Clocks
  reg core_clk = 1'b0;
  reg apb_clk  = 1'b0;
  reg [7:0] tx_clk = 8'h00;
  reg [7:0] rx_clk = 8'h00;

  always #0.5 core_clk = ~core_clk;
  always #5.0 apb_clk  = ~apb_clk;

  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : clocks
      initial begin
        #(0.07 * port);
        forever #0.64 tx_clk[port] = ~tx_clk[port];
      end
      initial begin
        #(0.11 * port + 0.3);
        forever #0.64 rx_clk[port] = ~rx_clk[port];
      end
    end
  endgenerate

  // Stimulus
  reg core_rst_n = 1'b0;
  reg apb_rst_n  = 1'b0;
  reg [7:0] tx_rst_n = 8'h00;
  reg [7:0] rx_rst_n = 8'h00;
  reg sw_valid = 1'b0;
  reg sw_sop   = 1'b0;
  reg sw_eop   = 1'b0;
  reg [255:0] sw_data = 256'd0;
  reg rx_valid = 1'b0;
  reg rx_restart = 1'b0;

  // Control outputs
  wire [7:0] sw_ready;
  wire [7:0] sw_credit_valid;
  wire [7:0] sw_nak_valid;
  wire [7:0] mac_tx_valid;
  wire [7:0] mac_tx_sop;
  wire [7:0] mac_tx_eop;
  wire [7:0] mac_tx_error;
  wire [7:0] mac_tx_restart;
  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] apb_prdata;

  `include "four_state_dut.svh"

  // Checks
  integer unknown_cycles = 0;
  reg checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking) begin
      if (^{sw_ready, sw_credit_valid, sw_nak_valid, mac_tx_valid, mac_tx_sop, mac_tx_eop,
            mac_tx_error, mac_tx_restart, apb_pready, apb_pslverr} === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles < 5) begin
          $display("unknown control output at %0t: sw_ready=%b credit=%b nak=%b tx_valid=%b sop=%b eop=%b error=%b restart=%b pready=%b pslverr=%b",
                   $time, sw_ready, sw_credit_valid, sw_nak_valid, mac_tx_valid, mac_tx_sop, mac_tx_eop,
                   mac_tx_error, mac_tx_restart, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // Sequence
  initial begin
    #300;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    tx_rst_n   = 8'hFF;
    rx_rst_n   = 8'hFF;
    #40;
    checking = 1'b1;

    // Restart confirmation on every port
    #200;
    @(posedge rx_clk[0]);
    rx_restart = 1'b1;
    rx_valid   = 1'b1;
    @(posedge rx_clk[0]);
    rx_valid   = 1'b0;
    rx_restart = 1'b0;

    // One short frame on every port
    #300;
    @(posedge core_clk);
    sw_valid = 1'b1;
    sw_sop   = 1'b1;
    sw_eop   = 1'b1;
    sw_data  = {8{32'hA5A5_0001}};
    repeat (4) @(posedge core_clk);
    sw_valid = 1'b0;
    #500;

    if (unknown_cycles == 0) begin
      $display("FOUR-STATE PASS: no control output unknown after reset");
    end else begin
      $display("FOUR-STATE FAIL: %0d core cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
