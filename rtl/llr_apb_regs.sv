// ----------------------------------------------------------------------
// llr_apb_regs.sv    APB3 register block
// ----------------------------------------------------------------------

module llr_apb_regs (
  input  logic         clk,
  input  logic         rst_n,

  // APB3
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Configuration registers
  output logic [15:0]  reg_tick,
  output logic [7:0]   reg_enable,
  output logic [127:0] reg_timeout,
  output logic         config_written,

  // Counter snapshot, 16 bits per counter at index 4 P + k
  input  logic [511:0] status
);

  localparam logic [31:0] ID_VALUE        = 32'h4C4C_5231;
  localparam logic [15:0] TICK_RESET      = 16'h03E7;
  localparam logic [7:0]  ENABLE_RESET    = 8'hFF;
  localparam logic [15:0] TIMEOUT_RESET   = 16'h0040;

  // ======================================================================
  // Address decode
  // ======================================================================

  logic       aligned;
  logic       hit_id;
  logic       hit_tick;
  logic       hit_enable;
  logic       hit_timeout;
  logic       hit_counter;
  logic       writable;
  logic       access_error;
  logic [2:0] timeout_index;
  logic [4:0] counter_index;

  assign aligned       = (paddr[1:0] == 2'b00);
  assign hit_id        = (paddr[11:2] == 10'h000);
  assign hit_tick      = (paddr[11:2] == 10'h001);
  assign hit_enable    = (paddr[11:2] == 10'h002);
  assign hit_timeout   = (paddr[11:5] == 7'h01);
  assign hit_counter   = (paddr[11:7] == 5'h02);
  assign timeout_index = paddr[4:2];
  assign counter_index = paddr[6:2];

  assign writable     = hit_tick || hit_enable || hit_timeout;
  assign access_error = !aligned || !(hit_id || writable || hit_counter) || (pwrite && !writable);

  // ======================================================================
  // Ready
  // ======================================================================
  // pready rises one cycle after the reset ends, so an access whose setup
  // edge fell inside the reset waits one cycle and then reads fresh data.

  logic ready_q;

  always_ff @(posedge clk) begin
    ready_q <= rst_n;
  end

  assign pready = rst_n && ready_q;

  // ======================================================================
  // Registers
  // ======================================================================

  logic        write_done;
  logic [15:0] unused_wdata;

  assign unused_wdata = pwdata[31:16];
  assign write_done = psel && penable && pready && pwrite && !access_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_tick <= TICK_RESET;
    end else if (write_done && hit_tick) begin
      reg_tick <= pwdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_enable <= ENABLE_RESET;
    end else if (write_done && hit_enable) begin
      reg_enable <= pwdata[7:0];
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_timeout
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reg_timeout[16*port +: 16] <= TIMEOUT_RESET;
      end else if (write_done && hit_timeout && (timeout_index == 3'(port))) begin
        reg_timeout[16*port +: 16] <= pwdata[15:0];
      end
    end
  end

  // Every accepted write goes to a configuration register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_written <= 1'b0;
    end else begin
      config_written <= write_done;
    end
  end

  // ======================================================================
  // Read data
  // ======================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end else if (hit_tick) begin
      read_value[15:0] = reg_tick;
    end else if (hit_enable) begin
      read_value[7:0] = reg_enable;
    end else if (hit_timeout) begin
      read_value[15:0] = reg_timeout[16*timeout_index +: 16];
    end else if (hit_counter) begin
      read_value[15:0] = status[16*counter_index +: 16];
    end
  end

  // Loaded at the setup edge and again while the access waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (psel) begin
      prdata  <= (pwrite || access_error) ? 32'd0 : read_value;
      pslverr <= access_error;
    end
  end

endmodule
