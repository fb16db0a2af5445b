// ----------------------------------------------------------------------
// llr_config_sync.sv    Configuration transfer from APB to core
// ----------------------------------------------------------------------

module llr_config_sync (
  input  logic         scan_en,

  // APB side
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [15:0]  reg_tick,
  input  logic [7:0]   reg_enable,
  input  logic [127:0] reg_timeout,
  input  logic         config_written,

  // Core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [15:0]  cfg_tick,
  output logic [7:0]   cfg_enable,
  output logic [127:0] cfg_timeout
);

  localparam int          CONFIG_WIDTH  = 152;
  localparam logic [15:0] TICK_RESET    = 16'h03E7;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0040;

  // The request and the held word are driven from the APB side, and the
  // acknowledge follows the request back: a four-phase handshake. The held
  // word changes only when a new request rises, after the last acknowledge
  // has fallen.

  logic                    request_q;
  logic                    ack_q;
  logic                    core_wants_q;
  logic [CONFIG_WIDTH-1:0] config_hold;

  // ======================================================================
  // APB side
  // ======================================================================

  logic apb_ack_seen;
  logic apb_core_out_of_reset;
  logic apb_core_wants_seen;
  logic apb_core_wants_prev;
  logic pending;
  logic start;
  logic hold_clk;

  llr_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack_q),
    .q     (apb_ack_seen)
  );

  llr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (apb_core_out_of_reset)
  );

  llr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_wants_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_wants_q),
    .q     (apb_core_wants_seen)
  );

  assign start = pending && !request_q && !apb_ack_seen && apb_core_out_of_reset;

  // Transfer requests: leaving reset, any write, and the core after its reset
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pending             <= 1'b1;
      apb_core_wants_prev <= 1'b0;
    end else begin
      pending             <= (pending && !start) || config_written || (apb_core_wants_seen && !apb_core_wants_prev);
      apb_core_wants_prev <= apb_core_wants_seen;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (apb_ack_seen) begin
      request_q <= 1'b0;
    end
  end

  llr_clock_gate u_hold_gate (
    .clk       (apb_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    config_hold <= {reg_timeout, reg_enable, reg_tick};
  end

  // ======================================================================
  // Core side
  // ======================================================================

  logic core_request_seen;
  logic core_apb_out_of_reset;
  logic core_held;
  logic load;
  logic config_clk;

  llr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (core_request_seen)
  );

  llr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apb_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (core_apb_out_of_reset)
  );

  assign core_held = !core_rst_n || !core_apb_out_of_reset;
  assign load      = !core_held && core_request_seen && !ack_q;

  always_ff @(posedge core_clk) begin
    if (core_held) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= core_request_seen;
    end
  end

  // Set on every core reset and cleared by the first transfer after it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_wants_q <= 1'b1;
    end else if (load) begin
      core_wants_q <= 1'b0;
    end
  end

  // Ports stay disabled until the first transfer after a core reset
  llr_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (load || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      cfg_tick    <= TICK_RESET;
      cfg_enable  <= '0;
      cfg_timeout <= {8{TIMEOUT_RESET}};
    end else begin
      cfg_tick    <= config_hold[15:0];
      cfg_enable  <= config_hold[23:16];
      cfg_timeout <= config_hold[151:24];
    end
  end

endmodule
