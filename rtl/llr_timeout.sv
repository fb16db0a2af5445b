// ----------------------------------------------------------------------
// llr_timeout.sv    Peer timeout counted in shared ticks
// ----------------------------------------------------------------------

module llr_timeout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timer_tick,
  input  logic [15:0] cfg_timeout,
  input  logic        clear,
  input  logic        busy,
  output logic        expire
);

  logic [15:0] count;

  // A count that reaches the limit during a walk waits there until the walk ends
  assign expire = (cfg_timeout != 16'd0) && (count >= cfg_timeout) && !clear && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear || expire) begin
      count <= '0;
    end else if (timer_tick && (count != 16'hFFFF)) begin
      count <= count + 16'd1;
    end
  end

endmodule
