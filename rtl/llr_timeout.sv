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
  input  logic        walk_request,
  output logic        expire
);

  logic [15:0] count;
  logic        pending;

  // A count that reaches the limit during a walk waits there until the walk
  // ends, and so does a walk asked for by an oversize frame
  assign expire = !busy && (pending || ((cfg_timeout != 16'd0) && (count >= cfg_timeout) && !clear));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending || walk_request) && !expire;
    end
  end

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
