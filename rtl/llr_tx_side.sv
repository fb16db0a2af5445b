// ----------------------------------------------------------------------
// llr_tx_side.sv    MAC transmit register and flush marker
// ----------------------------------------------------------------------

module llr_tx_side (
  input  logic         clk,
  input  logic         rst_n,

  // Transmit FIFO read end
  input  logic         fifo_valid,
  input  logic [287:0] fifo_data_last,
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

  logic        offer_valid;
  logic        slot_free;
  logic        load_word;
  logic        load_marker;
  logic        frame_open;
  logic        marker_owed;
  logic        marker_wanted;

  assign slot_free     = !offer_valid || mac_tx_ready;
  assign marker_wanted = frame_open && (fifo_flush || marker_owed);
  assign fifo_ready    = slot_free && !marker_wanted;
  assign load_word     = slot_free && fifo_valid && !marker_wanted;
  assign load_marker   = slot_free && marker_wanted;

  // Marker owed
  // A flush can end while the MAC still holds the last word of the open
  // frame, so the marker is kept owed until it loads, ahead of any word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_owed <= 1'b0;
    end else begin
      marker_owed <= marker_wanted && !load_marker;
    end
  end

  // ======================================================================
  // Load decision
  // ======================================================================
  // mac_tx_ready reaches only these four flops and the read end of the
  // FIFO. The word itself is never loaded on mac_tx_ready: the decision is
  // registered, and the outputs select the word that it named on the
  // next cycle.

  logic word_loaded;
  logic marker_loaded;
  logic flags_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else if (load_word || load_marker) begin
      offer_valid <= 1'b1;
    end else if (mac_tx_ready) begin
      offer_valid <= 1'b0;
    end
  end

  // The synchronized reset gates the offer from the assertion on, one edge
  // before the register clears
  assign mac_tx_valid = offer_valid && rst_n;

  // The data fields load during a reset too, as the flags do not
  always_ff @(posedge clk) begin
    word_loaded   <= load_word;
    marker_loaded <= load_marker;
    flags_clear   <= !rst_n;
  end

  // ======================================================================
  // Output word
  // ======================================================================
  // fifo_data_last is the FIFO word of the previous cycle, which is the
  // one that a registered word load took. A marker keeps the sequence
  // numbers of the held word, because while a frame is open the held word
  // is its last word.

  logic [255:0] held_data;
  logic [4:0]   held_bytes;
  logic [11:0]  held_seq;
  logic [11:0]  held_first_seq;
  logic         held_sop;
  logic         held_eop;
  logic         held_error;

  always_comb begin
    if (word_loaded) begin
      mac_tx_data      = fifo_data_last[255:0];
      mac_tx_bytes     = fifo_data_last[262:258];
      mac_tx_seq       = fifo_data_last[275:264];
      mac_tx_first_seq = fifo_data_last[287:276];
    end else if (marker_loaded) begin
      mac_tx_data      = '0;
      mac_tx_bytes     = '0;
      mac_tx_seq       = held_seq;
      mac_tx_first_seq = held_first_seq;
    end else begin
      mac_tx_data      = held_data;
      mac_tx_bytes     = held_bytes;
      mac_tx_seq       = held_seq;
      mac_tx_first_seq = held_first_seq;
    end
  end

  // Framing flags read 0 after a reset, so that no control output is unknown
  always_comb begin
    if (flags_clear) begin
      mac_tx_sop   = 1'b0;
      mac_tx_eop   = 1'b0;
      mac_tx_error = 1'b0;
    end else if (word_loaded) begin
      mac_tx_sop   = fifo_data_last[256];
      mac_tx_eop   = fifo_data_last[257];
      mac_tx_error = fifo_data_last[263];
    end else if (marker_loaded) begin
      mac_tx_sop   = 1'b0;
      mac_tx_eop   = 1'b1;
      mac_tx_error = 1'b1;
    end else begin
      mac_tx_sop   = held_sop;
      mac_tx_eop   = held_eop;
      mac_tx_error = held_error;
    end
  end

  // Frame-open tracking
  logic held_open;

  always_comb begin
    if (flags_clear) begin
      frame_open = 1'b0;
    end else if (word_loaded) begin
      frame_open = !fifo_data_last[257];
    end else if (marker_loaded) begin
      frame_open = 1'b0;
    end else begin
      frame_open = held_open;
    end
  end

  // Held word
  always_ff @(posedge clk) begin
    if (word_loaded || marker_loaded) begin
      held_data      <= mac_tx_data;
      held_bytes     <= mac_tx_bytes;
      held_seq       <= mac_tx_seq;
      held_first_seq <= mac_tx_first_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (flags_clear || word_loaded || marker_loaded) begin
      held_sop   <= mac_tx_sop;
      held_eop   <= mac_tx_eop;
      held_error <= mac_tx_error;
      held_open  <= frame_open;
    end
  end

endmodule
