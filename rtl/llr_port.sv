// ----------------------------------------------------------------------
// llr_port.sv    Port partition top
// ----------------------------------------------------------------------

module llr_port #(
  parameter int WINDOW_DEPTH = 32
) (
  // Core clock and stream
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sw_valid,
  output logic         sw_ready,
  input  logic [255:0] sw_data,
  input  logic         sw_sop,
  input  logic         sw_eop,
  input  logic [4:0]   sw_bytes,
  output logic         sw_credit_valid,
  output logic [9:0]   sw_credit_words,
  output logic         sw_nak_valid,
  output logic [11:0]  sw_nak_seq,

  // Store banks at the top
  output logic [7:0]   st_addr_0,
  output logic         st_ce_0,
  output logic         st_we_0,
  output logic [7:0]   st_addr_1,
  output logic         st_ce_1,
  output logic         st_we_1,
  output logic [255:0] st_wdata,
  input  logic [255:0] st_rdata,

  // Configuration and status
  input  logic         timer_tick,
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_timeout,
  output logic [15:0]  stat_frames,
  output logic [15:0]  stat_replays,
  output logic [15:0]  stat_timeouts,
  output logic [15:0]  stat_drops,

  // MAC transmit
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,
  output logic [255:0] mac_tx_data,
  output logic         mac_tx_sop,
  output logic         mac_tx_eop,
  output logic [4:0]   mac_tx_bytes,
  output logic         mac_tx_error,
  output logic [11:0]  mac_tx_seq,
  output logic [11:0]  mac_tx_first_seq,
  output logic         mac_tx_restart,

  // MAC receive control
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         mac_rx_valid,
  input  logic         mac_rx_nak,
  input  logic         mac_rx_restart,
  input  logic [11:0]  mac_rx_seq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DEPTH = WINDOW_DEPTH;

  // ======================================================================
  // Resets
  // ======================================================================

  logic core_reset_n;
  logic tx_reset_n;
  logic rx_reset_n;

  llr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  llr_reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_reset_n)
  );

  llr_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;

  // ======================================================================
  // Core-domain nets
  // ======================================================================

  // Receive FIFO core end
  logic         rx_word_valid;
  logic [13:0]  rx_word;
  logic [13:0]  rx_word_last;

  // Ingress
  logic [255:0] word_data;
  logic         word_sop;
  logic         word_eop;
  logic [4:0]   word_bytes;
  logic [11:0]  word_seq;
  logic         live_write;
  logic         commit;
  logic         commit_start;
  logic         commit_eop;
  logic [8:0]   commit_offset;
  logic         frame_end;
  logic         ingress_drop;
  logic         oversize;
  logic         oversize_live;
  logic         ingress_accept;
  logic         ingress_busy;

  // Window
  logic [8:0]       read_offset;
  logic             read_last;
  logic [4:0]       read_bytes;
  logic             resolve_cut;
  logic             resolve_restart;
  logic [9:0]       resolve_addr;
  logic [11:0]      resolve_seq;
  logic [DEPTH-1:0] resolve_slot;
  logic             timeout_expire;
  logic             timeout_clear;
  logic             timeout_busy;
  logic [9:0]       alloc_addr;
  logic [11:0]      next_seq;
  logic [7:0]       free_count;
  logic [11:0]      head_seq;
  logic [9:0]       tail_addr;
  logic             walk_start;
  logic [11:0]      first_base;
  logic             visit_valid;
  logic             restart_wait;
  logic             restart_request;
  logic [3:0]       restart_count;
  logic             tx_running;
  logic             port_idle;
  logic             frame_event;
  logic             replay_event;
  logic             timeout_event;
  logic             drop_event;

  // Replay and store
  logic [11:0]      read_seq;
  logic [DEPTH-1:0] read_slot;
  logic [9:0]       written_addr;
  logic             read_request;
  logic [9:0]       read_addr;
  logic             read_grant;
  logic             replay_active;
  logic             live_next_idle;
  logic             live_next_taken;
  logic             replay_cut;
  logic             queue_valid;
  logic [255:0]     queue_data;
  logic             queue_sop;
  logic             queue_eop;
  logic [4:0]       queue_bytes;
  logic [11:0]      queue_seq;
  logic             queue_pop;

  // Transmit FIFO write end
  logic             tx_write_valid;
  logic [287:0]     tx_write_data;
  logic             tx_write_full;
  logic [4:0]       tx_write_free;
  logic             tx_write_flush;
  logic             marker_owed;
  logic             frame_sent;
  logic [11:0]      frame_sent_seq;
  logic             restart_cut;
  logic [11:0]      cut_seq;

  // ======================================================================
  // Configuration input registers
  // ======================================================================
  // The configuration and the tick come from the top's centre, up to half a
  // slice away, so they are registered at the partition edge before use.

  logic             cfg_enable_q;
  logic [15:0]      cfg_timeout_q;
  logic             timer_tick_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_enable_q  <= 1'b0;
      cfg_timeout_q <= '0;
      timer_tick_q  <= 1'b0;
    end else begin
      cfg_enable_q  <= cfg_enable;
      cfg_timeout_q <= cfg_timeout;
      timer_tick_q  <= timer_tick;
    end
  end

  // ======================================================================
  // Core-domain units
  // ======================================================================

  llr_ingress u_ingress (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .sw_valid         (sw_valid),
    .sw_ready         (sw_ready),
    .sw_data          (sw_data),
    .sw_sop           (sw_sop),
    .sw_eop           (sw_eop),
    .sw_bytes         (sw_bytes),
    .cfg_enable       (cfg_enable_q),
    .restart_wait     (restart_wait),
    .free_count       (free_count),
    .live_mode        (!replay_active && !walk_start),
    .live_next_idle   (live_next_idle),
    .live_next_taken  (live_next_taken),
    .replay_start     (resolve_restart),
    .fifo_free        (tx_write_free),
    .fifo_flush       (tx_write_flush),
    .marker_owed      (marker_owed || replay_cut),
    .next_seq         (next_seq),
    .visit_valid      (visit_valid),
    .head_seq         (head_seq),
    .word_data        (word_data),
    .word_sop         (word_sop),
    .word_eop         (word_eop),
    .word_bytes       (word_bytes),
    .word_seq         (word_seq),
    .live_write       (live_write),
    .commit           (commit),
    .commit_start     (commit_start),
    .commit_eop       (commit_eop),
    .commit_offset    (commit_offset),
    .frame_end        (frame_end),
    .drop             (ingress_drop),
    .oversize         (oversize),
    .oversize_live    (oversize_live),
    .accept           (ingress_accept),
    .busy             (ingress_busy)
  );

  llr_window #(
    .WINDOW_DEPTH (DEPTH)
  ) u_window (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .rx_valid         (rx_word_valid),
    .rx_restart       (rx_word[13]),
    .rx_nak           (rx_word[12]),
    .rx_seq           (rx_word[11:0]),
    .commit           (commit),
    .commit_start     (commit_start),
    .commit_eop       (commit_eop),
    .commit_offset    (commit_offset),
    .commit_bytes     (word_bytes),
    .frame_end        (frame_end),
    .ingress_drop     (ingress_drop),
    .frame_sent       (frame_sent),
    .frame_sent_seq   (frame_sent_seq),
    .restart_cut      (restart_cut),
    .cut_seq          (cut_seq),
    .fifo_flush       (tx_write_flush),
    .replay_active    (replay_active),
    .read_seq         (read_seq),
    .read_slot        (read_slot),
    .read_offset      (read_offset),
    .read_last        (read_last),
    .read_bytes       (read_bytes),
    .resolve_cut      (resolve_cut),
    .resolve_restart  (resolve_restart),
    .resolve_addr     (resolve_addr),
    .resolve_seq      (resolve_seq),
    .resolve_slot     (resolve_slot),
    .timeout_expire   (timeout_expire),
    .timeout_clear    (timeout_clear),
    .timeout_busy     (timeout_busy),
    .alloc_addr       (alloc_addr),
    .next_seq         (next_seq),
    .free_count       (free_count),
    .head_seq         (head_seq),
    .tail_addr        (tail_addr),
    .walk_start       (walk_start),
    .first_base       (first_base),
    .visit_valid      (visit_valid),
    .sw_credit_valid  (sw_credit_valid),
    .sw_credit_words  (sw_credit_words),
    .sw_nak_valid     (sw_nak_valid),
    .sw_nak_seq       (sw_nak_seq),
    .tx_held          (!tx_running),
    .port_idle        (port_idle),
    .restart_wait     (restart_wait),
    .restart_request  (restart_request),
    .restart_count    (restart_count),
    .frame_event      (frame_event),
    .replay_event     (replay_event),
    .timeout_event    (timeout_event),
    .drop_event       (drop_event)
  );

  llr_store_ctrl u_store_ctrl (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_valid   (commit),
    .write_addr    (alloc_addr[8:0]),
    .write_data    (word_data),
    .read_request  (read_request),
    .read_addr     (read_addr[8:0]),
    .read_grant    (read_grant),
    .written_addr  (written_addr),
    .st_addr_0     (st_addr_0),
    .st_ce_0       (st_ce_0),
    .st_we_0       (st_we_0),
    .st_addr_1     (st_addr_1),
    .st_ce_1       (st_ce_1),
    .st_we_1       (st_we_1),
    .st_wdata      (st_wdata)
  );

  llr_replay #(
    .WINDOW_DEPTH (DEPTH)
  ) u_replay (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .resolve_cut      (resolve_cut),
    .resolve_restart  (resolve_restart),
    .resolve_addr     (resolve_addr),
    .resolve_seq      (resolve_seq),
    .resolve_slot     (resolve_slot),
    .walk_start       (walk_start),
    .alloc_addr       (alloc_addr),
    .head_seq         (head_seq),
    .ingress_busy     (ingress_busy),
    .ingress_accept   (ingress_accept),
    .marker_owed      (marker_owed),
    .read_seq         (read_seq),
    .read_slot        (read_slot),
    .read_offset      (read_offset),
    .read_last        (read_last),
    .read_bytes       (read_bytes),
    .written_addr     (written_addr),
    .read_request     (read_request),
    .read_addr        (read_addr),
    .read_grant       (read_grant),
    .st_rdata         (st_rdata),
    .replay_active    (replay_active),
    .live_next_idle   (live_next_idle),
    .live_next_taken  (live_next_taken),
    .replay_cut       (replay_cut),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .queue_sop        (queue_sop),
    .queue_eop        (queue_eop),
    .queue_bytes      (queue_bytes),
    .queue_seq        (queue_seq),
    .queue_pop        (queue_pop)
  );

  llr_tx_mux u_tx_mux (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .live_write     (live_write),
    .live_data      (word_data),
    .live_sop       (word_sop),
    .live_eop       (word_eop),
    .live_bytes     (word_bytes),
    .live_seq       (word_seq),
    .queue_valid    (queue_valid),
    .queue_data     (queue_data),
    .queue_sop      (queue_sop),
    .queue_eop      (queue_eop),
    .queue_bytes    (queue_bytes),
    .queue_seq      (queue_seq),
    .queue_pop      (queue_pop),
    .head_seq       (head_seq),
    .first_base     (first_base),
    .replay_start   (resolve_restart),
    .replay_cut     (replay_cut),
    .live_cut       (oversize_live),
    .fifo_valid     (tx_write_valid),
    .fifo_data      (tx_write_data),
    .fifo_free      (tx_write_free),
    .fifo_flush     (tx_write_flush),
    .frame_sent     (frame_sent),
    .frame_sent_seq (frame_sent_seq),
    .restart_cut    (restart_cut),
    .cut_seq        (cut_seq),
    .marker_owed    (marker_owed)
  );

  // Nothing arriving, replayed or owed to the transmit FIFO, which is empty
  assign port_idle = !ingress_busy && !replay_active && !marker_owed && !tx_write_valid
                     && (tx_write_free == 5'd16);

  // An oversize frame that a running walk holds in its snapshot lies before
  // first_base, and that walk gives it up, so it asks for no walk of its own.
  logic oversize_walk;

  assign oversize_walk = oversize && !(timeout_busy && (12'(word_seq - first_base) >= 12'h800));

  llr_timeout u_timeout (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .timer_tick   (timer_tick_q),
    .cfg_timeout  (cfg_timeout_q),
    .clear        (timeout_clear),
    .busy         (timeout_busy),
    .walk_request (oversize_walk),
    .expire       (timeout_expire)
  );

  llr_port_status u_status (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .frame_event    (frame_event),
    .replay_event   (replay_event),
    .timeout_event  (timeout_event),
    .drop_event     (drop_event),
    .stat_frames    (stat_frames),
    .stat_replays   (stat_replays),
    .stat_timeouts  (stat_timeouts),
    .stat_drops     (stat_drops)
  );

  // ======================================================================
  // Transmit path
  // ======================================================================

  logic         tx_read_valid;
  logic [287:0] tx_read_data;
  logic [287:0] tx_read_last;
  logic         tx_read_ready;
  logic         tx_read_flush;

  llr_async_fifo #(
    .WIDTH      (288),
    .DEPTH_LOG2 (4)
  ) u_tx_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_reset_n),
    .wr_valid  (tx_write_valid),
    .wr_data   (tx_write_data),
    .wr_full   (tx_write_full),
    .wr_free   (tx_write_free),
    .wr_flush  (tx_write_flush),
    .rd_clk    (tx_clk),
    .rd_rst_n  (tx_reset_n),
    .rd_valid  (tx_read_valid),
    .rd_ready  (tx_read_ready),
    .rd_data   (tx_read_data),
    .rd_data_last (tx_read_last),
    .rd_flush  (tx_read_flush),
    .scan_en   (scan_en)
  );

  logic [11:0] side_seq;

  llr_tx_side u_tx_side (
    .clk               (tx_clk),
    .rst_n             (tx_reset_n),
    .fifo_valid        (tx_read_valid),
    .fifo_data_last    (tx_read_last),
    .fifo_ready        (tx_read_ready),
    .fifo_flush        (tx_read_flush),
    .mac_tx_valid      (mac_tx_valid),
    .mac_tx_ready      (mac_tx_ready),
    .mac_tx_data       (mac_tx_data),
    .mac_tx_sop        (mac_tx_sop),
    .mac_tx_eop        (mac_tx_eop),
    .mac_tx_bytes      (mac_tx_bytes),
    .mac_tx_error      (mac_tx_error),
    .mac_tx_seq        (side_seq),
    .mac_tx_first_seq  (mac_tx_first_seq)
  );

  // ======================================================================
  // Restart request
  // ======================================================================
  // The count crosses as held data. The core changes it only on the edge
  // that raises the request, and it is loaded here once the synchronized
  // request shows that rise.

  logic       restart_seen;
  logic       restart_shown;
  logic [3:0] restart_shown_count;
  logic       word_held;

  llr_sync #(
    .WIDTH (1)
  ) u_restart_sync (
    .clk   (tx_clk),
    .rst_n (tx_reset_n),
    .d     (restart_request),
    .q     (restart_seen)
  );

  // The level and with it mac_tx_seq change only where no word stays on
  // offer, because the count select sits after the transmit side.
  assign word_held = mac_tx_valid && !mac_tx_ready;

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      restart_shown <= 1'b0;
    end else if (!word_held) begin
      restart_shown <= restart_seen;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (restart_seen && !restart_shown && !word_held) begin
      restart_shown_count <= restart_count;
    end
  end

  // Gated like mac_tx_valid, so that it is 0 from a reset's assertion on
  assign mac_tx_restart = restart_shown && tx_reset_n;
  assign mac_tx_seq     = restart_shown ? {8'd0, restart_shown_count} : side_seq;

  // The core side clears the count while the transmit end is in reset.
  // This synchronizer has no reset of its own, so that it follows a
  // transmit reset during a core reset.
  llr_sync #(
    .WIDTH (1)
  ) u_tx_running_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (tx_reset_n),
    .q     (tx_running)
  );

  // ======================================================================
  // Receive path
  // ======================================================================

  logic        rx_write_valid;
  logic [13:0] rx_write_data;
  logic        rx_write_full;
  logic [3:0]  rx_write_free;
  logic        rx_write_flush;
  logic        rx_read_flush;

  llr_rx_side u_rx_side (
    .clk             (rx_clk),
    .rst_n           (rx_reset_n),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_nak      (mac_rx_nak),
    .mac_rx_restart  (mac_rx_restart),
    .mac_rx_seq      (mac_rx_seq),
    .fifo_valid      (rx_write_valid),
    .fifo_data       (rx_write_data),
    .fifo_full       (rx_write_full)
  );

  llr_async_fifo #(
    .WIDTH      (14),
    .DEPTH_LOG2 (3)
  ) u_rx_fifo (
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_reset_n),
    .wr_valid  (rx_write_valid),
    .wr_data   (rx_write_data),
    .wr_full   (rx_write_full),
    .wr_free   (rx_write_free),
    .wr_flush  (rx_write_flush),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_reset_n),
    .rd_valid  (rx_word_valid),
    .rd_ready  (1'b1),
    .rd_data   (rx_word),
    .rd_data_last (rx_word_last),
    .rd_flush  (rx_read_flush),
    .scan_en   (scan_en)
  );

  logic unused_signals;

  assign unused_signals = ^{tx_read_data, rx_word_last, rx_write_free, rx_write_flush, rx_read_flush, tx_write_full};

  // ======================================================================
  // Assertions
  // ======================================================================

  logic        replay_issue;
  logic        interrupt;
  logic [9:0]  read_from_tail;
  logic [9:0]  held_words;

  assign replay_issue   = read_request && read_grant;
  assign interrupt      = resolve_cut || walk_start;
  assign read_from_tail = read_addr - tail_addr;
  assign held_words     = alloc_addr - tail_addr;

  // A held word keeps its sequence and restart level
  logic        tx_held_last;
  logic [11:0] tx_seq_last;
  logic        tx_restart_last;

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      tx_held_last <= 1'b0;
    end else begin
      tx_held_last <= word_held;
    end
    tx_seq_last     <= mac_tx_seq;
    tx_restart_last <= mac_tx_restart;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_reset_n && tx_held_last) begin
      held_word_steady: assert ((mac_tx_seq == tx_seq_last) && (mac_tx_restart == tx_restart_last));
    end
  end

  // A read issued after the resolution edge lies in held space
  always_ff @(posedge core_clk) begin
    if (core_reset_n && replay_issue) begin
      read_in_held_space: assert (read_from_tail < held_words);
    end
  end

  // The first read of a replay start is granted within 3 cycles of the NAK
  // leaving the receive FIFO, so it is on st_* within 4. The history
  // registers serve this check alone.
  logic [2:0] restart_history;
  logic [1:0] interrupt_history;
  logic [1:0] issue_history;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      restart_history   <= '0;
      interrupt_history <= '0;
      issue_history     <= '0;
    end else begin
      restart_history   <= {restart_history[1:0], resolve_restart};
      interrupt_history <= {interrupt_history[0], interrupt};
      issue_history     <= {issue_history[0], replay_issue};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n && restart_history[2] && (interrupt_history == 2'b00)) begin
      nak_read_latency: assert (replay_issue || (issue_history != 2'b00));
    end
  end

endmodule
