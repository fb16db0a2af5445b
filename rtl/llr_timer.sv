// ----------------------------------------------------------------------
// llr_timer.sv    Shared timeout tick
// ----------------------------------------------------------------------

module llr_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_tick,
  output logic        timer_tick
);

  logic [15:0] count;
  logic        period_end;

  // A count already past a lowered TICK ends the period at once
  assign period_end = (count >= cfg_tick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      timer_tick <= 1'b0;
    end else begin
      timer_tick <= period_end;
      if (period_end) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end
  end

endmodule
