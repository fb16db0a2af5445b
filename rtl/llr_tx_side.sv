// ----------------------------------------------------------------------
// llr_tx_side.sv    MAC transmit register and flush marker
// ----------------------------------------------------------------------

module llr_tx_side (
  input  logic         clk,
  input  logic         rst_n,

  // Transmit FIFO read end
  input  logic         fifo_valid,
  input  logic [287:0] fifo_data,
  output logic         fifo_ready,
  input  logic         fifo_flush,

  // MAC transmit
  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,
  output logic [255:0] mac_tx_data,
  output logic         mac_tx_sop,
  output logic         mac_tx_eop,
  output logic [4:0]   mac_tx_bytes,
  output logic         mac_tx_error,
  output logic [11:0]  mac_tx_seq,
  output logic [11:0]  mac_tx_first_seq
);

  logic        slot_free;
  logic        load_word;
  logic        load_marker;
  logic        frame_open;
  logic [11:0] open_seq;
  logic [11:0] open_first_seq;

  assign slot_free   = !mac_tx_valid || mac_tx_ready;
  assign fifo_ready  = slot_free;
  assign load_word   = slot_free && fifo_valid;
  assign load_marker = slot_free && fifo_flush && frame_open;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tx_valid <= 1'b0;
    end else if (load_word || load_marker) begin
      mac_tx_valid <= 1'b1;
    end else if (mac_tx_ready) begin
      mac_tx_valid <= 1'b0;
    end
  end

  // Framing flags are reset, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tx_sop   <= 1'b0;
      mac_tx_eop   <= 1'b0;
      mac_tx_error <= 1'b0;
    end else if (load_word) begin
      mac_tx_sop   <= fifo_data[256];
      mac_tx_eop   <= fifo_data[257];
      mac_tx_error <= fifo_data[263];
    end else if (load_marker) begin
      mac_tx_sop   <= 1'b0;
      mac_tx_eop   <= 1'b1;
      mac_tx_error <= 1'b1;
    end
  end

  // A held FIFO end offers nothing, so a word and a marker never load together
  always_ff @(posedge clk) begin
    if (load_word) begin
      mac_tx_data      <= fifo_data[255:0];
      mac_tx_bytes     <= fifo_data[262:258];
      mac_tx_seq       <= fifo_data[275:264];
      mac_tx_first_seq <= fifo_data[287:276];
    end else if (load_marker) begin
      mac_tx_data      <= '0;
      mac_tx_bytes     <= '0;
      mac_tx_seq       <= open_seq;
      mac_tx_first_seq <= open_first_seq;
    end
  end

  // Frame-open tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (load_word) begin
      frame_open <= !fifo_data[257];
    end else if (load_marker) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      open_seq       <= fifo_data[275:264];
      open_first_seq <= fifo_data[287:276];
    end
  end

endmodule
