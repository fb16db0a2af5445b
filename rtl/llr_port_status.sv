// ----------------------------------------------------------------------
// llr_port_status.sv    Event counters of one port
// ----------------------------------------------------------------------

module llr_port_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_event,
  input  logic        replay_event,
  input  logic        timeout_event,
  input  logic        drop_event,

  output logic [15:0] stat_frames,
  output logic [15:0] stat_replays,
  output logic [15:0] stat_timeouts,
  output logic [15:0] stat_drops
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_frames   <= '0;
      stat_replays  <= '0;
      stat_timeouts <= '0;
      stat_drops    <= '0;
    end else begin
      stat_frames   <= stat_frames   + 16'(frame_event);
      stat_replays  <= stat_replays  + 16'(replay_event);
      stat_timeouts <= stat_timeouts + 16'(timeout_event);
      stat_drops    <= stat_drops    + 16'(drop_event);
    end
  end

endmodule
