// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v    Behavioural clock gate for project simulations
// ----------------------------------------------------------------------

// Used by the project's own Verilator and Icarus runs. The kit's model
// relies on specify-block delayed signals that these simulators leave
// undriven. Sign-off supplies its own cell models and does not read this.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
