// ----------------------------------------------------------------------
// llr_ref_model.sv    Reference model, peer and checks of a port
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package llr_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Sizes and clocks
  // ====================================================================

  localparam int  PORTS        = 8;
  localparam int  DEPTH_MIN    = 32;
  localparam int  DEPTH_MAX    = 96;
  localparam int  STORE_WORDS  = 512;
  localparam int  FRAME_WORDS  = 288;
  localparam int  SEQ_MASK     = 12'hFFF;
  localparam real MAC_NS       = 1.280;
  localparam real APB_NS       = 10.000;
  localparam real NEVER        = 1.0e15;

  // Descriptors per port. The partition's parameter is not seen at the
  // ports, so the bench measures it once the first restart has ended and
  // holds the largest legal depth until then.
  int window_depth = DEPTH_MAX;

  // Fates of a control word, decided once its surroundings are known
  localparam int FATE_OPEN = 0;
  localparam int FATE_LOST = 1;
  localparam int FATE_DROP = 2;
  localparam int FATE_ACT  = 3;
  localparam int FATE_ANY  = 4;

  // Kinds of a deferred check
  localparam int CHECK_FIRST_SEQ = 0;
  localparam int CHECK_SKIP      = 1;
  localparam int CHECK_MARKER    = 2;

  // ====================================================================
  // Result reporting
  // ====================================================================

  int    error_count = 0;
  int    error_limit = 1;
  int    verbose     = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    $display("[%0.3f] ERROR %s", $realtime, message);
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count >= error_limit) begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f] %s", $realtime, message);
  endfunction

  // ====================================================================
  // Frame data and sequence arithmetic
  // ====================================================================

  longint unsigned data_seed = 64'h5A17_C0DE_0BAD_F00D;

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Words are a hash of where they belong, so a word of the wrong frame,
  // epoch or position never matches
  function automatic logic [255:0] frame_word(int port, int epoch, int idx, int word);
    logic [255:0]    value;
    longint unsigned key;
    key = data_seed ^ (longint'(port) << 58) ^ (longint'(epoch) << 46) ^ (longint'(idx) << 12) ^ longint'(word);
    for (int lane = 0; lane < 4; lane++) begin
      value[lane*64 +: 64] = mix64(key + longint'(lane) * 64'hD1B5_4A32_D192_ED03);
    end
    return value;
  endfunction

  function automatic int seq_of(int idx);
    return idx & SEQ_MASK;
  endfunction

  // Admission number nearest to a reference that carries a sequence
  function automatic int idx_of_seq(int seq, int reference);
    int diff;
    diff = (seq - reference) & SEQ_MASK;
    if (diff >= 2048) begin
      diff -= 4096;
    end
    return reference + diff;
  endfunction

  function automatic longint frame_key(int epoch, int idx);
    return (longint'(epoch) << 32) | longint'(unsigned'(idx));
  endfunction

  // ====================================================================
  // Random numbers
  // ====================================================================

  // Own generator, because the netlist runs reseed $urandom
  class llr_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed);
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next64() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function logic [255:0] word();
      logic [255:0] value;
      for (int lane = 0; lane < 4; lane++) begin
        value[lane*64 +: 64] = next64();
      end
      return value;
    endfunction
  endclass

  // ====================================================================
  // Records
  // ====================================================================

  class llr_frame;
    int       epoch;
    int       idx;
    int       key_epoch;
    int       key_idx;
    int       len;
    bit [4:0] bytes;
    int       words_in      = 0;
    bit       eop_in        = 0;
    real      t_sop_in      = 0.0;
    real      t_eop_in      = NEVER;
    longint   cycle_sop_in  = 0;
    bit       covered       = 0;
    real      t_covered     = NEVER;
    bit       given_up      = 0;
    real      t_given_up    = NEVER;
    int       credit_at_walk = 0;
    bit       delivered     = 0;
    real      t_delivered   = NEVER;
    int       mac_sops      = 0;
    longint   cycle_oversize = -1;
    bit       corrupt       = 0;
    bit       lose          = 0;
    bit       freeable      = 0;
  endclass

  class llr_control;
    int    kind;            // 0 ACK, 1 NAK, 2 restart confirmation
    int    seq;
    int    idx;
    int    epoch;
    bit    count_ok      = 0;
    bit    acted         = 0;
    bit    corrupt       = 0;
    bit    measure       = 0;
    bit    injected      = 0;
    bit    stale         = 0;
    real   not_before    = 0.0;
    real   t_reply       = -1.0;
    real   t_present     = NEVER;
    int    fate          = FATE_OPEN;
  endclass

  class llr_deferred;
    int  kind;
    int  epoch;
    real t_due;
    real t_obs;
    int  a;
    int  b;
  endclass

  // ====================================================================
  // One port: core driver, MAC receiver, peer and their checks
  // ====================================================================

  class llr_port_env;

    int        port;
    llr_random rng;

    // ------------------------------------------------------------------
    // Admission model
    // ------------------------------------------------------------------

    int        epoch          = 0;
    int        next_idx       = 0;
    llr_frame  frames[longint];
    int        stray_words    = 0;
    int        spent          = 0;
    int        returned       = 0;
    int        freeable_words = 0;
    int        resolved       = 0;
    real       admit_times[$];

    // ------------------------------------------------------------------
    // Resets as the bench drives them
    // ------------------------------------------------------------------

    bit        core_reset          = 1;
    real       t_core_assert       = 0.0;
    real       t_core_release      = NEVER;
    int        core_edges_in_reset = 0;
    bit        core_started        = 0;
    bit        restart_wait        = 1;
    bit        confirm_presented   = 0;
    real       t_confirm           = NEVER;
    bit        tx_reset            = 1;
    real       t_tx_assert         = 0.0;
    real       t_tx_release        = NEVER;
    int        tx_edges_in_reset   = 0;
    bit        tx_started          = 0;
    bit        rx_reset            = 1;
    real       rx_assert_times[$];
    real       rx_release_times[$];
    bit        rx_started          = 0;

    // ------------------------------------------------------------------
    // Core driver
    // ------------------------------------------------------------------

    bit        traffic_on      = 0;
    int        len_min         = 1;
    int        len_max         = FRAME_WORDS;
    int        short_permille  = 0;
    int        gap_mode        = 0;     // 0 back to back, 1 every other cycle, 2 random idles, 3 slow
    int        idle_permille   = 0;
    int        slow_period     = 3;
    int        stray_permille  = 0;
    int        frames_to_send  = -1;
    int        queued_lengths[$];
    int        long_after_nak  = 0;
    int        pause_every     = 0;
    real       pause_ns        = 0.0;
    int        frames_since_pause = 0;
    real       pause_until     = 0.0;
    bit        corrupt_next    = 0;
    bit        lose_next       = 0;
    bit        corrupt_wrap    = 0;
    int        store_pointer   = 0;
    bit        drv_valid       = 0;
    bit        drv_sop         = 0;
    bit        drv_eop         = 0;
    bit        drv_stray       = 0;
    logic [255:0] drv_data     = '0;
    logic [4:0]   drv_bytes    = '0;
    bit        drv_in_frame    = 0;
    int        drv_len         = 0;
    int        drv_word        = 0;
    bit [4:0]  drv_frame_bytes = 0;
    int        drv_idx         = -1;
    int        drv_key_epoch   = 0;
    int        drv_key_idx     = 0;
    int        gap_count       = 0;
    longint    core_cycle      = 0;
    longint    offered_cycles  = 0;
    int        sop_wait        = 0;
    longint    accepted_words  = 0;
    real       enable_zero_since = NEVER;
    bit        live_sop_forbidden = 0;
    bit        watch_store_after_nak = 0;
    real       store_rate_from = NEVER;
    int        store_rate_idx  = -1;
    real       walked_rate_from = NEVER;
    int        walked_rate_idx  = -1;
    int        oversize_idx     = -1;
    longint    oversize_cycle   = 0;
    bit        oversize_in_walk = 0;
    bit        oversize_walk    = 0;
    int        oversize_frames  = 0;
    int        oversize_given_idx   = -1;
    longint    oversize_given_cycle = 0;
    int        oversize_given_walks = 0;

    // ------------------------------------------------------------------
    // Timeout walks
    // ------------------------------------------------------------------

    int        walks           = 0;
    bit        walk_open       = 0;
    longint    walk_first_cycle = 0;
    longint    walk_last_cycle = 0;
    real       walk_first_time = 0.0;
    int        walk_first_idx  = 0;
    int        walk_last_idx   = 0;
    int        walk_frames     = 0;
    real       walk_start_times[$];
    real       walk_first_times[$];
    real       walk_last_times[$];
    longint    walk_first_cycles[$];
    longint    walk_last_cycles[$];
    int        walk_sizes[$];
    real       pulse_times[$];
    bit        walk_credit_exact = 0;
    int        pulse_credit_expected = 0;
    int        pulse_credit_slack    = 0;

    // ------------------------------------------------------------------
    // MAC transmit side
    // ------------------------------------------------------------------

    bit        ready_q          = 1;
    int        ready_low_permille = 0;
    int        ready_hold       = 0;
    bit        held_pending     = 0;
    logic [255:0] held_data;
    logic [4:0]   held_bytes;
    logic [11:0]  held_seq;
    logic [11:0]  held_first;
    logic      held_sop;
    logic      held_eop;
    logic      held_error;
    real       held_since       = 0.0;
    longint    tx_cycle         = 0;
    longint    tx_words_total   = 0;
    longint    tx_ready_total   = 0;
    int        mac_epoch        = 0;
    bit        open             = 0;
    int        open_idx         = 0;
    int        open_word        = 0;
    int        open_first       = 0;
    int        last_sop_idx     = -1;
    bit        tx_reset_since_sop = 0;
    bit        restart_level    = 0;
    bit        restart_expected = 1;
    bit        restart_by_span  = 0;
    real       t_restart_rise   = NEVER;
    real       t_restart_fall   = NEVER;
    bit        fall_pending     = 0;
    bit        restart_reshow   = 0;
    int        restart_count    = -1;
    int        confirmed_count  = -1;
    int        count_clear      = 2;
    logic      held_restart;
    int        restart_repeats  = 0;
    int        span_restarts    = 0;
    int        span_stop_idx    = -1;
    int        markers          = 0;
    int        marker_nak_uses  = 0;
    int        replay_sops      = 0;
    real       t_last_tx_word   = 0.0;

    // ------------------------------------------------------------------
    // Peer
    // ------------------------------------------------------------------

    int        expected         = 0;
    bit        auto_ack         = 1;
    bit        auto_nak         = 1;
    real       ack_holdoff_ns   = 20.0;
    bit        ack_pending      = 0;
    int        ack_idx          = -1;
    real       ack_due          = 0.0;
    bit        nak_armed        = 1;
    int        nak_idx          = -1;
    real       t_nak_sent       = -NEVER;
    real       nak_retry_ns     = 1500.0;
    real       ack_refresh_ns   = 1000.0;
    real       t_ack_sent       = 0.0;
    real       t_delivery       = 0.0;
    int        last_delivered   = -1;
    int        loss_permille    = 0;
    int        cw_corrupt_permille = 0;
    int        frame_corrupt_permille = 0;
    int        frame_loss_permille = 0;
    int        corrupt_every    = 0;
    int        measure_corrupt_permille = 0;
    int        hold_ready_on_nak = 0;
    int        confirm_delay_cycles = 4;
    bit        confirm_repeat   = 1;
    real       confirm_repeat_ns = 900.0;
    real       t_confirm_next   = NEVER;
    bit        stale_confirm    = 0;
    bit        rx_receiving     = 0;
    int        rx_frame_idx     = 0;
    int        delivered_count  = 0;
    int        given_up_count   = 0;
    int        expected_jumps   = 0;
    real       reply_ns         = 0.0;
    int        delivery_order[$];
    llr_control queue[$];
    llr_control words[$];
    int        classified       = 0;
    llr_control pending_cover[$];
    real       nak_times[$];
    int        stale_before_confirm = 0;
    int        stale_seq_base   = 0;
    llr_control driven_word;
    bit        rx_valid         = 0;
    bit        rx_nak           = 0;
    bit        rx_restart       = 0;
    logic [11:0] rx_seq         = '0;

    // Retirement state of the word classifier
    int        retired_sure     = -1;
    int        retired_maybe    = -1;
    real       t_confirm_act    = NEVER;
    real       t_span_restart   = -NEVER;
    llr_control confirm_word;

    // ------------------------------------------------------------------
    // Measured replays
    // ------------------------------------------------------------------

    bit        measure_enable   = 0;
    bit        measure_hold     = 0;
    int        measure_outstanding_max = 200;
    bit        span_armed       = 0;
    bit        span_active      = 0;
    int        span_nak_idx     = 0;
    int        span_last_idx    = 0;
    real       span_t_nak       = 0.0;
    longint    span_offered0    = 0;
    longint    span_accepted0   = 0;
    longint    span_tx_words0   = 0;
    longint    span_tx_ready0   = 0;
    int        span_count       = 0;
    longint    sum_offered      = 0;
    longint    sum_accepted     = 0;
    longint    sum_tx_words     = 0;
    longint    sum_tx_ready     = 0;
    real       span_min_rx      = 1.0e9;
    real       span_min_tx      = 1.0e9;

    llr_deferred deferred[$];

    function new(int port_number, longint unsigned seed);
      port = port_number;
      rng  = new(seed ^ (longint'(port_number + 1) * 64'h0123_4567_89AB_CDEF));
    endfunction

    function string tag();
      return $sformatf("port %0d:", port);
    endfunction

    // ==================================================================
    // Model queries
    // ==================================================================

    function llr_frame frame(int idx);
      longint key;
      key = frame_key(epoch, idx);
      if (frames.exists(key)) begin
        return frames[key];
      end
      return null;
    endfunction

    function llr_frame frame_in(int frame_epoch, int idx);
      longint key;
      key = frame_key(frame_epoch, idx);
      if (frames.exists(key)) begin
        return frames[key];
      end
      return null;
    endfunction

    function void make_freeable(llr_frame f);
      if (!f.freeable) begin
        f.freeable = 1;
        freeable_words += f.words_in;
      end
    endfunction

    // A frame admitted and not complete, or a sop on offer
    function bit ingress_busy();
      llr_frame f;
      if (drv_valid && drv_sop) begin
        return 1;
      end
      f = frame(next_idx - 1);
      return f != null && !f.eop_in;
    endfunction

    function int credit_available();
      return STORE_WORDS - spent + returned;
    endfunction

    function int outstanding_words();
      return spent - returned;
    endfunction

    function bit rx_reset_at(real t);
      for (int i = 0; i < rx_assert_times.size(); i++) begin
        if (t >= rx_assert_times[i] && (i >= rx_release_times.size() || t <= rx_release_times[i])) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit rx_reset_near(real t, real margin_before, real margin_after);
      for (int i = 0; i < rx_assert_times.size(); i++) begin
        if (t >= rx_assert_times[i] - margin_before && t < rx_assert_times[i]) begin
          return 1;
        end
        if (i < rx_release_times.size() && t > rx_release_times[i] && t <= rx_release_times[i] + margin_after) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit pulse_between(real from, real to);
      for (int i = pulse_times.size() - 1; i >= 0; i--) begin
        if (pulse_times[i] < from) begin
          return 0;
        end
        if (pulse_times[i] <= to) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int walks_started_by(real t);
      int count;
      count = 0;
      foreach (walk_start_times[i]) begin
        if (walk_start_times[i] <= t) begin
          count++;
        end
      end
      return count;
    endfunction

    function int admitted_by(real t);
      int count;
      count = 0;
      for (int i = admit_times.size() - 1; i >= 0; i--) begin
        if (admit_times[i] <= t) begin
          return i + 1;
        end
      end
      return count;
    endfunction

    // Frames that surely hold a descriptor: admitted, never named by a
    // control word that reached the port, and not walked
    function int surely_held(real t);
      int count;
      llr_frame f;
      count = 0;
      for (int idx = (next_idx > 200 ? next_idx - 200 : 0); idx < next_idx; idx++) begin
        f = frame(idx);
        if (f == null) begin
          continue;
        end
        if (f.t_sop_in < t - 3.0 && !(f.covered && f.t_covered < t) && !(f.given_up && f.t_given_up < t)) begin
          count++;
        end
      end
      return count;
    endfunction

    // ==================================================================
    // Resets
    // ==================================================================

    function void on_core_reset_assert();
      core_reset          = 1;
      t_core_assert       = $realtime;
      core_edges_in_reset = 0;
      restart_wait        = 1;
      confirm_presented   = 0;
      t_confirm           = NEVER;
      t_confirm_act       = NEVER;
      confirm_word        = null;
      restart_expected    = 1;
      restart_by_span     = 0;
      oversize_idx        = -1;
      oversize_given_idx  = -1;
      count_clear         = 0;
      judge_clear();
      epoch++;
      next_idx            = 0;
      spent               = 0;
      returned            = 0;
      stray_words         = 0;
      freeable_words      = 0;
      resolved            = 0;
      admit_times.delete();
      walks               = 0;
      walk_open           = 0;
      walk_start_times.delete();
      walk_first_times.delete();
      walk_last_times.delete();
      walk_first_cycles.delete();
      walk_last_cycles.delete();
      walk_sizes.delete();
      pulse_times.delete();
      store_pointer       = 0;
      words.delete();
      classified          = 0;
      pending_cover.delete();
      nak_times.delete();
      retired_sure        = -1;
      retired_maybe       = -1;
      deferred.delete();
      drv_in_frame        = 0;
      drv_valid           = 0;
      span_armed          = 0;
      span_active         = 0;
      measure_hold        = 0;
      marker_nak_uses     = 0;
      walked_rate_idx     = -1;
      prepare_word();
    endfunction

    function void on_core_reset_release();
      core_reset     = 0;
      t_core_release = $realtime;
      core_started   = 1;
      judge_clear();
    endfunction

    // The restart count is cleared while the core and transmit resets are
    // both asserted for 10 ns, and kept when they are 10 ns apart. In
    // between, either may happen.
    function void judge_clear();
      real core_end;
      real tx_end;
      real overlap;
      core_end = core_reset ? $realtime : t_core_release;
      tx_end   = tx_reset ? $realtime : t_tx_release;
      if (t_core_release == NEVER && !core_reset) begin
        return;
      end
      overlap = ((core_end < tx_end) ? core_end : tx_end) -
                ((t_core_assert > t_tx_assert) ? t_core_assert : t_tx_assert);
      if (overlap >= 10.0 && (!core_reset || !tx_reset)) begin
        count_clear = 2;
      end else if (overlap > -10.0 && count_clear == 0) begin
        count_clear = 1;
      end
    endfunction

    function void on_tx_reset_assert();
      tx_reset          = 1;
      t_tx_assert       = $realtime;
      tx_edges_in_reset = 0;
      held_pending      = 0;
      if (open) begin
        open = 0;
      end
      rx_receiving       = 0;
      tx_reset_since_sop = 1;
      if (restart_level && !core_reset) begin
        restart_reshow = 1;
      end
      judge_clear();
      span_armed         = 0;
      span_active        = 0;
    endfunction

    function void on_tx_reset_release();
      tx_reset     = 0;
      t_tx_release = $realtime;
      tx_started   = 1;
      ready_hold   = 0;
      judge_clear();
    endfunction

    function void on_rx_reset_assert();
      rx_reset = 1;
      rx_assert_times.push_back($realtime);
    endfunction

    function void on_rx_reset_release();
      rx_reset = 0;
      rx_release_times.push_back($realtime);
      rx_started = 1;
    endfunction

    // ==================================================================
    // Core side, once per core_clk edge
    // ==================================================================

    function void core_edge(logic ready, logic credit_valid, logic [9:0] credit_words, logic nak_valid,
                            logic [11:0] nak_seq);
      bit  transfer;
      bit  strict_reset;
      real now;
      now = $realtime;
      core_cycle++;
      if (core_reset) begin
        core_edges_in_reset++;
      end
      strict_reset = core_reset && core_edges_in_reset >= 2;

      if (!core_started) begin
        if (strict_reset && ready === 1'b1) begin
          fail($sformatf("%s sw_ready is 1 during the first core reset", tag()));
        end
        drive_next(0);
        return;
      end

      // No unknowns on control outputs
      if ($isunknown(ready) || $isunknown(credit_valid) || $isunknown(nak_valid)) begin
        fail($sformatf("%s unknown on sw_ready, sw_credit_valid or sw_nak_valid", tag()));
      end
      if (credit_valid === 1'b1 && $isunknown(credit_words)) begin
        fail($sformatf("%s unknown on sw_credit_words", tag()));
      end
      if (nak_valid === 1'b1 && $isunknown(nak_seq)) begin
        fail($sformatf("%s unknown on sw_nak_seq", tag()));
      end

      // Nothing is accepted or returned while the core side is held
      if (strict_reset) begin
        if (ready === 1'b1) begin
          fail($sformatf("%s sw_ready is 1 during core reset", tag()));
        end
        if (credit_valid === 1'b1) begin
          fail($sformatf("%s credit returned during core reset", tag()));
        end
        if (nak_valid === 1'b1) begin
          fail($sformatf("%s sw_nak_valid during core reset", tag()));
        end
      end
      if (!core_reset && restart_wait && !(confirm_presented && t_confirm < now) && ready === 1'b1) begin
        fail($sformatf("%s sw_ready is 1 before the restart confirmation reached the port", tag()));
      end

      // A frame that became a store frame is taken one word per cycle
      if (!core_reset && watch_store_after_nak && drv_valid && !drv_sop && !drv_stray && drv_idx == store_rate_idx &&
          now > store_rate_from && ready !== 1'b1) begin
        fail($sformatf("%s word %0d of frame %0d not taken after a NAK made it a store frame", tag(), drv_word,
                       seq_of(drv_idx)));
      end

      // The rest of a walked frame is dropped one word per cycle, whatever the
      // transmit path is doing
      if (!core_reset && drv_valid && !drv_sop && !drv_stray && drv_idx == walked_rate_idx && now > walked_rate_from &&
          ready !== 1'b1) begin
        fail($sformatf("%s word %0d of frame %0d not taken after the walk gave the frame up", tag(), drv_word,
                       seq_of(drv_idx)));
      end
      if (core_reset) begin
        drive_next(0);
        return;
      end

      if (drv_valid) begin
        offered_cycles++;
      end
      transfer = drv_valid && ready === 1'b1;
      if (drv_valid && drv_sop && !transfer) begin
        sop_wait++;
      end else begin
        sop_wait = 0;
      end
      if (transfer) begin
        accept_word(now);
      end

      pulse_credit_expected = 0;
      pulse_credit_slack    = 0;
      if (nak_valid === 1'b1) begin
        on_pulse(nak_seq, now);
      end else if (walk_open && core_cycle - walk_last_cycle > 8) begin
        close_walk(now);
      end

      if (credit_valid === 1'b1) begin
        on_credit(int'(credit_words));
      end else if (walk_credit_exact && pulse_credit_expected > 0) begin
        fail($sformatf("%s no credit in the cycle of a walk pulse (expected %0d)", tag(), pulse_credit_expected));
      end

      if (core_cycle % 32 == 0) begin
        process_deferred(now);
      end
      drive_next(transfer);
    endfunction

    function void accept_word(real now);
      llr_frame f;
      spent++;
      accepted_words++;
      if (credit_available() < 0) begin
        fail($sformatf("%s bench spent credit that it did not have", tag()));
      end
      if (drv_stray) begin
        stray_words++;
        freeable_words++;
        drv_valid = 0;
        return;
      end
      if (drv_sop) begin
        admit_frame(now);
      end
      f = frame(drv_idx);
      f.words_in++;
      if (f.freeable) begin
        freeable_words++;
      end

      // Words after the longest frame are dropped and their credit returned,
      // and a walk starts two edges after the first of them
      if (f.words_in > FRAME_WORDS && !f.freeable) begin
        freeable_words++;
      end
      if (f.words_in == FRAME_WORDS + 1) begin
        f.cycle_oversize = core_cycle;
        oversize_frames++;

        // A frame that a walk has taken gets no walk of its own
        if (f.given_up || (walk_open && f.cycle_sop_in <= walk_first_cycle - 3)) begin
          oversize_given_idx   = f.idx;
          oversize_given_cycle = core_cycle;
          oversize_given_walks = walks;
        end else begin
          oversize_idx     = f.idx;
          oversize_cycle   = core_cycle;
          oversize_in_walk = walk_open;
        end
      end
      drv_word++;
      if (drv_eop) begin
        f.eop_in   = 1;
        f.t_eop_in = now;
        drv_in_frame = 0;
        recheck_cover(f);
      end
      drv_valid = 0;
    endfunction

    function void admit_frame(real now);
      llr_frame f;
      if (now > enable_zero_since) begin
        fail($sformatf("%s sop admitted although ENABLE has been 0 since %0.1f ns", tag(), enable_zero_since));
      end
      if (live_sop_forbidden && tx_reset && now > t_tx_assert + 6.0) begin
        fail($sformatf("%s sop of a live frame admitted while the transmit FIFO is held in reset", tag()));
      end
      if (surely_held(now) >= window_depth) begin
        fail($sformatf("%s sop admitted with %0d frames surely holding descriptors", tag(), surely_held(now)));
      end
      f              = new();
      f.epoch        = epoch;
      f.idx          = next_idx;
      f.key_epoch    = drv_key_epoch;
      f.key_idx      = drv_key_idx;
      f.len          = drv_len;
      f.bytes        = drv_frame_bytes;
      f.t_sop_in     = now;
      f.cycle_sop_in = core_cycle;
      frames[frame_key(epoch, next_idx)] = f;
      drv_idx = next_idx;
      next_idx++;
      admit_times.push_back(now);
      if (corrupt_every > 0 && (f.idx % corrupt_every) == corrupt_every - 1) begin
        f.corrupt = 1;
      end else if (frame_corrupt_permille > 0 && rng.chance(frame_corrupt_permille)) begin
        f.corrupt = 1;
      end
      if (corrupt_next) begin
        f.corrupt    = 1;
        corrupt_next = 0;
      end
      if (corrupt_wrap) begin
        if ((store_pointer % STORE_WORDS) + f.len > STORE_WORDS) begin
          f.corrupt = 1;
        end
      end
      store_pointer += f.len;
      if (frame_loss_permille > 0 && rng.chance(frame_loss_permille)) begin
        f.lose = 1;
      end
      if (lose_next) begin
        f.lose    = 1;
        lose_next = 0;
      end
      frames_since_pause++;
      recheck_cover(f);
    endfunction

    // ------------------------------------------------------------------
    // Next word on sw_*
    // ------------------------------------------------------------------

    function void prepare_word();
      int length;
      if (drv_valid) begin
        return;
      end
      if (drv_in_frame) begin
        drv_valid = 1;
        drv_stray = 0;
        drv_sop   = 0;
        drv_eop   = (drv_word == drv_len - 1);
        drv_bytes = drv_eop ? drv_frame_bytes : 5'(rng.below(32));
        drv_data  = frame_word(port, drv_key_epoch, drv_key_idx, drv_word);
        return;
      end
      if (queued_lengths.size() == 0 && (!traffic_on || frames_to_send == 0)) begin
        return;
      end
      if (queued_lengths.size() == 0 && ($realtime < pause_until || measure_hold)) begin
        return;
      end
      if (queued_lengths.size() == 0 && pause_every > 0 && frames_since_pause >= pause_every && !span_armed &&
          !span_active && long_after_nak == 0) begin
        frames_since_pause = 0;
        pause_until        = $realtime + pause_ns;
        return;
      end
      if (queued_lengths.size() == 0 && stray_permille > 0 && rng.chance(stray_permille)) begin
        drv_valid = 1;
        drv_stray = 1;
        drv_sop   = 0;
        drv_eop   = rng.below(2);
        drv_bytes = 5'(rng.below(32));
        drv_data  = rng.word();
        return;
      end
      if (queued_lengths.size() > 0) begin
        length = queued_lengths.pop_front();
      end else if (long_after_nak > 0) begin
        length = FRAME_WORDS;
        long_after_nak--;
      end else if (short_permille > 0 && rng.chance(short_permille)) begin
        length = rng.range(1, 4);
      end else begin
        length = rng.range(len_min, len_max);
      end
      if (frames_to_send > 0) begin
        frames_to_send--;
      end
      drv_len         = length;
      drv_word        = 0;
      drv_frame_bytes = 5'(rng.below(32));
      drv_in_frame    = 1;
      drv_idx         = next_idx;
      drv_valid       = 1;
      drv_stray       = 0;
      drv_sop         = 1;
      drv_eop         = (length == 1);
      drv_bytes       = drv_eop ? drv_frame_bytes : 5'(rng.below(32));
      drv_key_epoch   = epoch;
      drv_key_idx     = next_idx;
      drv_data        = frame_word(port, epoch, next_idx, 0);
    endfunction

    function void drive_next(bit transfer);
      bit go;
      if (drv_valid) begin
        return;
      end
      go = 1;
      case (gap_mode)
        1: begin
          if (transfer) begin
            go = 0;
          end
        end
        2: begin
          if (rng.chance(idle_permille)) begin
            go = 0;
          end
        end
        3: begin
          gap_count++;
          if (gap_count < slow_period) begin
            go = 0;
          end else begin
            gap_count = 0;
          end
        end
        default: go = 1;
      endcase
      if (!core_reset && credit_available() < 1) begin
        go = 0;
      end
      if (go) begin
        prepare_word();
      end
    endfunction

    // ------------------------------------------------------------------
    // Credit and walk pulses
    // ------------------------------------------------------------------

    function void on_credit(int count);
      if (count < 1 || count > STORE_WORDS) begin
        fail($sformatf("%s sw_credit_words %0d out of range", tag(), count));
      end
      returned += count;
      if (returned > spent) begin
        fail($sformatf("%s credit returned (%0d) exceeds credit spent (%0d)", tag(), returned, spent));
      end
      if (returned > freeable_words) begin
        fail($sformatf("%s credit returned (%0d) exceeds the words that could have been freed (%0d)",
                       tag(), returned, freeable_words));
      end
      if (walk_credit_exact && pulse_credit_expected > 0) begin
        if (count < pulse_credit_expected - pulse_credit_slack || count > pulse_credit_expected) begin
          fail($sformatf("%s walk pulse returned %0d words of credit, expected %0d", tag(), count,
                         pulse_credit_expected));
        end
      end
    endfunction

    function void on_pulse(logic [11:0] seq, real now);
      int       idx;
      llr_frame f;
      idx = idx_of_seq(int'(seq), next_idx);
      f   = frame(idx);
      pulse_times.push_back(now);
      if (f == null || idx >= next_idx) begin
        fail($sformatf("%s sw_nak for sequence %0d, which was never admitted", tag(), seq));
        return;
      end
      if (f.given_up) begin
        fail($sformatf("%s sw_nak for sequence %0d a second time", tag(), seq));
      end

      // Pulses of one walk come in sequence order
      if (walk_open && core_cycle - walk_last_cycle <= 8) begin
        if (idx != walk_last_idx + 1) begin
          fail($sformatf("%s walk gave up sequence %0d after %0d", tag(), seq, seq_of(walk_last_idx)));
        end
        walk_last_cycle = core_cycle;
        walk_last_idx   = idx;
        walk_frames++;
      end else begin
        if (walk_open) begin
          close_walk(now);
        end
        open_walk(idx, now);
      end

      f.given_up       = 1;
      f.t_given_up     = now;
      f.credit_at_walk = f.words_in;
      if (drv_in_frame && drv_idx == idx) begin
        walked_rate_idx  = idx;
        walked_rate_from = now + 2.0;
      end
      make_freeable(f);
      if (!f.delivered) begin
        resolved++;
      end
      given_up_count++;
      pulse_credit_expected = f.words_in;
      pulse_credit_slack    = f.eop_in ? 0 : 3;
      span_armed  = 0;
      span_active = 0;
    endfunction

    function void open_walk(int idx, real now);
      llr_frame g;
      walk_open        = 1;
      walks++;
      walk_first_cycle = core_cycle;
      walk_last_cycle  = core_cycle;
      walk_first_time  = now;
      walk_first_idx   = idx;
      walk_last_idx    = idx;
      walk_frames      = 1;
      walk_start_times.push_back(now - 2.0);
      walk_first_times.push_back(now);
      walk_first_cycles.push_back(core_cycle);

      // Started by an oversize frame, its first pulse 3 edges after the start
      // edge, which is 2 edges after word 289. One that the timeout starts
      // on the edge after word 289 serves as the frame's walk.
      oversize_walk = oversize_idx >= 0 && core_cycle > oversize_cycle;
      if (oversize_walk && !oversize_in_walk && core_cycle != oversize_cycle + 5 &&
          core_cycle != oversize_cycle + 4) begin
        fail($sformatf("%s walk of oversize frame %0d began with a pulse %0d cycles after its word 289, not 5", tag(),
                       seq_of(oversize_idx), core_cycle - oversize_cycle));
      end

      // A frame that a walk had taken before its word 289 asks for no walk
      if (oversize_given_idx >= 0 && walks == oversize_given_walks + 1 &&
          core_cycle <= oversize_given_cycle + window_depth + 16) begin
        fail($sformatf("%s walk began %0d cycles after word 289 of frame %0d, which an earlier walk had taken", tag(),
                       core_cycle - oversize_given_cycle, seq_of(oversize_given_idx)));
      end
      oversize_given_idx = -1;

      // The walk starts from the oldest frame held
      for (int older = (idx > 100 ? idx - 100 : 0); older < idx; older++) begin
        g = frame(older);
        if (g == null) begin
          continue;
        end
        if (!g.given_up && !(g.covered && g.t_covered < now)) begin
          fail($sformatf("%s walk started at sequence %0d but %0d was still held", tag(), seq_of(idx),
                         seq_of(older)));
        end
      end
    endfunction

    function void close_walk(real now);
      llr_frame g;
      int       span;
      walk_open = 0;
      span = int'(walk_last_cycle - walk_first_cycle) + 1;
      walk_last_times.push_back(now - real'(core_cycle - walk_last_cycle));
      walk_last_cycles.push_back(walk_last_cycle);
      walk_sizes.push_back(walk_frames);
      if (oversize_walk) begin
        oversize_walk = 0;
        g = frame(oversize_idx);
        if (g != null && !g.given_up) begin
          fail($sformatf("%s walk after oversize frame %0d did not give it up", tag(), seq_of(oversize_idx)));
        end
        oversize_idx = -1;
      end
      if (span > walk_frames + 8) begin
        fail($sformatf("%s walk of %0d frames took %0d cycles", tag(), walk_frames, span));
      end

      // Every frame held at the start is in the snapshot
      for (int later = walk_last_idx + 1; later < next_idx; later++) begin
        g = frame(later);
        if (g == null) begin
          continue;
        end
        if (g.cycle_sop_in <= walk_first_cycle - 5 && !g.given_up && !(g.covered && g.t_covered < walk_first_time)) begin
          fail($sformatf("%s sequence %0d was held when the walk started but was not walked", tag(),
                         seq_of(later)));
        end
      end
      if (verbose > 0) begin
        note($sformatf("%s walk of %0d frames, sequences %0d to %0d", tag(), walk_frames,
                       seq_of(walk_first_idx), seq_of(walk_last_idx)));
      end
    endfunction

    // ==================================================================
    // MAC transmit side, once per tx_clk edge
    // ==================================================================

    function bit tx_edge(logic valid, logic [255:0] data, logic sop, logic eop, logic [4:0] bytes,
                         logic error, logic [11:0] seq, logic [11:0] first_seq, logic restart);
      bit  taken;
      real now;
      now = $realtime;
      tx_cycle++;
      if (tx_reset) begin
        tx_edges_in_reset++;
        if (tx_started && tx_edges_in_reset >= 2 && valid === 1'b1) begin
          fail($sformatf("%s mac_tx_valid is 1 during transmit reset", tag()));
        end
        held_pending = 0;
        return next_ready();
      end
      if (!tx_started) begin
        return next_ready();
      end

      if ($isunknown(valid) || $isunknown(restart)) begin
        fail($sformatf("%s unknown on mac_tx_valid or mac_tx_restart", tag()));
      end
      if (valid === 1'b1 && ($isunknown({sop, eop, error, bytes, seq, first_seq}) || $isunknown(data))) begin
        fail($sformatf("%s unknown on a transmit word", tag()));
      end

      // A word offered stays until it is taken, mac_tx_restart and
      // mac_tx_seq included
      if (held_pending) begin
        if (valid !== 1'b1 || data !== held_data || sop !== held_sop || eop !== held_eop || error !== held_error ||
            bytes !== held_bytes || first_seq !== held_first) begin
          fail($sformatf("%s transmit word changed or withdrawn before it was taken", tag()));
        end else if (restart !== held_restart || seq !== held_seq) begin
          fail($sformatf("%s mac_tx_restart %0b to %0b and mac_tx_seq 0x%03h to 0x%03h under a word held since %0.1f ns",
                         tag(), held_restart, restart, held_seq, seq, held_since));
        end
      end
      taken = (valid === 1'b1) && ready_q;
      if (valid === 1'b1 && !ready_q) begin
        if (!held_pending) begin
          held_since = now;
        end
        held_pending = 1;
        held_data    = data;
        held_sop     = sop;
        held_eop     = eop;
        held_error   = error;
        held_bytes   = bytes;
        held_seq     = seq;
        held_first   = first_seq;
        held_restart = restart;
      end else begin
        if (!held_pending) begin
          held_since = now;
        end
        held_pending = 0;
      end
      if (ready_q) begin
        tx_ready_total++;
      end
      if (taken && verbose > 1 && now < t_core_release + 1000.0) begin
        note($sformatf("%s taken after the core reset: sop %0b eop %0b error %0b seq 0x%03h restart %0b", tag(), sop,
                       eop, error, seq, restart));
      end
      if (taken) begin
        tx_words_total++;
        t_last_tx_word = now;
        observe_word(data, sop, eop, bytes, error, int'(seq), int'(first_seq), restart, now);
      end
      watch_restart(restart, int'(seq), now);
      return next_ready();
    endfunction

    function bit next_ready();
      if (ready_hold > 0) begin
        ready_hold--;
        ready_q = 0;
      end else if (ready_low_permille > 0) begin
        ready_q = !rng.chance(ready_low_permille);
      end else begin
        ready_q = 1;
      end
      return ready_q;
    endfunction

    // ------------------------------------------------------------------
    // Restart request
    // ------------------------------------------------------------------

    // A rise without a core reset is a repeated request, or a port stopped
    // by the sequence span with every frame dealt with
    function bit span_stop_possible();
      llr_frame f;
      if (next_idx < 2048) begin
        return 0;
      end
      for (int idx = next_idx - 1; idx >= next_idx - 100; idx--) begin
        f = frame(idx);
        if (f != null && !f.given_up && !f.covered && !f.delivered) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void queue_confirm(int count, real at);
      llr_control word;
      word            = new();
      word.kind       = 2;
      word.seq        = count;
      word.injected   = 1;
      word.not_before = at;
      queue.push_back(word);
    endfunction

    function void watch_restart(logic restart, int seq, real now);
      llr_control word;
      real        high;
      real        low;

      // Low while the core side is held, so that its end is a fresh rise
      if (core_reset) begin
        if (now > t_core_assert + 16.0 && now > t_tx_release + 16.0 && restart === 1'b1) begin
          fail($sformatf("%s mac_tx_restart is 1 during core reset", tag()));
        end
        restart_level  = 0;
        fall_pending   = 0;
        restart_reshow = 0;
        return;
      end

      // A transmit reset alone hides a request in progress. It shows again
      // with the same count, unless its confirmation arrived meanwhile.
      if (restart_reshow && restart === 1'b1) begin
        restart_reshow = 0;
        if (seq != restart_count) begin
          fail($sformatf("%s restart request %0d shown again after a transmit reset with mac_tx_seq 0x%03h", tag(),
                         restart_count, seq));
        end
        peer_forget();
        queue_confirm(restart_count, now + real'(confirm_delay_cycles) * MAC_NS);
        t_confirm_next = now + confirm_repeat_ns;
      end else if (restart_reshow && confirm_presented && now > t_confirm + 20.0) begin
        restart_reshow = 0;
        restart_level  = 0;
        t_restart_fall = now;
        fall_pending   = 1;
      end

      if (restart === 1'b1 && !restart_level) begin
        if (fall_pending) begin
          high = t_restart_fall - t_restart_rise;
          low  = now - t_restart_fall;
          if (high < 2032.0 - 4.0 || high > 2032.0 + 4.0 || low < 16.0 - 4.0 || low > 16.0 + 4.0) begin
            fail($sformatf("%s restart request repeated after %0.1f ns high and %0.1f ns low, not 2032 and 16 cycles",
                           tag(), high, low));
          end
          restart_repeats++;
          fall_pending = 0;
        end else if (!restart_expected) begin
          if (!span_stop_possible()) begin
            fail($sformatf("%s mac_tx_restart rose without a core reset or a stop by the sequence span", tag()));
          end
          on_span_restart(now);
        end
        restart_level     = 1;
        t_restart_rise    = now;
        confirm_presented = 0;
        t_confirm         = NEVER;

        // Count of the request, one more than the last, or 1 after a clear
        // by overlapping core and transmit resets. The first request after a
        // clear comes 2,048 cycles into the wait.
        if (seq < 0 || seq > 15) begin
          fail($sformatf("%s mac_tx_seq 0x%03h with a restart request, bits 11 to 4 must be 0", tag(), seq));
        end else if (count_clear == 2 ? (seq != 1) :
                     (restart_count >= 0 && seq != ((restart_count + 1) & 15) && !(count_clear == 1 && seq == 1))) begin
          fail($sformatf("%s restart count %0d follows %0d (clear %0d)", tag(), seq, restart_count, count_clear));
        end
        if (count_clear == 2 && restart_expected && !restart_by_span && now < t_core_release + 2049.0) begin
          fail($sformatf("%s first request after a cleared restart count rose %0.1f ns after the core reset, not 2,048 cycles into the wait",
                         tag(), now - t_core_release));
        end
        restart_count = seq & 15;
        count_clear   = 0;

        // A frame cut by the core reset whose word was held at the MAC still
        // owes its marker, which goes out under the request
        if (mac_epoch != epoch) begin
          mac_epoch    = epoch;
          last_sop_idx = -1;
        end
        peer_forget();

        // Words that were on the link before the reset, then the confirmation
        for (int i = 0; i < stale_before_confirm; i++) begin
          word            = new();
          word.kind       = i % 2;
          word.seq        = (stale_seq_base + i) & SEQ_MASK;
          word.injected   = 1;
          word.not_before = now;
          queue.push_back(word);
        end
        stale_before_confirm = 0;
        if (stale_confirm) begin
          queue_confirm(confirmed_count, now);
          word            = new();
          word.kind       = 0;
          word.seq        = 0;
          word.injected   = 1;
          word.not_before = now;
          queue.push_back(word);
          stale_confirm = 0;
          queue_confirm(restart_count, now + 40.0 * MAC_NS);
        end else begin
          queue_confirm(restart_count, now + real'(confirm_delay_cycles) * MAC_NS);
        end
        t_confirm_next = now + confirm_repeat_ns;
      end else if (restart === 1'b0 && restart_level && !restart_reshow) begin
        restart_level  = 0;
        t_restart_fall = now;
        fall_pending   = 1;
      end

      // Low for good: the handshake ended on a confirmation of this count
      if (fall_pending && now > t_restart_fall + 40.0) begin
        fall_pending = 0;
        if (!confirm_presented || t_confirm > t_restart_fall) begin
          fail($sformatf("%s mac_tx_restart fell without a confirmation of count %0d", tag(), restart_count));
        end
        confirmed_count = restart_count;
        if (confirm_word != null) begin
          confirm_word.acted = 1;
        end
        restart_expected = 0;
        restart_by_span  = 0;
        restart_wait     = 0;
      end

      // The peer repeats its confirmation while the request stays up, and the
      // port repeats the request when no confirmation of its count arrives
      if (restart_level && confirm_repeat && now >= t_confirm_next) begin
        queue_confirm(restart_count, now);
        t_confirm_next = now + confirm_repeat_ns;
      end
      if (restart_level && now > t_restart_rise + 2032.0 + 30.0) begin
        fail($sformatf("%s restart request %0d still up 2032 cycles after it rose", tag(), restart_count));
        t_restart_rise = NEVER;
      end
      if (restart_level && confirm_presented && now > t_confirm + 100.0 && t_confirm < t_restart_rise + 2000.0) begin
        fail($sformatf("%s restart request %0d still up 100 ns after its confirmation", tag(), restart_count));
        confirm_presented = 0;
      end
    endfunction

    // The span stopped the port with every frame dealt with: a new sequence
    // from 0, with the credit carried over
    function void on_span_restart(real now);
      process_deferred(now + 1000.0);
      classify_words(now);
      span_restarts++;
      span_stop_idx     = next_idx;
      restart_by_span   = 1;
      restart_expected  = 1;
      restart_wait      = 1;
      epoch++;
      next_idx          = 0;
      resolved          = 0;
      pending_cover.delete();
      retired_sure      = -1;
      retired_maybe     = -1;
      t_confirm_act     = NEVER;
      t_span_restart    = now;
      walk_open         = 0;
      marker_nak_uses   = 0;
      nak_times.delete();
    endfunction

    // ------------------------------------------------------------------
    // Transmit stream checks
    // ------------------------------------------------------------------

    function void observe_word(logic [255:0] data, logic sop, logic eop, logic [4:0] bytes, logic error,
                               int seq, int first_seq, logic restart, real now);
      llr_frame f;
      int       idx;
      int       first_idx;
      int       stream_epoch;
      stream_epoch = mac_epoch;

      // Under a restart request only a marker or the rest of an open frame
      // may be sent, with the count in place of the sequence, and the peer
      // discards it
      if (restart === 1'b1) begin
        if (restart_level && seq != restart_count) begin
          fail($sformatf("%s word sent under restart request %0d carries 0x%03h", tag(), restart_count, seq));
        end
        if (!open || sop === 1'b1) begin
          fail($sformatf("%s word other than a marker or the rest of an open frame sent under a restart request",
                         tag()));
          return;
        end
        if (error === 1'b1) begin
          markers++;
          if (eop !== 1'b1 || data !== '0 || bytes !== '0 || first_seq != open_first) begin
            fail($sformatf("%s malformed error marker under a restart request", tag()));
          end
          open = 0;
          return;
        end
        f = frame_in(stream_epoch, open_idx);
        check_data(f, open_word, data, eop, bytes);
        open_word++;
        if (eop === 1'b1) begin
          open = 0;
        end
        return;
      end

      // After a core reset only the marker of an open frame may follow
      if (mac_epoch != epoch && error !== 1'b1 && held_since > t_core_assert + 16.0 && now > t_core_assert + 16.0) begin
        fail($sformatf("%s word sent %0.1f ns after a core reset", tag(), now - t_core_assert));
        return;
      end

      if (error === 1'b1) begin
        markers++;
        if (!open) begin
          fail($sformatf("%s error marker for sequence %0d with no frame open", tag(), seq));
          return;
        end
        if (sop !== 1'b0 || eop !== 1'b1 || data !== '0 || bytes !== '0) begin
          fail($sformatf("%s malformed error marker", tag()));
        end
        if (seq != seq_of(open_idx)) begin
          fail($sformatf("%s error marker carries sequence %0d, open frame is %0d", tag(), seq, seq_of(open_idx)));
        end
        if (first_seq != open_first) begin
          fail($sformatf("%s error marker of frame %0d carries mac_tx_first_seq %0d, the frame carried %0d", tag(),
                         seq, first_seq, open_first));
        end
        open = 0;
        if (mac_epoch == epoch) begin
          add_deferred(CHECK_MARKER, open_idx, 0, now, now + 100.0);
          peer_marker(open_idx, now);
        end
        if (span_active) begin
          fail($sformatf("%s error marker inside a measured replay", tag()));
        end
        return;
      end

      if (sop === 1'b1) begin
        if (open) begin
          fail($sformatf("%s sop of sequence %0d while frame %0d is open", tag(), seq, seq_of(open_idx)));
          return;
        end
        idx = idx_of_seq(seq, stream_epoch == epoch ? next_idx : last_sop_idx + 1);
        f   = frame_in(stream_epoch, idx);
        if (f == null) begin
          fail($sformatf("%s sop of sequence %0d, which the core never sent", tag(), seq));
          return;
        end
        check_data(f, 0, data, eop, bytes);
        if (f.given_up && now > f.t_given_up + 200.0 && held_since > f.t_given_up + 200.0) begin
          fail($sformatf("%s frame %0d sent again after a walk gave it up", tag(), seq));
        end
        first_idx = idx - ((seq - first_seq) & SEQ_MASK);
        if (((seq - first_seq) & SEQ_MASK) >= window_depth) begin
          fail($sformatf("%s mac_tx_first_seq %0d is not within the window behind %0d", tag(), first_seq, seq));
        end
        check_order(idx, now);
        if (stream_epoch == epoch) begin
          add_deferred(CHECK_FIRST_SEQ, idx, first_idx, now, now + 100.0);
        end
        f.mac_sops++;
        if (f.mac_sops > 1) begin
          replay_sops++;
        end
        last_sop_idx       = idx;
        tx_reset_since_sop = 0;
        open       = (eop !== 1'b1);
        open_idx   = idx;
        open_word  = 1;
        open_first = first_seq;
        if (stream_epoch == epoch) begin
          peer_sop(f, first_idx, now);
          if (eop === 1'b1) begin
            peer_complete(f, now);
          end
        end
        return;
      end

      if (!open) begin
        fail($sformatf("%s word of sequence %0d outside a frame", tag(), seq));
        return;
      end
      if (seq != seq_of(open_idx) || first_seq != open_first) begin
        fail($sformatf("%s word carries sequence %0d/%0d inside frame %0d/%0d", tag(), seq, first_seq,
                       seq_of(open_idx), open_first));
      end
      f = frame_in(stream_epoch, open_idx);
      check_data(f, open_word, data, eop, bytes);
      open_word++;
      if (eop === 1'b1) begin
        open = 0;
        if (stream_epoch == epoch) begin
          peer_complete(f, now);
        end
      end
    endfunction

    function void check_data(llr_frame f, int word, logic [255:0] data, logic eop, logic [4:0] bytes);
      bit last;
      if (f == null) begin
        fail($sformatf("%s word %0d sent inside a frame that the model does not hold", tag(), word));
        return;
      end
      if (word >= f.len || word >= FRAME_WORDS) begin
        fail($sformatf("%s word %0d of frame %0d of %0d words sent", tag(), word, seq_of(f.idx), f.len));
        return;
      end
      if (word >= f.words_in) begin
        fail($sformatf("%s word %0d of frame %0d sent before the core gave it", tag(), word, seq_of(f.idx)));
      end
      last = (word == f.len - 1);
      if (data !== frame_word(port, f.key_epoch, f.key_idx, word)) begin
        fail($sformatf("%s data of word %0d of frame %0d (length %0d) is wrong", tag(), word, seq_of(f.idx), f.len));
      end
      if ((eop === 1'b1) != last) begin
        fail($sformatf("%s eop %0b on word %0d of frame %0d of %0d words", tag(), eop, word, seq_of(f.idx), f.len));
      end
      if (last && bytes !== f.bytes) begin
        fail($sformatf("%s bytes %0d on the eop of frame %0d, sent %0d", tag(), bytes, seq_of(f.idx), f.bytes));
      end
    endfunction

    // Frames go out in order, back to a named sequence after a NAK, and
    // forward only over frames that were retired, walked or flushed
    function void check_order(int idx, real now);
      int naks;
      if (mac_epoch != epoch) begin
        return;
      end
      if (idx == last_sop_idx + 1) begin
        return;
      end
      // Back to a NAKed frame, or to the oldest frame held after ACKs cut
      // that replay short
      if (idx <= last_sop_idx) begin
        naks = 0;
        foreach (words[i]) begin
          if (words[i].kind == 1 && words[i].epoch == epoch && words[i].idx <= idx && words[i].t_present < now &&
              !words[i].corrupt &&
              !rx_reset_at(words[i].t_present) && retired_between(words[i].idx, idx, now)) begin
            naks++;
          end
        end
        if (naks == 0) begin
          fail($sformatf("%s stream went back to sequence %0d without a NAK of it", tag(), seq_of(idx)));
        end
        return;
      end
      if (!tx_reset_since_sop) begin
        add_deferred(CHECK_SKIP, last_sop_idx + 1, idx - 1, now, now + 100.0);
      end
    endfunction

    // ==================================================================
    // Peer, as the interface specification assumes it
    // ==================================================================

    function void peer_forget();
      expected       = 0;
      last_delivered = -1;
      rx_receiving   = 0;
      ack_pending    = 0;
      nak_armed      = 1;
      nak_idx        = -1;
      measure_hold   = 0;

      // Words that the peer sent before the request are still on the link
      queue = queue.find(word) with (word.stale);
    endfunction

    function void peer_sop(llr_frame f, int first_idx, real now);
      if (first_idx > expected) begin
        expected = first_idx;
        expected_jumps++;
        nak_armed = 1;
      end
      if (f.idx == nak_idx) begin
        nak_armed = 1;
      end
      if (span_armed && f.idx == span_nak_idx && now > span_t_nak) begin
        span_begin();
      end
      if (f.idx == expected) begin
        rx_receiving = !f.lose;
        rx_frame_idx = f.idx;
        f.lose       = 0;
      end else begin
        rx_receiving = 0;
        if (f.idx > expected && reply_ns == 0.0) begin
          peer_nak(now, 0);
        end
      end
    endfunction

    function void peer_complete(llr_frame f, real now);
      bit measured;
      if (span_active && f.idx == span_last_idx) begin
        span_end();
      end
      if (!rx_receiving || f.idx != rx_frame_idx) begin
        if (reply_ns > 0.0 && f.idx >= expected) begin
          peer_reply(1, expected, now);
        end
        return;
      end
      rx_receiving = 0;

      // Corruption for a measured replay only while little is outstanding
      measured = measure_enable && !span_armed && !span_active && !measure_hold && f.mac_sops == 1 &&
                 outstanding_words() + (drv_in_frame ? drv_len - drv_word : 0) <= measure_outstanding_max - 20 &&
                 rng.chance(measure_corrupt_permille);
      if (f.corrupt || measured) begin
        f.corrupt = 0;
        if (measured) begin
          measure_hold = 1;
        end
        if (reply_ns > 0.0) begin
          peer_reply(1, expected, now);
        end else begin
          peer_nak(now, measured);
        end
        return;
      end
      f.delivered   = 1;
      f.t_delivered = now;
      if (!f.given_up) begin
        resolved++;
      end
      delivered_count++;
      t_delivery     = now;
      last_delivered = f.idx;
      expected  = f.idx + 1;
      nak_armed = 1;
      delivery_order.push_back(f.idx);
      if (reply_ns > 0.0) begin
        peer_reply(0, f.idx, now);
      end else if (auto_ack) begin
        if (!ack_pending) begin
          ack_due = now + ack_holdoff_ns;
        end
        ack_pending = 1;
        ack_idx     = f.idx;
      end
    endfunction

    function void peer_marker(int idx, real now);
      if (idx == rx_frame_idx) begin
        rx_receiving = 0;
      end
      if (idx >= expected && reply_ns > 0.0) begin
        peer_reply(1, expected, now);
      end else if (idx >= expected) begin
        peer_nak(now, 0);
      end
    endfunction

    // Reply of the peer with one fixed latency, from the tx_clk edge that
    // took the word to the rx_clk edge that puts the reply on mac_rx_*. The
    // port samples it one rx_clk cycle later.
    function void peer_reply(int kind, int idx, real now);
      llr_control word;
      word            = new();
      word.kind       = kind;
      word.seq        = seq_of(idx);
      word.t_reply    = now + reply_ns;
      word.not_before = word.t_reply - 0.0005;
      queue.push_back(word);
    endfunction

    function void peer_nak(real now, bit measure);
      llr_control word;
      if (!auto_nak) begin
        return;
      end
      if (!measure && !nak_armed && nak_idx == expected && now - t_nak_sent < nak_retry_ns) begin
        return;
      end
      nak_armed  = 0;
      nak_idx    = expected;
      t_nak_sent = now;
      word            = new();
      word.kind       = 1;
      word.seq        = seq_of(expected);
      word.measure    = measure;
      word.not_before = now;
      queue.push_back(word);
    endfunction

    // Directed words from a test
    function void inject(int kind, int idx, real delay_ns, bit corrupt);
      llr_control word;
      word            = new();
      word.kind       = kind;
      word.seq        = seq_of(idx);
      word.corrupt    = corrupt;
      word.injected   = 1;
      word.not_before = $realtime + delay_ns;
      queue.push_back(word);
    endfunction

    // A word that the peer sent before the last request, still on the link
    function void inject_stale(int kind, int seq, real delay_ns);
      llr_control word;
      word            = new();
      word.kind       = kind;
      word.seq        = seq;
      word.injected   = 1;
      word.stale      = 1;
      word.not_before = $realtime + delay_ns;
      queue.push_back(word);
    endfunction

    // ==================================================================
    // MAC receive side, once per rx_clk edge
    // ==================================================================

    // A word driven at one edge is judged at the next, where it is sampled
    function void rx_edge();
      llr_control word;
      real        now;
      now = $realtime;
      if (driven_word != null) begin
        presented(driven_word);
        driven_word = null;
      end
      rx_valid   = 0;
      rx_nak     = 0;
      rx_restart = 0;
      rx_seq     = '0;
      if (!rx_started) begin
        return;
      end
      if (auto_ack && ack_pending && now >= ack_due) begin
        ack_pending     = 0;
        t_ack_sent      = now;
        word            = new();
        word.kind       = 0;
        word.seq        = seq_of(ack_idx);
        word.not_before = now;
        queue.push_back(word);
      end

      // The cumulative ACK is sent again after a quiet time, in case it was lost
      if (auto_ack && !ack_pending && last_delivered >= 0 && now - t_ack_sent > ack_refresh_ns) begin
        t_ack_sent      = now;
        word            = new();
        word.kind       = 0;
        word.seq        = seq_of(last_delivered);
        word.not_before = now;
        queue.push_back(word);
      end

      // A later frame seen and nothing delivered for a while: the NAK is sent
      // again, in case it was lost
      if (auto_nak && mac_epoch == epoch && last_sop_idx >= expected && !(open && open_idx == expected) &&
          now - t_delivery > 300.0 && now - t_last_tx_word > 300.0) begin
        peer_nak(now, 0);
      end

      if (queue.size() == 0 || queue[0].not_before > now) begin
        return;
      end

      // A measured NAK goes out between two frames at the ingress, so that no
      // replayed frame is still arriving
      if (queue[0].measure && ingress_busy()) begin
        return;
      end
      word = queue.pop_front();
      if (word.t_reply >= 0.0 && now > word.t_reply + MAC_NS - 0.001) begin
        fail($sformatf("%s peer reply put on mac_rx_* %0.3f ns late", tag(), now - word.t_reply));
      end
      if (!word.injected && loss_permille > 0 && rng.chance(loss_permille)) begin
        measure_hold = 0;
        return;
      end
      if (!word.injected && word.kind != 2 && cw_corrupt_permille > 0 && rng.chance(cw_corrupt_permille)) begin
        word.corrupt = 1;
      end
      rx_valid   = 1;
      rx_nak     = (word.kind == 1);
      rx_restart = (word.kind == 2);
      rx_seq     = word.corrupt ? 12'(word.seq ^ 12'h800) : 12'(word.seq);
      if (word.kind == 2) begin
        rx_nak = rng.below(2);
      end
      word.t_present = now + MAC_NS;
      driven_word    = word;
    endfunction

    function void presented(llr_control word);
      real t;
      t          = $realtime;
      word.t_present = t;
      word.epoch = epoch;
      word.idx   = idx_of_seq(word.seq, next_idx);
      words.push_back(word);

      // The ingress stays idle until a measured NAK is sampled, so no frame
      // is part way in when its replay span is set
      if (word.measure) begin
        measure_hold = 0;
      end
      if (word.kind == 1 && !word.corrupt) begin
        nak_times.push_back(t);
        if (hold_ready_on_nak > 0) begin
          ready_hold = hold_ready_on_nak;
        end
        if (watch_store_after_nak && drv_in_frame) begin
          store_rate_idx  = drv_idx;
          store_rate_from = t + 20.0;
        end
      end
      if (core_reset || rx_reset) begin
        return;
      end
      if (word.stale) begin
        return;
      end
      if (word.kind == 2) begin
        word.count_ok = restart_wait && restart_level && word.seq == restart_count;
        if (word.count_ok) begin
          confirm_presented = 1;
          t_confirm         = t;
          confirm_word      = word;
        end
        return;
      end
      if (restart_wait && (restart_level || !confirm_presented)) begin
        return;
      end
      if (word.corrupt) begin
        return;
      end
      mark_covered(word);
      if (word.kind == 1) begin
        span_active = 0;

        if (word.measure && measure_enable && !span_armed && outstanding_words() <= measure_outstanding_max) begin
          span_armed     = 1;
          span_nak_idx   = word.idx;
          span_last_idx  = next_idx - 1;
          span_t_nak     = t;
          long_after_nak = 1;
          pause_until    = 0.0;
        end
      end
    endfunction

    // Frames that a word may retire become freeable at once
    function void mark_covered(llr_control word);
      if (!cover_now(word)) begin
        pending_cover.push_back(word);
      end
    endfunction

    function bit cover_now(llr_control word);
      int       last;
      llr_frame f;
      f = frame(word.idx);
      if (f == null || (word.kind == 0 && !f.eop_in)) begin
        return 0;
      end
      last = (word.kind == 0) ? word.idx : word.idx - 1;
      for (int idx = last; idx >= 0 && idx > last - 300; idx--) begin
        f = frame(idx);
        if (f == null) begin
          break;
        end
        if (f.covered) begin
          break;
        end
        f.covered   = 1;
        f.t_covered = word.t_present;
        make_freeable(f);
      end
      return 1;
    endfunction

    // A word may name a frame admitted just after it was sent
    function void recheck_cover(llr_frame f);
      llr_control keep[$];
      foreach (pending_cover[i]) begin
        if ($realtime > pending_cover[i].t_present + 40.0) begin
          continue;
        end
        if (!(pending_cover[i].idx == f.idx && cover_now(pending_cover[i]))) begin
          keep.push_back(pending_cover[i]);
        end
      end
      pending_cover = keep;
    endfunction

    // ==================================================================
    // Fate of each control word, for counter bounds and first_seq
    // ==================================================================

    function void classify_words(real horizon);
      while (classified < words.size() && words[classified].t_present <= horizon) begin
        classify_one(words[classified]);
        classified++;
      end
    endfunction

    function void classify_one(llr_control word);
      real      t;
      llr_frame f;
      int       target;
      t = word.t_present;

      // Lost to a reset, or caught by the restart handshake
      if (rx_reset_at(t) || (t >= t_core_assert && t <= t_core_release) || word.epoch != epoch) begin
        word.fate = FATE_LOST;
        return;
      end
      if (rx_reset_near(t, 12.0, 8.0)) begin
        word.fate = FATE_ANY;
        note_maybe(word);
        return;
      end
      // Only the confirmation that ended a handshake acts. One with the
      // count of a request that was then repeated may have come too late.
      if (word.stale) begin
        word.fate = FATE_DROP;
        return;
      end
      if (word.kind == 2) begin
        if (word.acted) begin
          word.fate     = FATE_ACT;
          t_confirm_act = t;
        end else if (word.count_ok) begin
          word.fate = FATE_ANY;
        end else begin
          word.fate = FATE_DROP;
        end
        return;
      end
      if (t_confirm_act == NEVER || t <= t_confirm_act) begin
        if (t <= t_core_release + 40.0 && t < t_restart_rise) begin
          word.fate = FATE_ANY;
        end else begin
          word.fate = FATE_DROP;
        end
        return;
      end
      if (word.corrupt) begin
        word.fate = FATE_DROP;
        return;
      end

      // Arriving in the middle of a walk, or close to one
      if (walk_covers(t - 1.0, t + 20.0)) begin
        word.fate = FATE_DROP;
        return;
      end
      if (pulse_between(t - 10.0, t + 40.0)) begin
        word.fate = FATE_ANY;
        note_maybe(word);
        return;
      end

      // In the window or not
      f = frame(word.idx);
      if (f == null || word.idx < 0) begin
        if (word.idx >= 0 && admitted_by(t + 30.0) > word.idx) begin
          word.fate = FATE_ANY;
          note_maybe(word);
        end else begin
          word.fate = FATE_DROP;
        end
        return;
      end
      if (f.t_sop_in > t + 30.0 || (word.kind == 0 && f.t_eop_in > t + 30.0)) begin
        word.fate = FATE_DROP;
        return;
      end
      if (f.t_sop_in > t - 5.0 || (word.kind == 0 && f.t_eop_in > t - 5.0)) begin
        word.fate = FATE_ANY;
        note_maybe(word);
        return;
      end
      if (f.given_up && f.t_given_up < t) begin
        word.fate = FATE_DROP;
        return;
      end
      if (word.idx <= retired_sure) begin
        word.fate = FATE_DROP;
        return;
      end
      if (word.idx <= retired_maybe) begin
        word.fate = FATE_ANY;
        note_maybe(word);
        return;
      end
      word.fate = FATE_ACT;
      target    = (word.kind == 0) ? word.idx : word.idx - 1;
      if (target > retired_sure) begin
        retired_sure = target;
      end
      if (target > retired_maybe) begin
        retired_maybe = target;
      end
    endfunction

    function bit walk_covers(real from, real to);
      foreach (walk_last_times[i]) begin
        if (walk_first_times[i] < from && walk_last_times[i] > to) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void note_maybe(llr_control word);
      int target;
      target = (word.kind == 0) ? word.idx : word.idx - 1;
      if (target > retired_maybe) begin
        retired_maybe = target;
      end
    endfunction

    // Bounds of DROPS and REPLAYS: sure drops up to one time, anything
    // that may have counted up to now
    function void counter_bounds(real t_low, output int drops_low, output int drops_high, output int replays_high);
      classify_words($realtime - 100.0);
      drops_low    = 0;
      drops_high   = 0;
      replays_high = 0;
      foreach (words[i]) begin
        case (words[i].fate)
          FATE_DROP: begin
            if (words[i].t_present <= t_low) begin
              drops_low++;
            end
            drops_high++;
          end
          FATE_ANY, FATE_OPEN: begin
            drops_high++;
            if (words[i].kind == 1) begin
              replays_high++;
            end
          end
          FATE_ACT: begin
            if (words[i].kind == 1) begin
              replays_high++;
            end
          end
          default: ;
        endcase
      end
    endfunction

    // Newest frame surely retired or walked before a time
    function int floor_at(real t);
      int  floor;
      floor = -1;
      foreach (words[i]) begin
        if (words[i].fate == FATE_ACT && words[i].t_present + 20.0 <= t && words[i].kind != 2 &&
            words[i].epoch == epoch) begin
          if (words[i].kind == 0 && words[i].idx > floor) begin
            floor = words[i].idx;
          end
          if (words[i].kind == 1 && words[i].idx - 1 > floor) begin
            floor = words[i].idx - 1;
          end
        end
      end
      for (int idx = next_idx - 1; idx > floor; idx--) begin
        llr_frame f;
        f = frame(idx);
        if (f != null && f.given_up && f.t_given_up <= t) begin
          floor = idx;
          break;
        end
      end
      return floor;
    endfunction

    // ==================================================================
    // Deferred checks
    // ==================================================================

    function void add_deferred(int kind, int a, int b, real t_obs, real t_due);
      llr_deferred item;
      item        = new();
      item.kind   = kind;
      item.epoch  = epoch;
      item.a      = a;
      item.b      = b;
      item.t_obs  = t_obs;
      item.t_due  = t_due;
      deferred.push_back(item);
    endfunction

    function void process_deferred(real now);
      llr_deferred item;
      classify_words(now - 100.0);
      while (deferred.size() > 0 && deferred[0].t_due <= now) begin
        item = deferred.pop_front();
        if (item.epoch != epoch) begin
          continue;
        end
        case (item.kind)
          CHECK_FIRST_SEQ: check_first_seq(item);
          CHECK_SKIP:      check_skip(item);
          CHECK_MARKER:    check_marker(item);
          default: ;
        endcase
      end
    endfunction

    // Frames of a snapshot count as given up from the walk's start, which
    // the bench sees only as the walker reaches each of them
    function real walk_allowance();
      return real'(window_depth) + 16.0;
    endfunction

    function void check_first_seq(llr_deferred item);
      llr_frame f;
      llr_frame g;
      int       floor;
      f = frame(item.a);
      if (f == null) begin
        return;
      end
      if (item.b > item.a) begin
        fail($sformatf("%s mac_tx_first_seq of frame %0d is ahead of it", tag(), seq_of(item.a)));
      end
      floor = floor_at(f.t_sop_in);
      if (floor >= item.a) begin
        floor = item.a - 1;
      end
      if (item.b <= floor) begin
        fail($sformatf("%s mac_tx_first_seq %0d of frame %0d names a frame retired or walked before its sop (%0d)",
                       tag(), seq_of(item.b), seq_of(item.a), seq_of(floor)));
      end
      for (int idx = (item.b > 70 ? item.b - 70 : 0); idx < item.b; idx++) begin
        g = frame(idx);
        if (g == null) begin
          continue;
        end
        if (!(g.covered && g.t_covered < item.t_obs) && !(g.given_up && g.t_given_up < item.t_obs + walk_allowance())) begin
          fail($sformatf("%s mac_tx_first_seq %0d of frame %0d skips frame %0d, which was still held", tag(),
                         seq_of(item.b), seq_of(item.a), seq_of(idx)));
          break;
        end
      end
    endfunction

    function void check_skip(llr_deferred item);
      llr_frame g;
      for (int idx = item.a; idx <= item.b; idx++) begin
        g = frame(idx);
        if (g == null) begin
          continue;
        end
        if (!(g.covered && g.t_covered < item.t_obs) && !(g.given_up && g.t_given_up < item.t_obs + walk_allowance())) begin
          fail($sformatf("%s stream skipped frame %0d, which was neither retired nor walked", tag(), seq_of(idx)));
          break;
        end
      end
    endfunction

    // Each marker needs a cause: a NAK, an ACK of the frame, a walk of it,
    // or a core reset
    function bit retired_between(int first, int last, real now);
      llr_frame g;
      for (int idx = first; idx < last; idx++) begin
        g = frame(idx);
        if (g != null && !(g.covered && g.t_covered < now) && !(g.given_up && g.t_given_up < now)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void check_marker(llr_deferred item);
      llr_frame f;
      int       licences;
      f = frame(item.a);
      if (f != null && f.given_up && f.t_given_up < item.t_obs + walk_allowance()) begin
        return;
      end
      if (f != null && f.covered && f.t_covered < item.t_obs) begin
        return;
      end
      licences = 0;
      foreach (nak_times[i]) begin
        if (nak_times[i] < item.t_obs && !rx_reset_at(nak_times[i])) begin
          licences++;
        end
      end
      if (marker_nak_uses >= licences) begin
        fail($sformatf("%s error marker for frame %0d without a NAK, ACK, walk or reset to cause it", tag(),
                       seq_of(item.a)));
      end
      marker_nak_uses++;
    endfunction

    // ==================================================================
    // Measured replays
    // ==================================================================

    function void span_begin();
      span_armed     = 0;
      span_active    = 1;
      span_offered0  = offered_cycles;
      span_accepted0 = accepted_words;
      span_tx_words0 = tx_words_total - 1;
      span_tx_ready0 = tx_ready_total - 1;
    endfunction

    function void span_end();
      longint offered;
      longint accepted;
      longint tx_words;
      longint tx_ready;
      span_active = 0;
      offered  = offered_cycles - span_offered0;
      accepted = accepted_words - span_accepted0;
      tx_words = tx_words_total - span_tx_words0;
      tx_ready = tx_ready_total - span_tx_ready0;
      span_count++;
      sum_offered  += offered;
      sum_accepted += accepted;
      sum_tx_words += tx_words;
      sum_tx_ready += tx_ready;
      if (offered > 0 && real'(accepted) / real'(offered) < span_min_rx) begin
        span_min_rx = real'(accepted) / real'(offered);
      end
      if (tx_ready > 0 && real'(tx_words) / real'(tx_ready) < span_min_tx) begin
        span_min_tx = real'(tx_words) / real'(tx_ready);
      end
      if (verbose > 0) begin
        note($sformatf("%s measured replay from %0d to %0d: %0d/%0d words offered, %0d/%0d MAC words",
                       tag(), seq_of(span_nak_idx), seq_of(span_last_idx), accepted, offered, tx_words, tx_ready));
      end
    endfunction

    function string span_text();
      string text;
      text = "";
      if (span_min_rx <= 1.0) begin
        text = {text, $sformatf(", lowest %0.4f at sw_*", span_min_rx)};
      end
      if (span_min_tx <= 1.0) begin
        text = {text, $sformatf(", lowest %0.4f at mac_tx_*", span_min_tx)};
      end
      return text;
    endfunction

    // ==================================================================
    // End of a run
    // ==================================================================

    function bit quiet();
      if (drv_valid || drv_in_frame || queued_lengths.size() > 0) begin
        return 0;
      end
      if (returned != spent || resolved < next_idx || open || queue.size() > 0 || ack_pending) begin
        return 0;
      end
      return 1;
    endfunction

    function string state_text();
      return $sformatf("%s admitted %0d, resolved %0d, delivered %0d, given up %0d, spent %0d, returned %0d, expected %0d, open %0b, queue %0d",
                       tag(), next_idx, resolved, delivered_count, given_up_count, spent, returned,
                       seq_of(expected), open, queue.size());
    endfunction

    function void final_check();
      llr_frame f;
      process_deferred($realtime + 1000.0);
      if (returned != spent) begin
        fail($sformatf("%s after quiescence %0d words of credit returned of %0d spent", tag(), returned, spent));
      end
      for (int idx = 0; idx < next_idx; idx++) begin
        f = frame(idx);
        if (f != null && !f.delivered && !f.given_up) begin
          fail($sformatf("%s frame %0d was neither delivered nor given up", tag(), seq_of(idx)));
          break;
        end
      end
      if (open) begin
        fail($sformatf("%s frame %0d left open at the MAC", tag(), seq_of(open_idx)));
      end
    endfunction

  endclass

  // ====================================================================
  // Register block
  // ====================================================================

  localparam logic [31:0] ID_VALUE = 32'h4C4C_5231;

  class llr_regs_model;
    bit [15:0] tick;
    bit [7:0]  enable;
    bit [15:0] timeout [PORTS];

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      tick   = 16'h03E7;
      enable = 8'hFF;
      foreach (timeout[p]) begin
        timeout[p] = 16'h0040;
      end
    endfunction

    // Kind: 0 error, 1 known value, 2 counter (port, which)
    function int decode(bit write, logic [11:0] address, output logic [31:0] value, output int port,
                        output int which);
      value = '0;
      port  = -1;
      which = -1;
      if (address[1:0] != 2'b00) begin
        return 0;
      end
      if (address == 12'h000) begin
        value = ID_VALUE;
        return write ? 0 : 1;
      end
      if (address == 12'h004) begin
        value = {16'h0, tick};
        return 1;
      end
      if (address == 12'h008) begin
        value = {24'h0, enable};
        return 1;
      end
      if (address >= 12'h020 && address < 12'h040) begin
        port  = (address - 12'h020) >> 2;
        value = {16'h0, timeout[port]};
        return 1;
      end
      if (address >= 12'h100 && address < 12'h180) begin
        port  = (address - 12'h100) >> 4;
        which = ((address - 12'h100) >> 2) & 3;
        return write ? 0 : 2;
      end
      return 0;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      if (address == 12'h004) begin
        tick = data[15:0];
      end else if (address == 12'h008) begin
        enable = data[7:0];
      end else if (address >= 12'h020 && address < 12'h040 && address[1:0] == 2'b00) begin
        timeout[(address - 12'h020) >> 2] = data[15:0];
      end
    endfunction
  endclass

endpackage
