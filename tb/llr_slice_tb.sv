// ----------------------------------------------------------------------
// llr_slice_tb.sv    Self-checking testbench of the retry slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module llr_slice_tb;

  import llr_ref_pkg::*;

  // ====================================================================
  // Slice ports
  // ====================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         tx_clk           [PORTS];
  logic         tx_rst_n         [PORTS];
  logic         rx_clk           [PORTS];
  logic         rx_rst_n         [PORTS];

  logic         sw_valid         [PORTS];
  logic         sw_ready         [PORTS];
  logic [255:0] sw_data          [PORTS];
  logic         sw_sop           [PORTS];
  logic         sw_eop           [PORTS];
  logic [4:0]   sw_bytes         [PORTS];
  logic         sw_credit_valid  [PORTS];
  logic [9:0]   sw_credit_words  [PORTS];
  logic         sw_nak_valid     [PORTS];
  logic [11:0]  sw_nak_seq       [PORTS];

  logic         mac_tx_valid     [PORTS];
  logic         mac_tx_ready     [PORTS];
  logic [255:0] mac_tx_data      [PORTS];
  logic         mac_tx_sop       [PORTS];
  logic         mac_tx_eop       [PORTS];
  logic [4:0]   mac_tx_bytes     [PORTS];
  logic         mac_tx_error     [PORTS];
  logic [11:0]  mac_tx_seq       [PORTS];
  logic [11:0]  mac_tx_first_seq [PORTS];
  logic         mac_tx_restart   [PORTS];

  logic         mac_rx_valid     [PORTS];
  logic         mac_rx_nak       [PORTS];
  logic         mac_rx_restart   [PORTS];
  logic [11:0]  mac_rx_seq       [PORTS];

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  llr_slice dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .tx_clk_0             (tx_clk[0]),
    .tx_rst_n_0           (tx_rst_n[0]),
    .rx_clk_0             (rx_clk[0]),
    .rx_rst_n_0           (rx_rst_n[0]),
    .tx_clk_1             (tx_clk[1]),
    .tx_rst_n_1           (tx_rst_n[1]),
    .rx_clk_1             (rx_clk[1]),
    .rx_rst_n_1           (rx_rst_n[1]),
    .tx_clk_2             (tx_clk[2]),
    .tx_rst_n_2           (tx_rst_n[2]),
    .rx_clk_2             (rx_clk[2]),
    .rx_rst_n_2           (rx_rst_n[2]),
    .tx_clk_3             (tx_clk[3]),
    .tx_rst_n_3           (tx_rst_n[3]),
    .rx_clk_3             (rx_clk[3]),
    .rx_rst_n_3           (rx_rst_n[3]),
    .tx_clk_4             (tx_clk[4]),
    .tx_rst_n_4           (tx_rst_n[4]),
    .rx_clk_4             (rx_clk[4]),
    .rx_rst_n_4           (rx_rst_n[4]),
    .tx_clk_5             (tx_clk[5]),
    .tx_rst_n_5           (tx_rst_n[5]),
    .rx_clk_5             (rx_clk[5]),
    .rx_rst_n_5           (rx_rst_n[5]),
    .tx_clk_6             (tx_clk[6]),
    .tx_rst_n_6           (tx_rst_n[6]),
    .rx_clk_6             (rx_clk[6]),
    .rx_rst_n_6           (rx_rst_n[6]),
    .tx_clk_7             (tx_clk[7]),
    .tx_rst_n_7           (tx_rst_n[7]),
    .rx_clk_7             (rx_clk[7]),
    .rx_rst_n_7           (rx_rst_n[7]),
    .sw_valid_0           (sw_valid[0]),
    .sw_ready_0           (sw_ready[0]),
    .sw_data_0            (sw_data[0]),
    .sw_sop_0             (sw_sop[0]),
    .sw_eop_0             (sw_eop[0]),
    .sw_bytes_0           (sw_bytes[0]),
    .sw_credit_valid_0    (sw_credit_valid[0]),
    .sw_credit_words_0    (sw_credit_words[0]),
    .sw_nak_valid_0       (sw_nak_valid[0]),
    .sw_nak_seq_0         (sw_nak_seq[0]),
    .mac_tx_valid_0       (mac_tx_valid[0]),
    .mac_tx_ready_0       (mac_tx_ready[0]),
    .mac_tx_data_0        (mac_tx_data[0]),
    .mac_tx_sop_0         (mac_tx_sop[0]),
    .mac_tx_eop_0         (mac_tx_eop[0]),
    .mac_tx_bytes_0       (mac_tx_bytes[0]),
    .mac_tx_error_0       (mac_tx_error[0]),
    .mac_tx_seq_0         (mac_tx_seq[0]),
    .mac_tx_first_seq_0   (mac_tx_first_seq[0]),
    .mac_tx_restart_0     (mac_tx_restart[0]),
    .mac_rx_valid_0       (mac_rx_valid[0]),
    .mac_rx_nak_0         (mac_rx_nak[0]),
    .mac_rx_restart_0     (mac_rx_restart[0]),
    .mac_rx_seq_0         (mac_rx_seq[0]),
    .sw_valid_1           (sw_valid[1]),
    .sw_ready_1           (sw_ready[1]),
    .sw_data_1            (sw_data[1]),
    .sw_sop_1             (sw_sop[1]),
    .sw_eop_1             (sw_eop[1]),
    .sw_bytes_1           (sw_bytes[1]),
    .sw_credit_valid_1    (sw_credit_valid[1]),
    .sw_credit_words_1    (sw_credit_words[1]),
    .sw_nak_valid_1       (sw_nak_valid[1]),
    .sw_nak_seq_1         (sw_nak_seq[1]),
    .mac_tx_valid_1       (mac_tx_valid[1]),
    .mac_tx_ready_1       (mac_tx_ready[1]),
    .mac_tx_data_1        (mac_tx_data[1]),
    .mac_tx_sop_1         (mac_tx_sop[1]),
    .mac_tx_eop_1         (mac_tx_eop[1]),
    .mac_tx_bytes_1       (mac_tx_bytes[1]),
    .mac_tx_error_1       (mac_tx_error[1]),
    .mac_tx_seq_1         (mac_tx_seq[1]),
    .mac_tx_first_seq_1   (mac_tx_first_seq[1]),
    .mac_tx_restart_1     (mac_tx_restart[1]),
    .mac_rx_valid_1       (mac_rx_valid[1]),
    .mac_rx_nak_1         (mac_rx_nak[1]),
    .mac_rx_restart_1     (mac_rx_restart[1]),
    .mac_rx_seq_1         (mac_rx_seq[1]),
    .sw_valid_2           (sw_valid[2]),
    .sw_ready_2           (sw_ready[2]),
    .sw_data_2            (sw_data[2]),
    .sw_sop_2             (sw_sop[2]),
    .sw_eop_2             (sw_eop[2]),
    .sw_bytes_2           (sw_bytes[2]),
    .sw_credit_valid_2    (sw_credit_valid[2]),
    .sw_credit_words_2    (sw_credit_words[2]),
    .sw_nak_valid_2       (sw_nak_valid[2]),
    .sw_nak_seq_2         (sw_nak_seq[2]),
    .mac_tx_valid_2       (mac_tx_valid[2]),
    .mac_tx_ready_2       (mac_tx_ready[2]),
    .mac_tx_data_2        (mac_tx_data[2]),
    .mac_tx_sop_2         (mac_tx_sop[2]),
    .mac_tx_eop_2         (mac_tx_eop[2]),
    .mac_tx_bytes_2       (mac_tx_bytes[2]),
    .mac_tx_error_2       (mac_tx_error[2]),
    .mac_tx_seq_2         (mac_tx_seq[2]),
    .mac_tx_first_seq_2   (mac_tx_first_seq[2]),
    .mac_tx_restart_2     (mac_tx_restart[2]),
    .mac_rx_valid_2       (mac_rx_valid[2]),
    .mac_rx_nak_2         (mac_rx_nak[2]),
    .mac_rx_restart_2     (mac_rx_restart[2]),
    .mac_rx_seq_2         (mac_rx_seq[2]),
    .sw_valid_3           (sw_valid[3]),
    .sw_ready_3           (sw_ready[3]),
    .sw_data_3            (sw_data[3]),
    .sw_sop_3             (sw_sop[3]),
    .sw_eop_3             (sw_eop[3]),
    .sw_bytes_3           (sw_bytes[3]),
    .sw_credit_valid_3    (sw_credit_valid[3]),
    .sw_credit_words_3    (sw_credit_words[3]),
    .sw_nak_valid_3       (sw_nak_valid[3]),
    .sw_nak_seq_3         (sw_nak_seq[3]),
    .mac_tx_valid_3       (mac_tx_valid[3]),
    .mac_tx_ready_3       (mac_tx_ready[3]),
    .mac_tx_data_3        (mac_tx_data[3]),
    .mac_tx_sop_3         (mac_tx_sop[3]),
    .mac_tx_eop_3         (mac_tx_eop[3]),
    .mac_tx_bytes_3       (mac_tx_bytes[3]),
    .mac_tx_error_3       (mac_tx_error[3]),
    .mac_tx_seq_3         (mac_tx_seq[3]),
    .mac_tx_first_seq_3   (mac_tx_first_seq[3]),
    .mac_tx_restart_3     (mac_tx_restart[3]),
    .mac_rx_valid_3       (mac_rx_valid[3]),
    .mac_rx_nak_3         (mac_rx_nak[3]),
    .mac_rx_restart_3     (mac_rx_restart[3]),
    .mac_rx_seq_3         (mac_rx_seq[3]),
    .sw_valid_4           (sw_valid[4]),
    .sw_ready_4           (sw_ready[4]),
    .sw_data_4            (sw_data[4]),
    .sw_sop_4             (sw_sop[4]),
    .sw_eop_4             (sw_eop[4]),
    .sw_bytes_4           (sw_bytes[4]),
    .sw_credit_valid_4    (sw_credit_valid[4]),
    .sw_credit_words_4    (sw_credit_words[4]),
    .sw_nak_valid_4       (sw_nak_valid[4]),
    .sw_nak_seq_4         (sw_nak_seq[4]),
    .mac_tx_valid_4       (mac_tx_valid[4]),
    .mac_tx_ready_4       (mac_tx_ready[4]),
    .mac_tx_data_4        (mac_tx_data[4]),
    .mac_tx_sop_4         (mac_tx_sop[4]),
    .mac_tx_eop_4         (mac_tx_eop[4]),
    .mac_tx_bytes_4       (mac_tx_bytes[4]),
    .mac_tx_error_4       (mac_tx_error[4]),
    .mac_tx_seq_4         (mac_tx_seq[4]),
    .mac_tx_first_seq_4   (mac_tx_first_seq[4]),
    .mac_tx_restart_4     (mac_tx_restart[4]),
    .mac_rx_valid_4       (mac_rx_valid[4]),
    .mac_rx_nak_4         (mac_rx_nak[4]),
    .mac_rx_restart_4     (mac_rx_restart[4]),
    .mac_rx_seq_4         (mac_rx_seq[4]),
    .sw_valid_5           (sw_valid[5]),
    .sw_ready_5           (sw_ready[5]),
    .sw_data_5            (sw_data[5]),
    .sw_sop_5             (sw_sop[5]),
    .sw_eop_5             (sw_eop[5]),
    .sw_bytes_5           (sw_bytes[5]),
    .sw_credit_valid_5    (sw_credit_valid[5]),
    .sw_credit_words_5    (sw_credit_words[5]),
    .sw_nak_valid_5       (sw_nak_valid[5]),
    .sw_nak_seq_5         (sw_nak_seq[5]),
    .mac_tx_valid_5       (mac_tx_valid[5]),
    .mac_tx_ready_5       (mac_tx_ready[5]),
    .mac_tx_data_5        (mac_tx_data[5]),
    .mac_tx_sop_5         (mac_tx_sop[5]),
    .mac_tx_eop_5         (mac_tx_eop[5]),
    .mac_tx_bytes_5       (mac_tx_bytes[5]),
    .mac_tx_error_5       (mac_tx_error[5]),
    .mac_tx_seq_5         (mac_tx_seq[5]),
    .mac_tx_first_seq_5   (mac_tx_first_seq[5]),
    .mac_tx_restart_5     (mac_tx_restart[5]),
    .mac_rx_valid_5       (mac_rx_valid[5]),
    .mac_rx_nak_5         (mac_rx_nak[5]),
    .mac_rx_restart_5     (mac_rx_restart[5]),
    .mac_rx_seq_5         (mac_rx_seq[5]),
    .sw_valid_6           (sw_valid[6]),
    .sw_ready_6           (sw_ready[6]),
    .sw_data_6            (sw_data[6]),
    .sw_sop_6             (sw_sop[6]),
    .sw_eop_6             (sw_eop[6]),
    .sw_bytes_6           (sw_bytes[6]),
    .sw_credit_valid_6    (sw_credit_valid[6]),
    .sw_credit_words_6    (sw_credit_words[6]),
    .sw_nak_valid_6       (sw_nak_valid[6]),
    .sw_nak_seq_6         (sw_nak_seq[6]),
    .mac_tx_valid_6       (mac_tx_valid[6]),
    .mac_tx_ready_6       (mac_tx_ready[6]),
    .mac_tx_data_6        (mac_tx_data[6]),
    .mac_tx_sop_6         (mac_tx_sop[6]),
    .mac_tx_eop_6         (mac_tx_eop[6]),
    .mac_tx_bytes_6       (mac_tx_bytes[6]),
    .mac_tx_error_6       (mac_tx_error[6]),
    .mac_tx_seq_6         (mac_tx_seq[6]),
    .mac_tx_first_seq_6   (mac_tx_first_seq[6]),
    .mac_tx_restart_6     (mac_tx_restart[6]),
    .mac_rx_valid_6       (mac_rx_valid[6]),
    .mac_rx_nak_6         (mac_rx_nak[6]),
    .mac_rx_restart_6     (mac_rx_restart[6]),
    .mac_rx_seq_6         (mac_rx_seq[6]),
    .sw_valid_7           (sw_valid[7]),
    .sw_ready_7           (sw_ready[7]),
    .sw_data_7            (sw_data[7]),
    .sw_sop_7             (sw_sop[7]),
    .sw_eop_7             (sw_eop[7]),
    .sw_bytes_7           (sw_bytes[7]),
    .sw_credit_valid_7    (sw_credit_valid[7]),
    .sw_credit_words_7    (sw_credit_words[7]),
    .sw_nak_valid_7       (sw_nak_valid[7]),
    .sw_nak_seq_7         (sw_nak_seq[7]),
    .mac_tx_valid_7       (mac_tx_valid[7]),
    .mac_tx_ready_7       (mac_tx_ready[7]),
    .mac_tx_data_7        (mac_tx_data[7]),
    .mac_tx_sop_7         (mac_tx_sop[7]),
    .mac_tx_eop_7         (mac_tx_eop[7]),
    .mac_tx_bytes_7       (mac_tx_bytes[7]),
    .mac_tx_error_7       (mac_tx_error[7]),
    .mac_tx_seq_7         (mac_tx_seq[7]),
    .mac_tx_first_seq_7   (mac_tx_first_seq[7]),
    .mac_tx_restart_7     (mac_tx_restart[7]),
    .mac_rx_valid_7       (mac_rx_valid[7]),
    .mac_rx_nak_7         (mac_rx_nak[7]),
    .mac_rx_restart_7     (mac_rx_restart[7]),
    .mac_rx_seq_7         (mac_rx_seq[7]),
    .apb_clk              (apb_clk),
    .apb_rst_n            (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_TICK     = 12'h004;
  localparam logic [11:0] ADDR_ENABLE   = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT  = 12'h020;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam int          FRAMES        = 0;
  localparam int          REPLAYS       = 1;
  localparam int          TIMEOUTS      = 2;
  localparam int          DROPS         = 3;
  localparam real         CORE_NS       = 1.000;
  localparam real         TX_PHASE      = 0.11;
  localparam real         TX_STEP       = 0.149;
  localparam real         RX_PHASE      = 0.37;
  localparam real         RX_STEP       = 0.113;

  llr_port_env     env [PORTS];
  llr_regs_model   regs;
  llr_random       rng;
  string           test_name     = "workload";
  string           run_names[$];
  longint unsigned seed          = 1;
  real             scale         = 1.0;
  real             watchdog_ns   = 100000.0;
  bit              bench_ready   = 0;
  bit              apb_busy      = 0;
  real             t_apb_done    = -1.0;
  bit              apb_in_reset  = 0;
  int              apb_edges_released = -1;
  real             t_apb_release = 0.0;
  real             t_core_event  = 0.0;
  bit              core_edge_watch  = 0;
  int              core_edge_count  = 0;
  real             core_edge_offset = 0.0;
  bit              apb_edge_watch   = 0;
  int              apb_edge_count   = 0;
  real             apb_edge_offset  = 0.0;
  bit              tx_edge_watch  [PORTS];
  int              tx_edge_count  [PORTS];
  real             tx_edge_offset [PORTS];

  // ====================================================================
  // Clocks
  // ====================================================================

  // Clock delays are constants, for the reason given at wait_ns
  initial begin
    core_clk = 1'b0;
    #(0.05);
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(2.3);
    forever #(APB_NS / 2.0) apb_clk = ~apb_clk;
  end

  // ====================================================================
  // Per-port drivers and monitors
  // ====================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    initial begin
      tx_clk[p] = 1'b0;
      #(TX_PHASE + TX_STEP * p);
      forever #(MAC_NS / 2.0) tx_clk[p] = ~tx_clk[p];
    end

    initial begin
      rx_clk[p] = 1'b0;
      #(RX_PHASE + RX_STEP * p);
      forever #(MAC_NS / 2.0) rx_clk[p] = ~rx_clk[p];
    end

    always @(posedge core_clk) begin
      if (bench_ready) begin
        env[p].core_edge(sw_ready[p], sw_credit_valid[p], sw_credit_words[p], sw_nak_valid[p], sw_nak_seq[p]);
        sw_valid[p] <= env[p].drv_valid;
        sw_data[p]  <= env[p].drv_data;
        sw_sop[p]   <= env[p].drv_sop;
        sw_eop[p]   <= env[p].drv_eop;
        sw_bytes[p] <= env[p].drv_bytes;
      end
    end

    always @(posedge tx_clk[p]) begin
      if (bench_ready) begin
        mac_tx_ready[p] <= env[p].tx_edge(mac_tx_valid[p], mac_tx_data[p], mac_tx_sop[p], mac_tx_eop[p],
                                          mac_tx_bytes[p], mac_tx_error[p], mac_tx_seq[p], mac_tx_first_seq[p],
                                          mac_tx_restart[p]);
      end
    end

    // Transmit outputs at every edge of a reset asserted between two edges
    always @(posedge tx_clk[p]) begin
      if (tx_edge_watch[p] && tx_rst_n[p] === 1'b0) begin
        tx_edge_count[p]++;
        if (mac_tx_valid[p] === 1'b1 && mac_tx_ready[p] === 1'b1) begin
          fail($sformatf("port %0d: mac_tx_valid is 1 and the MAC took a word at tx_clk edge %0d of tx_rst_n asserted %0.3f ns before edge 1",
                         p, tx_edge_count[p], tx_edge_offset[p]));
        end else if (mac_tx_valid[p] !== 1'b0 || mac_tx_restart[p] !== 1'b0) begin
          fail($sformatf("port %0d: mac_tx_valid %0b and mac_tx_restart %0b at tx_clk edge %0d of tx_rst_n asserted %0.3f ns before edge 1",
                         p, mac_tx_valid[p], mac_tx_restart[p], tx_edge_count[p], tx_edge_offset[p]));
        end
      end
    end

    always @(posedge rx_clk[p]) begin
      if (bench_ready) begin
        env[p].rx_edge();
        mac_rx_valid[p]   <= env[p].rx_valid;
        mac_rx_nak[p]     <= env[p].rx_nak;
        mac_rx_restart[p] <= env[p].rx_restart;
        mac_rx_seq[p]     <= env[p].rx_seq;
      end
    end

  end

  // apb_pready in every cycle. Edge 1 is the first apb_clk edge with
  // apb_rst_n at 1. The block leaves reset at edge 2, and apb_pready is 1
  // from edge 3 on. It is read 0.1 ns after each edge, in the cycle that
  // the edge begins.
  always @(posedge apb_clk) begin
    bit held;
    if (bench_ready) begin
      held = (apb_rst_n !== 1'b1);
      if (held) begin
        apb_edges_released = 0;
      end else if (apb_edges_released >= 0 && apb_edges_released < 1000) begin
        apb_edges_released++;
      end
      #0.1;
      if (held && apb_rst_n !== 1'b1 && apb_pready !== 1'b0) begin
        fail("apb_pready is not 0 during APB reset");
      end
      if (apb_rst_n === 1'b1 && apb_edges_released >= 1 && apb_pready !== 1'(apb_edges_released >= 3)) begin
        fail($sformatf("apb_pready is %0b after edge %0d from the APB reset's release", apb_pready,
                       apb_edges_released));
      end
    end
  end

  // sw_ready and apb_pready at every edge of a reset asserted between two
  // edges
  always @(posedge core_clk) begin
    if (core_edge_watch && core_rst_n === 1'b0) begin
      core_edge_count++;
      for (int p = 0; p < PORTS; p++) begin
        if (sw_ready[p] === 1'b1 && sw_valid[p] === 1'b1) begin
          fail($sformatf("port %0d: sw_ready is 1 and a word was taken at core_clk edge %0d of core_rst_n asserted %0.3f ns before edge 1",
                         p, core_edge_count, core_edge_offset));
        end else if (sw_ready[p] !== 1'b0) begin
          fail($sformatf("port %0d: sw_ready is %0b at core_clk edge %0d of core_rst_n asserted %0.3f ns before edge 1",
                         p, sw_ready[p], core_edge_count, core_edge_offset));
        end
      end
    end
  end

  always @(posedge apb_clk) begin
    if (apb_edge_watch && apb_rst_n === 1'b0) begin
      apb_edge_count++;
      if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1) begin
        fail($sformatf("apb_pready is 1 and an access completed at apb_clk edge %0d of apb_rst_n asserted %0.3f ns before edge 1",
                       apb_edge_count, apb_edge_offset));
      end else if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %0b at apb_clk edge %0d of apb_rst_n asserted %0.3f ns before edge 1", apb_pready,
                       apb_edge_count, apb_edge_offset));
      end
    end
  end

  // ====================================================================
  // Waiting in constant steps
  // ====================================================================

  // Waits are built from fixed steps. A delay of variable length, or a wait on
  // a variable, makes Verilator evaluate the whole design in its active
  // region, at half the speed.
  // Parallel cases run under join_none and are counted off here. Verilator
  // splits a long initial block between a fork's join and its sync flag when
  // it builds with split functions, so the bench uses no fork-join.
  int branches_left  = 0;
  int resets_left    = 0;
  int tx_resets_left = 0;

  task automatic wait_branches();
    while (branches_left > 0) begin
      #1.0;
    end
  endtask

  task automatic wait_ns(real length);
    int picoseconds;
    picoseconds = (length > 0.0) ? int'(length * 1000.0) : 0;
    repeat (picoseconds / 1000) #1.0;
    repeat ((picoseconds % 1000) / 100) #0.1;
    repeat ((picoseconds % 100) / 10) #0.01;
    repeat (picoseconds % 10) #0.001;
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic pulse_core_reset(real length);
    core_rst_n   = 1'b0;
    t_core_event = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      env[p].on_core_reset_assert();
    end
    wait_ns(length);
    core_rst_n   = 1'b1;
    t_core_event = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      env[p].on_core_reset_release();
      if (!regs.enable[p]) begin
        env[p].enable_zero_since = $realtime;
      end
    end
  endtask

  task automatic pulse_apb_reset(real length);
    apb_rst_n          = 1'b0;
    apb_in_reset       = 1;
    regs.set_defaults();
    #0.01;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready did not fall when apb_rst_n was asserted");
    end

    // A cleared ENABLE bit still on its way may be lost with the transfer
    for (int p = 0; p < PORTS; p++) begin
      if (env[p].enable_zero_since > $realtime) begin
        env[p].enable_zero_since = NEVER;
      end
    end
    wait_ns(length);
    apb_rst_n     = 1'b1;
    apb_in_reset  = 0;
    t_apb_release = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      env[p].enable_zero_since = NEVER;
    end
  endtask

  task automatic pulse_tx_reset(int p, real length);
    tx_rst_n[p] = 1'b0;
    env[p].on_tx_reset_assert();
    wait_ns(length);
    tx_rst_n[p] = 1'b1;
    env[p].on_tx_reset_release();
  endtask

  task automatic pulse_rx_reset(int p, real length);
    rx_rst_n[p] = 1'b0;
    env[p].on_rx_reset_assert();
    wait_ns(length);
    rx_rst_n[p] = 1'b1;
    env[p].on_rx_reset_release();
  endtask

  task automatic pulse_port_resets(bit transmit, bit receive, real length);
    for (int p = 0; p < PORTS; p++) begin
      if (transmit) begin
        tx_rst_n[p] = 1'b0;
        env[p].on_tx_reset_assert();
      end
      if (receive) begin
        rx_rst_n[p] = 1'b0;
        env[p].on_rx_reset_assert();
      end
    end
    wait_ns(length);
    for (int p = 0; p < PORTS; p++) begin
      if (transmit) begin
        tx_rst_n[p] = 1'b1;
        env[p].on_tx_reset_release();
      end
      if (receive) begin
        rx_rst_n[p] = 1'b1;
        env[p].on_rx_reset_release();
      end
    end
  endtask

  task automatic wait_handshakes(real limit);
    real start;
    bit  done;
    start = $realtime;
    done  = 0;
    while (!done) begin
      done = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (env[p].restart_expected) begin
          done = 0;
        end
      end
      if (!done && $realtime - start > limit) begin
        fail($sformatf("restart handshake not complete %0.0f ns after the core reset", limit));
      end
      #(5.0);
    end
  endtask

  // ====================================================================
  // APB master with the register model
  // ====================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int          waits;
    int          access_edge;
    int          expected_waits;
    logic        ready;
    real         t_setup;
    logic [31:0] expected;
    int          kind;
    int          port;
    int          which;
    string       direction;
    // Back to back with the access that completed at this edge
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1;
    if ($realtime != t_apb_done) begin
      @(posedge apb_clk);
      #0.1;
    end

    // Inputs change 0.1 ns after an edge, and the response is read before the
    // next edge. Verilator applies a nonblocking drive made right at an edge
    // before the design samples that edge, so drives at the edge would move
    // each phase one edge early and lose any wait state.
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    t_setup = $realtime;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    access_edge = apb_edges_released;
    waits = 0;
    ready = apb_pready;
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    while (ready !== 1'b1) begin
      waits++;
      if (waits > 20) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
      @(posedge apb_clk);
      #0.1;
      ready  = apb_pready;
      rdata  = apb_prdata;
      slverr = apb_pslverr;
    end
    @(posedge apb_clk);
    #0.1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy   = 0;
    t_apb_done = $realtime;

    // Wait states only until apb_pready rises at edge 3 after a release
    expected_waits = (access_edge < 0 || access_edge >= 3) ? 0 : 3 - access_edge;
    if (waits != expected_waits) begin
      fail($sformatf("APB access to 0x%03h took %0d wait states, its access phase began at edge %0d after the release",
                     address, waits, access_edge));
    end
    if ($isunknown(slverr) || (!write && $isunknown(rdata))) begin
      fail($sformatf("unknown APB response at 0x%03h", address));
    end

    direction = "read";
    if (write) begin
      direction = "write";
    end
    kind = regs.decode(write, address, expected, port, which);
    if (kind == 0) begin
      if (slverr !== 1'b1) begin
        fail($sformatf("APB %s of 0x%03h gave no pslverr", direction, address));
      end
      if (!write && rdata !== '0) begin
        fail($sformatf("APB read of 0x%03h with an error returned 0x%08h", address, rdata));
      end
      return;
    end
    if (slverr !== 1'b0) begin
      fail($sformatf("APB %s of 0x%03h gave pslverr", direction, address));
    end
    if (write) begin
      apply_write(address, wdata);
    end else if (kind == 1) begin
      if (rdata !== expected) begin
        fail($sformatf("APB read of 0x%03h returned 0x%08h, expected 0x%08h", address, rdata, expected));
      end
    end else begin
      check_counter(port, which, rdata, t_setup);
    end
  endtask

  // A cleared ENABLE bit holds in the core domain 200 ns after the write
  task automatic apply_write(logic [11:0] address, logic [31:0] data);
    logic [7:0] earlier;
    earlier = regs.enable;
    regs.write(address, data);
    if (address == ADDR_ENABLE) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!regs.enable[p] && earlier[p]) begin
          env[p].enable_zero_since = $realtime + 200.0;
        end else if (regs.enable[p]) begin
          env[p].enable_zero_since = NEVER;
        end
      end
    end
  endtask

  function automatic bit counters_checkable(real t_setup);
    if (env[0].core_reset || t_setup - t_core_event < 400.0) begin
      return 0;
    end
    if (apb_in_reset || t_setup - t_apb_release < 400.0) begin
      return 0;
    end
    return 1;
  endfunction

  task automatic check_counter(int port, int which, logic [31:0] value, real t_setup);
    int    low;
    int    high;
    int    drops_low;
    int    drops_high;
    int    replays_high;
    int    count;
    string name;
    if (value[31:16] !== 16'h0) begin
      fail($sformatf("unused bits of a counter of port %0d read 0x%04h", port, value[31:16]));
    end
    if (!counters_checkable(t_setup)) begin
      return;
    end
    count = int'(value[15:0]);
    env[port].counter_bounds(t_setup - 210.0, drops_low, drops_high, replays_high);
    case (which)
      FRAMES: begin
        name = "FRAMES";
        low  = env[port].admitted_by(t_setup - 205.0);
        high = env[port].admitted_by(t_setup);
      end
      REPLAYS: begin
        name = "REPLAYS";
        low  = 0;
        high = replays_high;
      end
      TIMEOUTS: begin
        name = "TIMEOUTS";
        low  = env[port].walks_started_by(t_setup - 205.0);
        high = env[port].walks_started_by(t_setup + 3.0);
      end
      default: begin
        name = "DROPS";
        low  = drops_low;
        high = drops_high;
      end
    endcase
    if (high >= 65536) begin
      if (((count - low) & 16'hFFFF) > high - low) begin
        fail($sformatf("%s_%0d read %0d, expected %0d to %0d modulo 65536", name, port, count, low, high));
      end
    end else if (count < low || count > high) begin
      fail($sformatf("%s_%0d read %0d, expected %0d to %0d", name, port, count, low, high));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    apb_access(1'b1, address, data, rdata, slverr);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_access(1'b0, address, 32'h0, data, slverr);
  endtask

  task automatic read_counter(int p, int which, output int value);
    logic [31:0] data;
    reg_read(ADDR_COUNTERS + 12'(16 * p + 4 * which), data);
    value = int'(data[15:0]);
  endtask

  task automatic read_all_counters();
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      for (int which = 0; which < 4; which++) begin
        reg_read(ADDR_COUNTERS + 12'(16 * p + 4 * which), data);
      end
    end
  endtask

  task automatic read_config();
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    reg_read(ADDR_TICK, data);
    reg_read(ADDR_ENABLE, data);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(ADDR_TIMEOUT + 12'(4 * p), data);
    end
  endtask

  task automatic set_timeouts(int tick, int timeout_value);
    reg_write(ADDR_TICK, 32'(tick));
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'(timeout_value));
    end
  endtask

  // ====================================================================
  // Waiting
  // ====================================================================

  function automatic bit all_quiet();
    for (int p = 0; p < PORTS; p++) begin
      if (!env[p].quiet()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_quiet(int p, real limit);
    real start;
    start = $realtime;
    while (!env[p].quiet()) begin
      if ($realtime - start > limit) begin
        note(env[p].state_text());
        fail($sformatf("port %0d did not settle within %0.0f ns", p, limit));
        break;
      end
      #(10.0);
    end
  endtask

  task automatic wait_delivered(int p, int idx, real limit);
    real      start;
    llr_frame f;
    start = $realtime;
    forever begin
      f = env[p].frame(idx);
      if (f != null && f.delivered) begin
        break;
      end
      if ($realtime - start > limit) begin
        note(env[p].state_text());
        fail($sformatf("port %0d: frame %0d not delivered within %0.0f ns", p, seq_of(idx), limit));
        break;
      end
      #(5.0);
    end
  endtask

  task automatic wait_sops(int p, int idx, int count, real limit);
    real      start;
    llr_frame f;
    start = $realtime;
    forever begin
      f = env[p].frame(idx);
      if (f != null && f.mac_sops >= count) begin
        break;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("port %0d: frame %0d not sent %0d times within %0.0f ns", p, seq_of(idx), count, limit));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_walks(int p, int count, real limit);
    real start;
    start = $realtime;
    while (env[p].walk_sizes.size() < count) begin
      if ($realtime - start > limit) begin
        fail($sformatf("port %0d: walk %0d not seen within %0.0f ns", p, count, limit));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic drain(real limit);
    real start;
    for (int p = 0; p < PORTS; p++) begin
      env[p].traffic_on             = 0;
      env[p].loss_permille          = 0;
      env[p].cw_corrupt_permille    = 0;
      env[p].frame_corrupt_permille = 0;
      env[p].frame_loss_permille    = 0;
      env[p].corrupt_every          = 0;
      env[p].corrupt_wrap           = 0;
      env[p].measure_enable         = 0;
      env[p].ready_low_permille     = 0;
      env[p].auto_ack               = 1;
      env[p].auto_nak               = 1;
      env[p].walk_credit_exact      = 0;
    end
    start = $realtime;
    while (!all_quiet()) begin
      if ($realtime - start > limit) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!env[p].quiet()) begin
            note(env[p].state_text());
          end
        end
        fail($sformatf("traffic did not drain within %0.0f ns", limit));
        break;
      end
      #(25.0);
    end
  endtask

  // Drain, let the counter snapshot settle, read every counter
  task automatic settle_and_count();
    drain(10000.0);
    #(450.0);
    read_all_counters();
  endtask

  function automatic real cycles_between(real from, real to);
    return (to - from) / CORE_NS;
  endfunction

  function automatic real next_rx_edge(int p, real t);
    real first;
    real count;
    first = RX_PHASE + RX_STEP * real'(p) + MAC_NS / 2.0;
    if (t <= first) begin
      return first;
    end
    count = $ceil((t - first) / MAC_NS - 1.0e-6);
    return first + count * MAC_NS;
  endfunction

  task automatic start_traffic(int p, int low, int high);
    env[p].len_min    = low;
    env[p].len_max    = high;
    env[p].traffic_on = 1;
  endtask

  // ====================================================================
  // Workload: all ports, NAKs and measured replays
  // ====================================================================

  task automatic run_workload();
    longint offered;
    longint accepted;
    longint tx_words;
    longint tx_ready;
    int     spans;
    real    rx_rate;
    real    tx_rate;
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 1, FRAME_WORDS);
      env[p].short_permille           = (p >= 6) ? 150 : 30;
      env[p].gap_mode                 = (p == 4 || p == 5) ? 1 : ((p == 2 || p == 3 || p >= 6) ? 2 : 0);
      env[p].idle_permille            = (p == 2 || p == 3) ? 300 : 150;
      env[p].stray_permille           = (p >= 6) ? 10 : 0;
      env[p].ready_low_permille       = (p % 3 == 2) ? 80 : 0;
      env[p].ack_holdoff_ns           = 15.0 + 6.0 * p;
      env[p].measure_enable           = 1;
      env[p].measure_corrupt_permille = 1000;
      env[p].pause_every              = 3;
      env[p].pause_ns                 = 500.0;
    end
    wait_ns(7000.0 * scale);
    settle_and_count();

    offered  = 0;
    accepted = 0;
    tx_words = 0;
    tx_ready = 0;
    spans    = 0;
    for (int p = 0; p < PORTS; p++) begin
      offered  += env[p].sum_offered;
      accepted += env[p].sum_accepted;
      tx_words += env[p].sum_tx_words;
      tx_ready += env[p].sum_tx_ready;
      spans    += env[p].span_count;
      note($sformatf("port %0d: %0d frames, %0d replays measured%s", p, env[p].next_idx, env[p].span_count,
                     env[p].span_text()));
    end
    if (spans == 0 || offered == 0 || tx_ready == 0) begin
      fail("the workload measured no replay");
      return;
    end
    rx_rate = real'(accepted) / real'(offered);
    tx_rate = real'(tx_words) / real'(tx_ready);
    $display("FIGURE replay_words_per_cycle %0.4f", rx_rate);
    $display("FIGURE replay_tx_words_per_cycle %0.4f", tx_rate);
    if (accepted < offered) begin
      fail($sformatf("replays took %0d of %0d words offered on sw_*", accepted, offered));
    end
    if (tx_words < tx_ready) begin
      fail($sformatf("replays sent %0d words in %0d MAC cycles with mac_tx_ready high", tx_words, tx_ready));
    end

    // Store frames back to back on every port
    branches_left = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          case_store_frames_back_to_back(q);
          branches_left--;
        end
      join_none
    end
    wait_branches();
  endtask

  // Store frames of four words offered back to back during a replay
  task automatic case_store_frames_back_to_back(int p);
    int       a;
    int       naks;
    int       cycles;
    real      start;
    llr_frame f;
    llr_frame g;
    wait_quiet(p, 3000.0);
    env[p].auto_ack = 0;
    env[p].auto_nak = 0;
    env[p].gap_mode = 0;
    a = env[p].next_idx;
    env[p].queued_lengths.push_back(20);
    env[p].queued_lengths.push_back(20);
    wait_delivered(p, a + 1, 2000.0);

    // mac_tx_ready is held low for 100 MAC cycles from the NAK. The replay
    // of 40 words then cannot drain into the 16-word FIFO, so it is still
    // active when the last frame below is in and every one is a store frame.
    env[p].hold_ready_on_nak = 100;
    naks = env[p].nak_times.size();
    env[p].inject(1, a, 0.0, 0);
    while (env[p].nak_times.size() == naks) begin
      @(posedge core_clk);
    end
    #(40.0);
    for (int i = 0; i < 6; i++) begin
      env[p].queued_lengths.push_back(4);
    end
    start = $realtime;
    forever begin
      f = env[p].frame(a + 7);
      if ((f != null && f.eop_in) || $realtime - start > 200.0) begin
        break;
      end
      @(posedge core_clk);
    end

    // Each sop must be taken in the cycle after the previous eop
    for (int i = 3; i < 8; i++) begin
      f = env[p].frame(a + i);
      g = env[p].frame(a + i - 1);
      if (f == null || g == null || !g.eop_in) begin
        fail($sformatf("port %0d: store frame %0d not taken within 200 ns during a replay", p, seq_of(a + i)));
        break;
      end
      cycles = int'((f.t_sop_in - g.t_eop_in) / CORE_NS);
      if (cycles != 1) begin
        fail($sformatf("port %0d: sop of store frame %0d taken %0d cycles after the eop of frame %0d, not in the next cycle",
                       p, seq_of(a + i), cycles, seq_of(a + i - 1)));
        break;
      end
    end
    env[p].hold_ready_on_nak = 0;
    env[p].auto_ack          = 1;
    env[p].auto_nak          = 1;
    wait_quiet(p, 3000.0);
  endtask

  // ====================================================================
  // ACK and NAK cases, one per port
  // ====================================================================

  // ACK of the frame being replayed at each word position
  task automatic case_ack_during_replay(int p);
    int       a;
    int       earlier;
    int       later;
    int       count;
    llr_frame b;
    env[p].auto_ack = 0;
    env[p].auto_nak = 0;
    read_counter(p, REPLAYS, earlier);
    count = 0;
    for (int k = 1; k <= 12; k++) begin
      for (int form = 0; form < 2; form++) begin
        a = env[p].next_idx;
        env[p].queued_lengths.push_back(form == 0 ? 2 : 7);
        env[p].queued_lengths.push_back(3);
        wait_delivered(p, a + 1, 2000.0);
        env[p].inject(1, a, 0.0, 0);
        env[p].inject(0, a, real'(k) * MAC_NS, 0);
        #(100.0);
        env[p].inject(0, a + 1, 0.0, 0);
        wait_quiet(p, 2000.0);
        b = env[p].frame(a + 1);
        if (b.mac_sops != 2) begin
          fail($sformatf("port %0d: frame %0d sent %0d times, an ACK that cut the replay must move on to it", p,
                         seq_of(a + 1), b.mac_sops));
        end
        count++;
      end
    end
    #(300.0);
    read_counter(p, REPLAYS, later);
    if (later - earlier != count) begin
      fail($sformatf("port %0d: REPLAYS rose by %0d for %0d NAKs that each start a replay", p, later - earlier, count));
    end
    env[p].auto_ack = 1;
    env[p].auto_nak = 1;
  endtask

  // NAK of the frame being replayed: no restart while it is being read
  task automatic case_nak_of_replayed_frame(int p);
    int s;
    int q;
    int u;
    int earlier;
    int later;

    read_counter(p, REPLAYS, earlier);
    s = env[p].next_idx;
    env[p].corrupt_next = 1;
    env[p].queued_lengths.push_back(FRAME_WORDS);
    env[p].queued_lengths.push_back(20);
    wait_sops(p, s, 2, 3000.0);
    env[p].inject(1, s, 10.0, 0);
    env[p].inject(1, s, 40.0, 0);
    env[p].inject(1, s, 70.0, 0);
    wait_delivered(p, s + 1, 3000.0);
    wait_quiet(p, 3000.0);
    #(300.0);
    read_counter(p, REPLAYS, later);
    if (later - earlier != 1 || env[p].frame(s).mac_sops != 2) begin
      fail($sformatf("port %0d: repeated NAK of frame %0d during its replay restarted it (%0d replays, %0d copies)",
                     p, seq_of(s), later - earlier, env[p].frame(s).mac_sops));
    end

    earlier = later;
    q = env[p].next_idx + 1;
    env[p].corrupt_next = 1;
    env[p].queued_lengths.push_back(100);
    env[p].queued_lengths.push_back(FRAME_WORDS);
    env[p].queued_lengths.push_back(10);
    wait_sops(p, q, 2, 3000.0);
    env[p].inject(1, q, 5.0, 0);
    wait_delivered(p, q + 1, 3000.0);
    wait_quiet(p, 3000.0);
    #(300.0);
    read_counter(p, REPLAYS, later);
    if (later - earlier != 1 || env[p].frame(q).mac_sops != 2) begin
      fail($sformatf("port %0d: NAK of frame %0d while the replay read it restarted the replay", p, seq_of(q)));
    end

    // Reader past the eop of the named frame: the replay starts again
    earlier = later;
    u = env[p].next_idx;
    env[p].auto_ack     = 0;
    env[p].corrupt_next = 1;
    env[p].queued_lengths.push_back(4);
    env[p].queued_lengths.push_back(4);
    env[p].queued_lengths.push_back(FRAME_WORDS);
    wait_sops(p, u + 2, 2, 3000.0);
    env[p].inject(1, u + 1, 0.0, 0);
    wait_delivered(p, u + 2, 3000.0);
    env[p].auto_ack = 1;
    env[p].inject(0, u + 2, 0.0, 0);
    wait_quiet(p, 3000.0);
    #(300.0);
    read_counter(p, REPLAYS, later);
    if (later - earlier != 2 || env[p].frame(u + 1).mac_sops != 3 || env[p].frame(u + 2).mac_sops != 3) begin
      fail($sformatf("port %0d: NAK of a frame already read did not restart the replay (%0d replays)", p,
                     later - earlier));
    end
  endtask

  // Back-to-back frames across the end of each replay
  task automatic case_back_to_back(int p);
    start_traffic(p, 1, 8);
    env[p].gap_mode      = 2;
    env[p].idle_permille = 100;
    env[p].corrupt_every = 7;
    wait_ns(3000.0 * scale);
    env[p].traffic_on    = 0;
    env[p].corrupt_every = 0;
  endtask

  // Store frames during a replay with the transmit FIFO full
  task automatic case_store_sops_fifo_full(int p);
    int       a;
    int       naks;
    real      t_queue;
    llr_frame f;
    wait_quiet(p, 3000.0);
    env[p].auto_ack = 0;
    env[p].auto_nak = 0;
    env[p].gap_mode = 0;
    a = env[p].next_idx;
    for (int i = 0; i < 4; i++) begin
      env[p].queued_lengths.push_back(6);
    end
    wait_delivered(p, a + 3, 2000.0);

    // mac_tx_ready is held low for 100 MAC cycles from the NAK, so the
    // replay fills the FIFO well before the short frames are offered.
    env[p].hold_ready_on_nak = 100;
    naks = env[p].nak_times.size();
    env[p].inject(1, a, 0.0, 0);
    while (env[p].nak_times.size() == naks) begin
      @(posedge core_clk);
    end
    #(40.0);
    t_queue = $realtime;
    for (int i = 0; i < 12; i++) begin
      env[p].queued_lengths.push_back(1);
    end
    #(30.0);
    for (int i = 4; i < 16; i++) begin
      f = env[p].frame(a + i);
      if (f == null || f.t_sop_in > t_queue + 20.0) begin
        fail($sformatf("port %0d: store frame %0d not taken at one sop per cycle while the FIFO was full", p,
                       seq_of(a + i)));
        break;
      end
    end
    env[p].hold_ready_on_nak = 0;
    env[p].auto_ack          = 1;
    env[p].auto_nak          = 1;
    wait_quiet(p, 3000.0);
  endtask

  // One ingress word every other cycle during measured replays
  task automatic case_gapped_ingress(int p);
    real start;
    start_traffic(p, 64, 150);
    env[p].gap_mode                 = 1;
    env[p].measure_enable           = 1;
    env[p].measure_corrupt_permille = 600;
    env[p].pause_every              = 1;
    env[p].pause_ns                 = 150.0;
    start = $realtime;
    while (env[p].span_count < 3 && $realtime - start < 5000.0) begin
      #(50.0);
    end
    env[p].traffic_on = 0;
    wait_quiet(p, 5000.0);
    env[p].measure_enable = 0;
    note($sformatf("port %0d: gapped ingress, %0d replays measured%s", p, env[p].span_count, env[p].span_text()));
    if (env[p].span_count < 3) begin
      fail($sformatf("port %0d: only %0d replays measured with gapped ingress", p, env[p].span_count));
    end else if (env[p].span_min_rx < 1.0 || env[p].span_min_tx < 1.0) begin
      fail($sformatf("port %0d: a replay with gapped ingress ran below one word per cycle", p));
    end
  endtask

  // Replays of frames that straddle the end of the store
  task automatic case_store_wrap(int p);
    start_traffic(p, 100, FRAME_WORDS);
    env[p].corrupt_wrap = 1;
    env[p].pause_every  = 3;
    env[p].pause_ns     = 300.0;
    wait_ns(3000.0 * scale);
    env[p].traffic_on   = 0;
    env[p].corrupt_wrap = 0;
  endtask

  // Every NAK meets mac_tx_ready low for 20 cycles
  task automatic case_nak_with_ready_low(int p);
    start_traffic(p, 20, 200);
    env[p].corrupt_every     = 4;
    env[p].hold_ready_on_nak = 20;
    wait_ns(3000.0 * scale);
    env[p].traffic_on        = 0;
    env[p].corrupt_every     = 0;
  endtask

  // NAK while a live frame is still arriving
  task automatic case_nak_during_live_frame(int p);
    int a;
    env[p].watch_store_after_nak = 1;
    for (int i = 0; i < 4; i++) begin
      a = env[p].next_idx;
      env[p].corrupt_next = 1;
      env[p].queued_lengths.push_back(4 + i);
      env[p].queued_lengths.push_back(FRAME_WORDS - 40 * i);
      wait_delivered(p, a + 1, 4000.0);
      wait_quiet(p, 3000.0);
      if (env[p].frame(a + 1).mac_sops < 2) begin
        fail($sformatf("port %0d: frame %0d was not cut and replayed after the NAK", p, seq_of(a + 1)));
      end
    end
    env[p].watch_store_after_nak = 0;
  endtask

  // Everything at once, with loss and corruption
  task automatic case_random(int p);
    start_traffic(p, 1, FRAME_WORDS);
    env[p].short_permille         = 200;
    env[p].gap_mode               = 2;
    env[p].idle_permille          = 100;
    env[p].stray_permille         = 20;
    env[p].ready_low_permille     = 100;
    env[p].loss_permille          = 30;
    env[p].cw_corrupt_permille    = 30;
    env[p].frame_corrupt_permille = 40;
    env[p].frame_loss_permille    = 20;
    env[p].ack_holdoff_ns         = 50.0;
    wait_ns(3000.0 * scale);
    env[p].traffic_on = 0;
  endtask

  task automatic run_acknak();
    branches_left = 8;
    fork
      begin
        case_ack_during_replay(0);
        branches_left--;
      end
      begin
        case_nak_of_replayed_frame(1);
        branches_left--;
      end
      begin
        case_back_to_back(2);
        case_store_sops_fifo_full(2);
        branches_left--;
      end
      begin
        case_gapped_ingress(3);
        branches_left--;
      end
      begin
        case_store_wrap(4);
        branches_left--;
      end
      begin
        case_nak_with_ready_low(5);
        branches_left--;
      end
      begin
        case_nak_during_live_frame(6);
        branches_left--;
      end
      begin
        case_random(7);
        branches_left--;
      end
    join_none
    wait_branches();
    settle_and_count();
  endtask

  // ====================================================================
  // Timeout walks
  // ====================================================================

  // Walk with a long frame still arriving and control words during it,
  // then recovery through mac_tx_first_seq
  task automatic case_walk_arriving_frame(int p, int timeout_cycles);
    int       base;
    int       count;
    real      delay;
    int       drops;
    llr_frame f;
    env[p].auto_ack          = 0;
    env[p].walk_credit_exact = 1;
    env[p].gap_mode          = 3;
    env[p].slow_period       = 3;
    base  = env[p].next_idx;
    count = (window_depth - 2 < 50) ? window_depth - 2 : 50;
    for (int i = 0; i < count; i++) begin
      env[p].queued_lengths.push_back(1);
    end
    env[p].queued_lengths.push_back(FRAME_WORDS);
    while (env[p].walks == 0) begin
      @(posedge core_clk);
    end
    env[p].inject(0, base + count - 1, 0.0, 0);
    env[p].inject(1, base, 0.0, 0);
    env[p].inject(0, base + 10, 0.0, 1);
    env[p].inject(0, base + count, 0.0, 0);
    delay = cycles_between(env[p].frame(base).t_sop_in, env[p].walk_first_times[0]);
    if (delay < real'(timeout_cycles - 2) || delay > real'(timeout_cycles + 12)) begin
      fail($sformatf("port %0d: walk began %0.0f cycles after the first frame, TIMEOUT is %0d ticks of one cycle", p,
                     delay, timeout_cycles));
    end
    wait_walks(p, 1, 2000.0);
    if (env[p].walk_sizes[0] != count + 1) begin
      fail($sformatf("port %0d: walk gave up %0d frames, %0d were held", p, env[p].walk_sizes[0], count + 1));
    end
    while (env[p].drv_in_frame || env[p].queued_lengths.size() > 0) begin
      @(posedge core_clk);
    end
    f = env[p].frame(base + count);
    if (f.credit_at_walk < 20 || f.credit_at_walk > 150) begin
      fail($sformatf("port %0d: the long frame had %0d words when walked, the case needs it part way", p,
                     f.credit_at_walk));
    end
    env[p].walk_credit_exact = 0;
    env[p].gap_mode          = 0;
    env[p].auto_ack          = 1;
    for (int i = 0; i < 5; i++) begin
      env[p].queued_lengths.push_back(10);
    end
    wait_delivered(p, base + count + 5, 3000.0);
    env[p].lose_next = 1;
    for (int i = 0; i < 3; i++) begin
      env[p].queued_lengths.push_back(10);
    end
    wait_delivered(p, base + count + 8, 3000.0);
    wait_quiet(p, 3000.0);
    if (env[p].walks != 1) begin
      fail($sformatf("port %0d: %0d walks, expected one", p, env[p].walks));
    end
    #(200.0);
    env[p].classify_words($realtime - 100.0);
    drops = 0;
    foreach (env[p].words[i]) begin
      if (env[p].words[i].injected && env[p].words[i].fate == FATE_DROP) begin
        drops++;
      end
    end
    if (drops != 4) begin
      fail($sformatf("port %0d: %0d of the 4 control words sent during the walk were judged dropped", p, drops));
    end
  endtask

  // A full window: admission stops, then 64 pulses within the limit
  task automatic case_walk_full_window(int p, int timeout_cycles);
    int  base;
    real delay;
    real finish;
    env[p].auto_ack          = 0;
    env[p].walk_credit_exact = 1;
    base = env[p].next_idx;
    for (int i = 0; i < window_depth + 6; i++) begin
      env[p].queued_lengths.push_back(1);
    end
    wait_walks(p, 1, 3000.0);
    delay  = cycles_between(env[p].frame(base).t_sop_in, env[p].walk_first_times[0]);
    finish = cycles_between(env[p].frame(base).t_sop_in, env[p].walk_last_times[0]);
    if (delay < real'(timeout_cycles - 2) || delay > real'(timeout_cycles + 12)) begin
      fail($sformatf("port %0d: walk began %0.0f cycles after the first frame, TIMEOUT is %0d", p, delay,
                     timeout_cycles));
    end
    if (env[p].walk_sizes[0] != window_depth) begin
      fail($sformatf("port %0d: walk of a full window gave up %0d frames", p, env[p].walk_sizes[0]));
    end
    if (finish > real'(timeout_cycles + 4 + window_depth + 8)) begin
      fail($sformatf("port %0d: full window walked %0.0f cycles after the timeout, limit %0d", p,
                     finish - real'(timeout_cycles), window_depth + 8));
    end
    env[p].walk_credit_exact = 0;
    env[p].auto_ack          = 1;
    wait_delivered(p, base + window_depth + 5, 3000.0);
    wait_quiet(p, 3000.0);
  endtask

  // TIMEOUT 0 never walks
  task automatic case_timeout_disabled(int p);
    int base;
    env[p].auto_ack = 0;
    base = env[p].next_idx;
    for (int i = 0; i < 10; i++) begin
      env[p].queued_lengths.push_back(20);
    end
    wait_delivered(p, base + 9, 3000.0);
    #(3000.0);
    if (env[p].pulse_times.size() != 0) begin
      fail($sformatf("port %0d: a walk ran with TIMEOUT at 0", p));
    end
    env[p].auto_ack = 1;
    env[p].inject(0, base + 9, 0.0, 0);
    wait_quiet(p, 3000.0);
  endtask

  // ACKs in the window keep the counter clear, then it runs out
  task automatic case_timeout_cleared(int p, int timeout_cycles);
    real t_ack;
    real delay;
    start_traffic(p, 20, 60);
    env[p].ack_holdoff_ns = 60.0;
    wait_ns(2500.0 * scale);
    if (env[p].pulse_times.size() != 0) begin
      fail($sformatf("port %0d: walk although ACKs arrived within every timeout", p));
    end
    env[p].auto_ack = 0;
    #(20.0);
    t_ack = 0.0;
    foreach (env[p].words[i]) begin
      if (env[p].words[i].kind == 0) begin
        t_ack = env[p].words[i].t_present;
      end
    end
    wait_walks(p, 1, 3000.0);
    delay = cycles_between(t_ack, env[p].walk_first_times[0]);
    if (delay < real'(timeout_cycles) || delay > real'(timeout_cycles + 30)) begin
      fail($sformatf("port %0d: walk began %0.0f cycles after the last ACK, TIMEOUT is %0d", p, delay,
                     timeout_cycles));
    end
    env[p].auto_ack = 1;
    #(300.0);
    env[p].traffic_on = 0;
  endtask

  // A walk ends the replay in progress
  task automatic case_walk_during_replay(int p);
    int a;
    env[p].auto_ack     = 0;
    env[p].corrupt_next = 1;
    a = env[p].next_idx;
    env[p].queued_lengths.push_back(50);
    for (int i = 0; i < 3; i++) begin
      env[p].queued_lengths.push_back(FRAME_WORDS);
    end
    wait_walks(p, 1, 4000.0);
    if (env[p].walk_sizes[0] < 2) begin
      fail($sformatf("port %0d: walk during a replay gave up only %0d frames", p, env[p].walk_sizes[0]));
    end
    if (env[p].replay_sops == 0) begin
      fail($sformatf("port %0d: no replay was running when the walk began", p));
    end
    env[p].auto_ack = 1;
    env[p].queued_lengths.push_back(30);
    env[p].queued_lengths.push_back(30);
    wait_delivered(p, a + 5, 3000.0);
    wait_quiet(p, 3000.0);
  endtask

  // ACKs all lost until walks give frames up, then recovery through
  // mac_tx_first_seq and a lost frame recovered by NAK
  task automatic case_lost_acks(int p);
    start_traffic(p, 10, 100);
    env[p].gap_mode      = 2;
    env[p].idle_permille = 200;
    env[p].loss_permille = 1000;
    wait_ns(1600.0 * scale);
    env[p].loss_permille = 0;
    #(600.0);
    env[p].lose_next = 1;
    #(800.0);
    env[p].traffic_on = 0;
    wait_quiet(p, 4000.0);
    if (env[p].walks == 0 || env[p].expected_jumps == 0) begin
      fail($sformatf("port %0d: lost ACKs gave %0d walks and %0d moves of the peer by mac_tx_first_seq", p,
                     env[p].walks, env[p].expected_jumps));
    end
  endtask

  // Admission stops at the next sop after ENABLE clears, and resumes
  task automatic case_enable(int p);
    int count;
    start_traffic(p, 10, 60);
    #(500.0);
    reg_write(ADDR_ENABLE, 32'(regs.enable & ~(8'h1 << p)));
    #(1200.0);
    if (env[p].drv_in_frame && !env[p].drv_sop) begin
      fail($sformatf("port %0d: frame admitted earlier ENABLE cleared did not complete", p));
    end
    count = env[p].next_idx;
    reg_write(ADDR_ENABLE, 32'(regs.enable | (8'h1 << p)));
    #(600.0);
    if (env[p].next_idx == count) begin
      fail($sformatf("port %0d: admission did not resume after ENABLE was set", p));
    end
    env[p].traffic_on = 0;
  endtask

  task automatic case_walk_random(int p);
    start_traffic(p, 1, FRAME_WORDS);
    env[p].short_permille         = 200;
    env[p].gap_mode               = 2;
    env[p].idle_permille          = 100;
    env[p].loss_permille          = 200;
    env[p].frame_loss_permille    = 30;
    env[p].frame_corrupt_permille = 30;
    env[p].ack_holdoff_ns         = 40.0;
    wait_ns(3000.0 * scale);
    env[p].traffic_on = 0;
  endtask

  // Walk of a live frame stalled by mac_tx_ready, so that the transmit FIFO
  // is full when the walk gives the frame up
  task automatic case_walk_stalled_frame(int p);
    int       base;
    int       walk;
    llr_frame f;
    wait_quiet(p, 3000.0);
    env[p].auto_ack   = 0;
    env[p].gap_mode   = 0;
    env[p].ready_hold = 250;
    walk = env[p].walk_sizes.size();
    base = env[p].next_idx;
    env[p].queued_lengths.push_back(FRAME_WORDS);
    wait_walks(p, walk + 1, 3000.0);
    if (env[p].walk_sizes.size() <= walk) begin
      return;
    end
    if (env[p].ready_hold == 0) begin
      fail($sformatf("port %0d: mac_tx_ready was high again before the walk, the case needs it low", p));
    end
    if (env[p].walk_sizes[walk] != 1) begin
      fail($sformatf("port %0d: walk gave up %0d frames, one was held", p, env[p].walk_sizes[walk]));
    end
    while (env[p].drv_in_frame) begin
      @(posedge core_clk);
    end
    f = env[p].frame(base);
    if (!f.given_up || f.credit_at_walk >= FRAME_WORDS / 2) begin
      fail($sformatf("port %0d: the stalled frame was not walked part way (%0d words in)", p, f.credit_at_walk));
    end
    env[p].auto_ack = 1;
    for (int i = 0; i < 3; i++) begin
      env[p].queued_lengths.push_back(4);
    end
    wait_delivered(p, base + 3, 3000.0);
    wait_quiet(p, 3000.0);
  endtask

  // One-frame walks in a row, which TIMEOUTS must count exactly
  task automatic case_walk_count(int p, int count);
    int  walks;
    real start;
    wait_quiet(p, 3000.0);
    env[p].auto_ack = 0;
    for (int i = 0; i < count; i++) begin
      walks = env[p].walks;
      start = $realtime;
      env[p].queued_lengths.push_back(1);
      while (env[p].walks == walks) begin
        if ($realtime - start > 1000.0) begin
          fail($sformatf("port %0d: walk %0d of %0d not seen within 1000 ns", p, i + 1, count));
          break;
        end
        @(posedge core_clk);
      end
    end
    env[p].auto_ack = 1;
    wait_quiet(p, 3000.0);
  endtask

  task automatic run_timeout();
    int timeouts [PORTS] = '{400, 300, 0, 250, 600, 500, 20000, 700};
    reg_write(ADDR_TICK, 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'(timeouts[p]));
    end
    #(250.0);
    branches_left = 8;
    fork
      begin
        case_walk_arriving_frame(0, timeouts[0]);
        branches_left--;
      end
      begin
        case_walk_full_window(1, timeouts[1]);
        branches_left--;
      end
      begin
        case_timeout_disabled(2);
        branches_left--;
      end
      begin
        case_timeout_cleared(3, timeouts[3]);
        branches_left--;
      end
      begin
        case_walk_during_replay(4);
        branches_left--;
      end
      begin
        case_lost_acks(5);
        branches_left--;
      end
      begin
        case_enable(6);
        branches_left--;
      end
      begin
        case_walk_random(7);
        branches_left--;
      end
    join_none
    wait_branches();
    settle_and_count();

    // Every port: a walk of a stalled live frame at TIMEOUT 40, then 63
    // one-frame walks at TIMEOUT 12
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'd40);
    end
    #(250.0);
    branches_left = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          case_walk_stalled_frame(q);
          branches_left--;
        end
      join_none
    end
    wait_branches();
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'd12);
    end
    #(250.0);
    branches_left = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          case_walk_count(q, 63);
          branches_left--;
        end
      join_none
    end
    wait_branches();
    settle_and_count();
  endtask

  // ====================================================================
  // Window: every descriptor and sequence bit, walks of many frames
  // ====================================================================

  // Short frames with a NAK every few frames, until the port has admitted
  // the given number of frames
  task automatic window_traffic(int p, int until_idx, int corrupt_every, int idle_permille, real holdoff);
    start_traffic(p, 1, 3);
    env[p].gap_mode       = 2;
    env[p].idle_permille  = idle_permille;
    env[p].corrupt_every  = corrupt_every;
    env[p].ack_holdoff_ns = holdoff;
    while (env[p].next_idx < until_idx) begin
      #(20.0);
    end
    env[p].traffic_on    = 0;
    env[p].corrupt_every = 0;
    wait_quiet(p, 5000.0);
  endtask

  // ACK of the frame being replayed, some MAC cycles after its NAK
  task automatic window_ack_cut(int p, int delay_cycles, int length);
    int       a;
    llr_frame b;
    env[p].auto_ack = 0;
    env[p].auto_nak = 0;
    a = env[p].next_idx;
    env[p].queued_lengths.push_back(length);
    env[p].queued_lengths.push_back(3);
    wait_delivered(p, a + 1, 2000.0);
    env[p].inject(1, a, 0.0, 0);
    env[p].inject(0, a, real'(delay_cycles) * MAC_NS, 0);
    #(100.0);
    env[p].inject(0, a + 1, 0.0, 0);
    wait_quiet(p, 2000.0);
    b = env[p].frame(a + 1);
    if (b.mac_sops != 2) begin
      fail($sformatf("port %0d: frame %0d sent %0d times, an ACK that cut the replay must move on to it", p,
                     seq_of(a + 1), b.mac_sops));
    end
    env[p].auto_ack = 1;
    env[p].auto_nak = 1;
  endtask

  // Walk of one-word frames filling about 70% of the window and a long frame
  // still arriving, the first of them in the given descriptor
  task automatic window_walk(int p, int timeout_cycles, int first_slot);
    int       base;
    int       walk;
    int       count;
    real      delay;
    llr_frame f;
    count = window_depth * 45 / 64;
    while (env[p].next_idx % window_depth != first_slot) begin
      env[p].queued_lengths.push_back(1);
      wait_sops(p, env[p].next_idx, 1, 2000.0);
    end
    wait_quiet(p, 3000.0);

    env[p].auto_ack          = 0;
    env[p].walk_credit_exact = 1;
    env[p].gap_mode          = 0;
    walk = env[p].walk_first_times.size();
    base = env[p].next_idx;
    for (int i = 0; i < count; i++) begin
      env[p].queued_lengths.push_back(1);
    end
    env[p].queued_lengths.push_back(FRAME_WORDS);
    wait_walks(p, walk + 1, 3000.0);
    if (env[p].walk_sizes.size() <= walk) begin
      return;
    end
    delay = cycles_between(env[p].frame(base).t_sop_in, env[p].walk_first_times[walk]);
    if (delay < real'(timeout_cycles - 2) || delay > real'(timeout_cycles + 12)) begin
      fail($sformatf("port %0d: walk began %0.0f cycles after the first frame, TIMEOUT is %0d ticks of one cycle", p,
                     delay, timeout_cycles));
    end
    if (env[p].walk_sizes[walk] != count + 1) begin
      fail($sformatf("port %0d: walk gave up %0d frames, %0d were held", p, env[p].walk_sizes[walk], count + 1));
    end
    while (env[p].drv_in_frame || env[p].queued_lengths.size() > 0) begin
      @(posedge core_clk);
    end
    f = env[p].frame(base + count);
    if (f.credit_at_walk < 20 || f.credit_at_walk > 150) begin
      fail($sformatf("port %0d: the long frame had %0d words when walked, the case needs it part way", p,
                     f.credit_at_walk));
    end

    env[p].walk_credit_exact = 0;
    env[p].auto_ack          = 1;
    for (int i = 0; i < 4; i++) begin
      env[p].queued_lengths.push_back(2);
    end
    wait_delivered(p, base + count + 4, 3000.0);
    wait_quiet(p, 3000.0);
  endtask

  task automatic case_window(int p, int timeout_cycles);
    window_traffic(p, 260, 11 + 2 * (p % 3), 80 + 30 * (p % 4), 15.0 + 10.0 * (p % 4));
    window_ack_cut(p, 1 + p, 2);
    window_ack_cut(p, 3 + p, 7);
    window_walk(p, timeout_cycles, 0);
    window_traffic(p, 560, 15 - 2 * (p % 3), 170 - 30 * (p % 4), 45.0 - 10.0 * (p % 4));
    window_ack_cut(p, 2 + p, 7);
    window_ack_cut(p, 5 + p, 2);
    window_walk(p, timeout_cycles, window_depth * 3 / 8);
  endtask

  // NAK of a live frame still arriving, once in every descriptor, so that
  // the replay reads each descriptor's first word before its eop is in
  task automatic window_nak_each_slot(int p);
    int a;
    env[p].gap_mode              = 3;
    env[p].slow_period           = 4;
    env[p].ack_holdoff_ns        = 10.0;
    env[p].watch_store_after_nak = 1;
    for (int i = 0; i < window_depth; i++) begin
      a = env[p].next_idx;
      env[p].queued_lengths.push_back(8);
      while (env[p].next_idx == a) begin
        @(posedge core_clk);
      end
      env[p].inject(1, a, 0.0, 0);
      wait_quiet(p, 2000.0);
      if (env[p].frame(a).mac_sops < 2) begin
        fail($sformatf("port %0d: frame %0d was not replayed after a NAK while it arrived", p, seq_of(a)));
      end
    end
    env[p].watch_store_after_nak = 0;
    env[p].gap_mode              = 0;
  endtask

  // Quiet port whose next sequence has its four low bits set
  task automatic window_before_open_frame(int p);
    while (env[p].next_idx % 16 != 15) begin
      env[p].queued_lengths.push_back(1);
      wait_sops(p, env[p].next_idx, 1, 2000.0);
    end
    wait_quiet(p, 3000.0);
  endtask

  task automatic run_window();
    int timeouts [PORTS];
    int open_frames [PORTS];
    reg_write(ADDR_TICK, 32'h0);
    // The long frame must be part way in when the walk starts, after the
    // one-word frames have taken about 1.28 cycles each
    for (int p = 0; p < PORTS; p++) begin
      timeouts[p] = 100 + p + (window_depth * 45 / 64 - 45) * 4 / 3;
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'(timeouts[p]));
    end
    #(250.0);
    branches_left = 8;
    fork
      begin
        case_window(0, timeouts[0]);
        branches_left--;
      end
      begin
        case_window(1, timeouts[1]);
        branches_left--;
      end
      begin
        case_window(2, timeouts[2]);
        branches_left--;
      end
      begin
        case_window(3, timeouts[3]);
        branches_left--;
      end
      begin
        case_window(4, timeouts[4]);
        branches_left--;
      end
      begin
        case_window(5, timeouts[5]);
        branches_left--;
      end
      begin
        case_window(6, timeouts[6]);
        branches_left--;
      end
      begin
        case_window(7, timeouts[7]);
        branches_left--;
      end
    join_none
    wait_branches();
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d frames, %0d walks, %0d replayed sops", p, env[p].next_idx, env[p].walks,
                     env[p].replay_sops));
    end

    // The timeout is off, so that no walk meets the NAK cases
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'd0);
    end
    #(250.0);
    branches_left = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          window_nak_each_slot(q);
          window_before_open_frame(q);
          branches_left--;
        end
      join_none
    end
    wait_branches();

    // Core reset with a long frame open at the MAC on every port. The
    // transmit side ends it with a marker of its own, which mac_tx_ready
    // holds back for a few cycles.
    for (int p = 0; p < PORTS; p++) begin
      open_frames[p] = env[p].next_idx;
      env[p].queued_lengths.push_back(FRAME_WORDS);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_sops(p, open_frames[p], 1, 1000.0);
    end
    #(10.3);
    for (int p = 0; p < PORTS; p++) begin
      env[p].ready_hold = 16;
    end
    pulse_core_reset(100.0);
    wait_handshakes(3000.0);
    settle_and_count();
  endtask

  // ====================================================================
  // Each reset alone in mid-traffic
  // ====================================================================

  task automatic random_traffic(int permille_corrupt);
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 1, FRAME_WORDS);
      env[p].short_permille         = 100;
      env[p].gap_mode               = 2;
      env[p].idle_permille          = 50;
      env[p].frame_corrupt_permille = permille_corrupt;
      env[p].ack_holdoff_ns         = 30.0;
    end
  endtask

  task automatic check_stale_words_dropped();
    int drops;
    #(200.0);
    for (int p = 0; p < PORTS; p++) begin
      env[p].classify_words($realtime - 100.0);
      drops = 0;
      foreach (env[p].words[i]) begin
        if (env[p].words[i].injected && env[p].words[i].kind != 2 && env[p].words[i].fate == FATE_DROP) begin
          drops++;
        end
      end
      if (drops != 3) begin
        fail($sformatf("port %0d: %0d of 3 control words earlier the restart confirmation were judged dropped", p,
                       drops));
      end
    end
  endtask

  task automatic run_reset_core();
    real      delay;
    llr_frame f;
    reg_write(ADDR_TICK, 32'h0);
    reg_write(ADDR_TIMEOUT, 32'd400);
    reg_write(ADDR_TIMEOUT + 12'd4, 32'd0);
    for (int p = 2; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'd3000);
    end
    reg_write(ADDR_ENABLE, 32'h7F);
    #(250.0);
    random_traffic(30);
    wait_ns(800.0 * scale + real'(rng.below(1280)) / 1000.0);

    // Old ACKs and NAKs ahead of the confirmation
    for (int p = 0; p < PORTS; p++) begin
      env[p].stale_before_confirm = 3;
      env[p].stale_seq_base       = env[p].expected;
    end
    pulse_core_reset(100.0 + real'(rng.below(1000)) / 1000.0);
    env[0].auto_ack               = 0;
    env[0].frame_corrupt_permille = 0;
    env[1].auto_ack               = 0;
    wait_handshakes(3000.0);
    check_stale_words_dropped();

    // The written configuration came back with the core side
    wait_walks(0, 1, 4000.0);
    f = env[0].frame(0);
    delay = cycles_between(f.t_sop_in, env[0].walk_first_times[0]);
    if (delay < 398.0 || delay > 412.0) begin
      fail($sformatf("port 0: walk began %0.0f cycles after the first frame after a core reset, TIMEOUT is 400", delay));
    end
    #(1000.0);
    if (env[1].pulse_times.size() != 0) begin
      fail("port 1: walk after a core reset although TIMEOUT is 0");
    end
    if (env[7].next_idx != 0) begin
      fail("port 7: frames admitted after a core reset although ENABLE bit 7 is 0");
    end
    read_config();
    env[0].auto_ack = 1;
    env[1].auto_ack = 1;
    wait_ns(500.0 * scale);

    // A second core reset at another moment
    pulse_core_reset(100.0 + real'(rng.below(1000)) / 1000.0);
    wait_handshakes(3000.0);
    wait_ns(500.0 * scale);
    reg_write(ADDR_ENABLE, 32'hFF);
    #(500.0);
    settle_and_count();
  endtask

  task automatic rx_reset_with_first_word(int p, real length);
    llr_frame f;
    int       last;
    rx_rst_n[p] = 1'b0;
    env[p].on_rx_reset_assert();
    wait_ns(length - 1.27);
    env[p].auto_ack = 0;
    last = env[p].expected - 1;
    if (last >= 0) begin
      env[p].inject(0, last, 0.0, 0);
    end
    #(1.27);
    rx_rst_n[p] = 1'b1;
    env[p].on_rx_reset_release();
    #(300.0);
    env[p].auto_ack = 1;
  endtask

  task automatic tx_reset_mid_traffic(int p, real delay, real length);
    wait_ns(delay);
    env[p].live_sop_forbidden = 1;
    pulse_tx_reset(p, length);
    env[p].live_sop_forbidden = 0;
  endtask

  task automatic run_reset_port();
    logic [31:0] data;
    int          count;
    set_timeouts(0, 3000);
    #(250.0);
    random_traffic(0);
    #(600.0);
    branches_left = 8;
    fork
      begin
        tx_reset_mid_traffic(0, 0.41, 50.0);
        branches_left--;
      end
      begin
        tx_reset_mid_traffic(1, 137.7, 50.37);
        branches_left--;
      end
      begin
        tx_reset_mid_traffic(2, 275.1, 50.74);
        branches_left--;
      end
      begin
        tx_reset_mid_traffic(3, 412.9, 51.11);
        branches_left--;
      end
      begin
        #(0.29);
        rx_reset_with_first_word(4, 50.0);
        branches_left--;
      end
      begin
        #(151.9);
        rx_reset_with_first_word(5, 50.23);
        branches_left--;
      end
      begin
        #(303.4);
        rx_reset_with_first_word(6, 50.46);
        branches_left--;
      end
      begin
        #(455.3);
        rx_reset_with_first_word(7, 50.69);
        branches_left--;
      end
    join_none
    wait_branches();
    wait_ns(600.0 * scale);

    // APB reset alone, with an access in its first cycle
    reg_write(ADDR_ENABLE, 32'hFE);
    reg_write(ADDR_TIMEOUT + 12'd12, 32'h1234);
    reg_write(ADDR_TICK, 32'd5);
    #(300.0);

    // Setup phase in the cycle after edge 1: one wait state, then the
    // defaults. Setup after edge 2: none.
    pulse_apb_reset(200.7);
    reg_read(ADDR_ENABLE, data);
    reg_read(ADDR_TICK, data);
    reg_read(ADDR_TIMEOUT + 12'd12, data);
    pulse_apb_reset(200.3);
    @(posedge apb_clk);
    reg_read(ADDR_TIMEOUT + 12'd12, data);
    count = env[0].next_idx;
    #(1000.0);
    if (env[0].next_idx == count) begin
      fail("port 0: admission did not resume once the APB reset restored ENABLE");
    end
    read_all_counters();
    settle_and_count();
  endtask

  // ====================================================================
  // Resets at minimum length across transfers between clocks
  // ====================================================================

  task automatic sweep_tx_reset(int p);
    int  a;
    real offset;
    for (int i = 0; i < 5; i++) begin
      offset = real'(p + 8 * i) * 0.29;
      a = env[p].next_idx;
      env[p].queued_lengths.push_back(3);
      while (env[p].next_idx == a) begin
        @(posedge core_clk);
      end
      wait_ns(offset);
      pulse_tx_reset(p, 50.0 + 0.13 * i);
      env[p].queued_lengths.push_back(2);
      wait_quiet(p, 4000.0);
    end
  endtask

  task automatic sweep_rx_reset(int p);
    int  a;
    real offset;
    real sample;
    for (int i = 0; i < 5; i++) begin
      offset = real'(p + 8 * i) * 0.29 - 3.0;
      env[p].auto_ack = 0;
      a = env[p].next_idx;
      env[p].queued_lengths.push_back(2);
      wait_delivered(p, a, 3000.0);
      sample = next_rx_edge(p, $realtime + 5.0) + MAC_NS;
      env[p].inject(0, a, 5.0, 0);
      wait_ns(sample + offset - $realtime);
      pulse_rx_reset(p, 50.0 + 0.11 * i);
      env[p].auto_ack = 1;
      env[p].inject(0, a, 20.0, 0);
      wait_quiet(p, 4000.0);
    end
  endtask

  // Transmit reset inside a live frame, then inside a replayed one, with
  // nothing sent after it until the peer's NAK brings the frame back
  task automatic tx_reset_then_idle(int p);
    int a;
    for (int form = 0; form < 2; form++) begin
      wait_quiet(p, 4000.0);
      a = env[p].next_idx;
      if (form == 1) begin
        env[p].corrupt_next = 1;
        env[p].queued_lengths.push_back(2);
        a++;
      end
      env[p].queued_lengths.push_back(60);
      wait_sops(p, a, form + 1, 3000.0);
      wait_ns(12.3 + 1.7 * real'(p));
      env[p].live_sop_forbidden = 1;
      pulse_tx_reset(p, 50.0);
      env[p].live_sop_forbidden = 0;
      wait_quiet(p, 4000.0);
      if (env[p].frame(a).mac_sops < form + 2) begin
        fail($sformatf("port %0d: frame %0d cut by a transmit reset was not sent again", p, seq_of(a)));
      end
    end
  endtask

  // Both resets of a port twice in a row, the second 2 to 10 ns after the
  // first ends, so that it meets each FIFO end leaving its flush
  task automatic double_port_resets(int p);
    real gap;
    start_traffic(p, 1, 40);
    for (int i = 0; i < 6; i++) begin
      wait_ns(150.0 + 3.1 * real'(p));
      gap = 2.0 + 1.4 * real'(i) + 0.17 * real'(p);
      for (int k = 0; k < 2; k++) begin
        tx_rst_n[p] = 1'b0;
        rx_rst_n[p] = 1'b0;
        env[p].on_tx_reset_assert();
        env[p].on_rx_reset_assert();
        wait_ns(50.0);
        tx_rst_n[p] = 1'b1;
        rx_rst_n[p] = 1'b1;
        env[p].on_tx_reset_release();
        env[p].on_rx_reset_release();
        if (k == 0) begin
          wait_ns(gap);
        end
      end
    end
    env[p].traffic_on = 0;
    wait_quiet(p, 4000.0);
  endtask

  // Receive resets with no control word near them. Each flush must leave
  // DROPS as it was, so the count is compared exactly. Words near either
  // read may or may not be in its snapshot, so they leave the count unchecked.
  task automatic quiet_rx_resets(int p);
    int  count_before;
    int  count_after;
    int  drops;
    int  unsure;
    real t_quiet;
    real t_start;
    real t_end;
    real t;
    wait_quiet(p, 4000.0);
    t_quiet = $realtime;
    #(450.0);
    read_counter(p, DROPS, count_before);
    t_start = $realtime;
    for (int i = 0; i < 6; i++) begin
      env[p].queued_lengths.push_back(1 + i);
      wait_quiet(p, 3000.0);
      wait_ns(40.0 + 0.41 * real'(i) + 0.23 * real'(p));
      pulse_rx_reset(p, 50.0);
      wait_ns(60.0);
    end
    wait_quiet(p, 3000.0);
    t_end = $realtime;
    #(450.0);
    read_counter(p, DROPS, count_after);
    env[p].classify_words($realtime - 100.0);
    drops  = 0;
    unsure = 0;
    foreach (env[p].words[i]) begin
      t = env[p].words[i].t_present;
      if (t <= t_quiet || env[p].words[i].fate == FATE_LOST) begin
        continue;
      end
      if (t <= t_start || t > t_end) begin
        unsure++;
      end else if (env[p].words[i].fate == FATE_DROP) begin
        drops++;
      end else if (env[p].words[i].fate != FATE_ACT) begin
        unsure++;
      end
    end
    if (unsure == 0 && ((count_after - count_before) & 16'hFFFF) != drops) begin
      fail($sformatf("port %0d: DROPS rose by %0d across receive resets of a quiet link, %0d words were dropped", p,
                     (count_after - count_before) & 16'hFFFF, drops));
    end
  endtask

  task automatic all_resets_together(int round);
    real offsets [4];
    for (int i = 0; i < 4; i++) begin
      offsets[i] = (round == 1) ? 0.0 : real'(rng.below(30000)) / 1000.0;
    end
    if (round == 2) begin
      offsets = '{30.0, 20.0, 10.0, 0.0};
    end
    branches_left = 4;
    fork
      begin
        wait_ns(offsets[0]);
        pulse_core_reset(100.0);
        branches_left--;
      end
      begin
        wait_ns(offsets[1]);
        pulse_apb_reset(200.0);
        branches_left--;
      end
      begin
        wait_ns(offsets[2]);
        pulse_port_resets(1, 0, 50.0);
        branches_left--;
      end
      begin
        wait_ns(offsets[3]);
        pulse_port_resets(0, 1, 50.0);
        branches_left--;
      end
    join_none
    wait_branches();
    wait_handshakes(3000.0);
  endtask

  task automatic run_reset_sweep_fifo();
    int counts [PORTS];
    branches_left = 8;
    fork
      begin
        sweep_tx_reset(0);
        branches_left--;
      end
      begin
        sweep_tx_reset(1);
        branches_left--;
      end
      begin
        sweep_tx_reset(2);
        branches_left--;
      end
      begin
        sweep_tx_reset(3);
        branches_left--;
      end
      begin
        sweep_tx_reset(4);
        branches_left--;
      end
      begin
        sweep_tx_reset(5);
        branches_left--;
      end
      begin
        sweep_tx_reset(6);
        branches_left--;
      end
      begin
        sweep_tx_reset(7);
        branches_left--;
      end
    join_none
    wait_branches();
    branches_left = 8;
    fork
      begin
        sweep_rx_reset(0);
        branches_left--;
      end
      begin
        sweep_rx_reset(1);
        branches_left--;
      end
      begin
        sweep_rx_reset(2);
        branches_left--;
      end
      begin
        sweep_rx_reset(3);
        branches_left--;
      end
      begin
        sweep_rx_reset(4);
        branches_left--;
      end
      begin
        sweep_rx_reset(5);
        branches_left--;
      end
      begin
        sweep_rx_reset(6);
        branches_left--;
      end
      begin
        sweep_rx_reset(7);
        branches_left--;
      end
    join_none
    wait_branches();
    branches_left = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          tx_reset_then_idle(q);
          double_port_resets(q);
          quiet_rx_resets(q);
          branches_left--;
        end
      join_none
    end
    wait_branches();

    // All resets together from a random traffic state
    for (int round = 0; round < 3; round++) begin
      random_traffic(20);
      for (int p = 0; p < PORTS; p++) begin
        env[p].loss_permille = 20;
      end
      wait_ns(400.0 + real'(rng.below(200000)) / 1000.0);
      all_resets_together(round);
      for (int p = 0; p < PORTS; p++) begin
        counts[p] = env[p].next_idx;
      end
      #(900.0);
      for (int p = 0; p < PORTS; p++) begin
        if (env[p].next_idx == counts[p]) begin
          fail($sformatf("port %0d: no frame admitted after all resets together (round %0d)", p, round));
        end
      end
    end
    settle_and_count();
  endtask

  task automatic run_reset_sweep_config();
    logic [31:0] data;
    logic [7:0]  value;
    int          disabled;
    int          counts [PORTS];
    random_traffic(0);
    for (int p = 0; p < PORTS; p++) begin
      env[p].len_max = 16;
    end
    #(300.0);

    // Core reset started in each part of a configuration transfer
    for (int k = 0; k < 8; k++) begin
      disabled = (k % 2 == 0) ? 0 : 7;
      value    = ~(8'h1 << disabled);
      reg_write(ADDR_ENABLE, 32'(value));
      wait_ns(real'(k) * 14.3 - 20.0 + 0.3);
      pulse_core_reset(100.0 + 0.01 * real'(k));
      wait_handshakes(3000.0);
      #(300.0);
      for (int p = 0; p < PORTS; p++) begin
        if (p != disabled && env[p].next_idx == 0) begin
          fail($sformatf("port %0d: no frame admitted after a core reset in step %0d", p, k));
        end
      end
      if (env[disabled].next_idx != 0) begin
        fail($sformatf("port %0d: admitted after a core reset with its ENABLE bit 0 (step %0d)", disabled, k));
      end
    end

    // APB reset started in each part of a configuration transfer
    for (int k = 0; k < 5; k++) begin
      reg_write(ADDR_ENABLE, 32'hBF);
      wait_ns(real'(k) * 20.3 - 20.0 + 0.7);
      pulse_apb_reset(200.0 + 0.01 * real'(k));
      for (int p = 0; p < PORTS; p++) begin
        counts[p] = env[p].next_idx;
      end
      reg_read(ADDR_ENABLE, data);
      #(450.0);
      for (int p = 0; p < PORTS; p++) begin
        if (env[p].next_idx == counts[p]) begin
          fail($sformatf("port %0d: no frame admitted after an APB reset in step %0d", p, k));
        end
      end
    end
    settle_and_count();
  endtask

  // ====================================================================
  // Protocol model traces
  // ====================================================================

  // Edge of the walk's snapshot. A replay of frame a is held up by
  // mac_tx_ready until about 10 cycles before the timeout runs out, so that
  // the reader cannot reach a later frame, and a one-word frame is offered a
  // given number of cycles after the NAK reached the port. Its sop cycle is
  // kept against the walk's first sw_nak.
  int sop_edge_offset [PORTS][2];
  bit sop_edge_walked [PORTS][2];

  task automatic walk_sop_edge(int p, int round, int delay_cycles);
    int       a;
    int       naks;
    int       walks;
    bit       walked;
    llr_frame b;
    wait_quiet(p, 3000.0);
    env[p].auto_ack = 0;
    env[p].auto_nak = 0;
    a = env[p].next_idx;
    env[p].queued_lengths.push_back(30);
    wait_delivered(p, a, 2000.0);
    env[p].hold_ready_on_nak = 89;
    naks  = env[p].nak_times.size();
    walks = env[p].walk_first_cycles.size();
    env[p].inject(1, a, 0.0, 0);
    while (env[p].nak_times.size() == naks) begin
      @(posedge core_clk);
    end
    repeat (delay_cycles) @(posedge core_clk);
    env[p].queued_lengths.push_back(1);
    wait_walks(p, walks + 1, 2000.0);
    if (verbose > 0) begin
      note($sformatf("port %0d: frame %0d sop at %0.1f, NAK at %0.1f, walk pulse at %0.1f", p, seq_of(a),
                     env[p].frame(a).t_sop_in, env[p].nak_times[naks], env[p].walk_first_times[walks]));
    end
    env[p].hold_ready_on_nak = 0;
    while (env[p].ready_hold > 0) begin
      @(posedge core_clk);
    end
    #(50.0);
    env[p].auto_ack = 1;
    env[p].auto_nak = 1;
    wait_quiet(p, 3000.0);
    b = env[p].frame(a + 1);
    if (env[p].walk_first_cycles.size() <= walks || b == null) begin
      return;
    end
    // A live frame may be walked by a later timeout before its ACK comes
    walked = b.given_up && b.t_given_up <= env[p].walk_first_times[walks] + 5.0;
    sop_edge_offset[p][round] = int'(b.cycle_sop_in - env[p].walk_first_cycles[walks]);
    sop_edge_walked[p][round] = walked;
    if (env[p].frame(a).mac_sops < 2 || !env[p].frame(a).given_up) begin
      fail($sformatf("port %0d: frame %0d was not in replay when the walk gave it up (sent %0d times, walked %0b)", p,
                     seq_of(a), env[p].frame(a).mac_sops, env[p].frame(a).given_up));
    end
    if (walked && b.mac_sops != 0) begin
      fail($sformatf("port %0d: frame %0d, taken %0d cycles from the walk's first sw_nak, was walked and also sent",
                     p, seq_of(a + 1), sop_edge_offset[p][round]));
    end
    if (!walked && (b.mac_sops != 1 || !b.delivered)) begin
      fail($sformatf("port %0d: frame %0d, taken %0d cycles from the walk's first sw_nak, was not walked and not sent once",
                     p, seq_of(a + 1), sop_edge_offset[p][round]));
    end
  endtask

  // The first sw_nak of a walk is 1 in the cycle after the second edge from
  // the start edge, so the bench samples it 3 edges after the start edge. A
  // sop taken there or earlier is walked. The walk ends the replay, so a sop
  // is refused at the next edge. It is live once the replayed frame's marker
  // and the sop have transmit FIFO slots, which the reader has filled.
  task automatic check_sop_edge();
    int  last_walked;
    int  first_live;
    bit  seen [int];
    last_walked = -1000;
    first_live  = 1000;
    for (int p = 0; p < PORTS; p++) begin
      for (int round = 0; round < 2; round++) begin
        seen[sop_edge_offset[p][round]] = 1;
        if (sop_edge_walked[p][round] && sop_edge_offset[p][round] > last_walked) begin
          last_walked = sop_edge_offset[p][round];
        end
        if (!sop_edge_walked[p][round] && sop_edge_offset[p][round] < first_live) begin
          first_live = sop_edge_offset[p][round];
        end
      end
    end
    note($sformatf("walk edge: last frame walked %0d cycles and first frame sent live %0d cycles from the first sw_nak",
                   last_walked, first_live));
    if (last_walked >= first_live) begin
      fail($sformatf("walk edge: a frame taken %0d cycles from the first sw_nak was walked, one at %0d was live",
                     last_walked, first_live));
    end
    if (last_walked != -3 || first_live < -1) begin
      fail($sformatf("walk edge: frames walked up to %0d and live from %0d cycles from the first sw_nak, not -3 and -1 on",
                     last_walked, first_live));
    end
    if (seen.exists(-2)) begin
      fail("walk edge: a sop was taken at the edge after the start edge of a walk that ended a replay");
    end
    for (int offset = -4; offset <= -3; offset++) begin
      if (!seen.exists(offset)) begin
        fail($sformatf("walk edge: the sweep took no frame %0d cycles from the first sw_nak", offset));
      end
    end
    if (first_live == 1000) begin
      fail("walk edge: the sweep sent no frame live after the walk");
    end
  endtask

  // Trace T4: with no control word answered, one-word frames run until the
  // sop whose sequence is 2048 past the peer base, here the sequence after
  // the last frame that was ACKed. The port stops there, and once the walks
  // have given every frame up it runs the restart handshake and starts again
  // at sequence 0. An ACK held from the start arrives ahead of the
  // confirmation and is dropped, so DROPS rises by exactly one.
  task automatic span_stop(int p);
    int  base;
    int  earlier;
    int  later;
    real start;
    env[p].queued_lengths.push_back(1);
    wait_quiet(p, 3000.0);
    #(450.0);
    read_counter(p, DROPS, earlier);
    base = env[p].next_idx;
    env[p].auto_ack             = 0;
    env[p].auto_nak             = 0;
    env[p].ack_refresh_ns       = 20000.0;
    env[p].stale_before_confirm = 1;
    env[p].stale_seq_base       = seq_of(base);
    start_traffic(p, 1, 1);
    start = $realtime;
    while (env[p].span_restarts == 0 && $realtime - start < 9000.0) begin
      @(posedge core_clk);
    end

    // New frames are ACKed at once, before the timeout can walk them
    env[p].traffic_on = 0;
    env[p].auto_ack   = 1;
    env[p].auto_nak   = 1;
    if (env[p].span_restarts != 1 || env[p].span_stop_idx != base + 2048) begin
      fail($sformatf("port %0d: sequence span stopped the port at %0d frames past the peer base, not 2048 (%0d restarts)",
                     p, env[p].span_stop_idx - base, env[p].span_restarts));
    end
    if (env[p].pulse_times.size() == 0 || env[p].t_restart_rise < env[p].pulse_times[env[p].pulse_times.size() - 1]) begin
      fail($sformatf("port %0d: restart request of the sequence span rose before the last walk ended", p));
    end
    while (env[p].restart_wait) begin
      #(10.0);
    end
    #(100.0);
    env[p].traffic_on = 0;
    env[p].auto_ack   = 1;
    env[p].auto_nak   = 1;
    wait_quiet(p, 3000.0);
    if (env[p].next_idx < 1) begin
      fail($sformatf("port %0d: no frame admitted from sequence 0 after the span's restart", p));
    end
    #(300.0);
    read_counter(p, DROPS, later);
    if (((later - earlier) & 16'hFFFF) != 1) begin
      fail($sformatf("port %0d: DROPS rose by %0d over the span case, one held ACK was sent", p,
                     (later - earlier) & 16'hFFFF));
    end
    env[p].ack_refresh_ns = 1000.0;
  endtask

  // A frame longer than 288 words is given up: its words from 289 on are
  // dropped with their credit, a live frame is cut by a marker after word
  // 288, and a walk gives up every frame held. Traffic after it is sent.
  task automatic oversize_frame(int p, int length, bit cut_before);
    int base;
    int walks;
    llr_frame f;
    wait_quiet(p, 3000.0);
    walks = env[p].walks;
    base  = env[p].next_idx;
    if (cut_before) begin
      env[p].corrupt_next = 1;
    end
    env[p].queued_lengths.push_back(40);
    env[p].queued_lengths.push_back(length);
    for (int i = 0; i < 3; i++) begin
      env[p].queued_lengths.push_back(5);
    end
    wait_delivered(p, base + 4, 6000.0);
    wait_quiet(p, 3000.0);
    f = env[p].frame(base + 1);
    if (f == null || !f.given_up || f.words_in != length) begin
      fail($sformatf("port %0d: oversize frame of %0d words was not taken whole and given up", p, length));
    end
    if (env[p].walks != walks + 1) begin
      fail($sformatf("port %0d: %0d walks after an oversize frame, expected one", p, env[p].walks - walks));
    end
  endtask

  // Trace T3: a confirmation of the previous request and an ACK(0), both
  // from before a core reset, reach the port ahead of the confirmation of
  // the new count. Both are dropped and counted, nothing is admitted until
  // the new confirmation, and the new frame 0 waits for its own ACK.
  task automatic restart_stale_confirm();
    int drops;

    // No ACK is sent again, so that DROPS counts the two stale words alone
    for (int p = 0; p < PORTS; p++) begin
      env[p].stale_confirm  = 1;
      env[p].ack_refresh_ns = 20000.0;
    end
    pulse_core_reset(100.0);
    wait_handshakes(3000.0);
    for (int p = 0; p < PORTS; p++) begin
      env[p].auto_ack = 0;
      env[p].queued_lengths.push_back(3);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_delivered(p, 0, 2000.0);
    end
    #(300.0);
    for (int p = 0; p < PORTS; p++) begin
      if (env[p].returned != 0) begin
        fail($sformatf("port %0d: frame 0 after the restart retired before any ACK of it", p));
      end
      env[p].inject(0, 0, 0.0, 0);
      env[p].auto_ack = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_quiet(p, 2000.0);
    end
    #(450.0);
    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, DROPS, drops);
      if (drops != 2) begin
        fail($sformatf("port %0d: DROPS is %0d after a stale confirmation and a stale ACK in the restart wait", p, drops));
      end
      env[p].ack_refresh_ns = 1000.0;
    end
  endtask

  // A receive reset eats the confirmation. On ports 0 to 3 the peer does not
  // repeat it, so only the port's repeated request, 2032 cycles after the
  // first, ends the handshake. On ports 4 to 7 the peer repeats it.
  task automatic restart_lost_confirm();
    for (int p = 0; p < PORTS; p++) begin
      env[p].confirm_repeat = (p >= 4);
    end
    branches_left = 1 + PORTS;
    fork
      begin
        pulse_core_reset(100.0);
        branches_left--;
      end
    join_none
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          wait_ns(110.0 + 0.37 * real'(q));
          pulse_rx_reset(q, 60.0);
          branches_left--;
        end
      join_none
    end
    wait_branches();
    wait_handshakes(3000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (p < 4 && env[p].restart_repeats != 1) begin
        fail($sformatf("port %0d: handshake ended after %0d repeated requests, the peer sent one confirmation", p,
                       env[p].restart_repeats));
      end
      env[p].confirm_repeat = 1;
    end
  endtask

  // Core and transmit resets asserted together on every port, which clears
  // the restart count
  task automatic overlap_resets();
    branches_left = 2;
    fork
      begin
        pulse_core_reset(100.0);
        branches_left--;
      end
      begin
        pulse_port_resets(1, 0, 50.0);
        branches_left--;
      end
    join_none
    wait_branches();
  endtask

  // Overlapping core and transmit resets shortly after a restart. The peer's
  // repeats of the old confirmation, count 1, and its ACKs of frames 0 to 3
  // are still on the link. The new request also carries 1 after the clear,
  // so it must wait until they have left, and no new frame may retire before
  // its own ACK.
  task automatic restart_overlap_duplicate();
    int later;
    overlap_resets();
    wait_handshakes(4000.0);
    for (int p = 0; p < PORTS; p++) begin
      env[p].auto_ack = 0;
      for (int i = 0; i < 4; i++) begin
        env[p].queued_lengths.push_back(3);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_delivered(p, 3, 2000.0);
      env[p].ack_refresh_ns = 20000.0;
    end

    // Duplicates within 1 us of the transmit reset, then the old ACKs
    branches_left = 2;
    fork
      begin
        pulse_core_reset(100.0);
        branches_left--;
      end
      begin
        pulse_port_resets(1, 0, 50.0);
        branches_left--;
      end
    join_none
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        env[p].inject_stale(2, env[p].confirmed_count, 200.0 + 200.0 * real'(i));
      end
      for (int i = 0; i < 4; i++) begin
        env[p].inject_stale(0, i, 850.0 + 10.0 * real'(i));
      end
      for (int i = 0; i < 4; i++) begin
        env[p].queued_lengths.push_back(3);
      end
    end
    wait_branches();
    wait_handshakes(4000.0);
    for (int p = 0; p < PORTS; p++) begin
      wait_delivered(p, 3, 2000.0);
    end
    #(300.0);
    for (int p = 0; p < PORTS; p++) begin
      if (env[p].returned != 0) begin
        fail($sformatf("port %0d: %0d words of credit returned after the overlapping resets before any new ACK", p,
                       env[p].returned));
      end
      env[p].inject(0, 3, 0.0, 0);
      env[p].auto_ack = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_quiet(p, 2000.0);
    end
    #(450.0);
    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, DROPS, later);
      if (later != 8) begin
        fail($sformatf("port %0d: DROPS is %0d after four old confirmations and four old ACKs in the restart wait", p,
                       later));
      end
      env[p].ack_refresh_ns = 1000.0;
    end
  endtask

  // A core reset cuts a frame open at the MAC while mac_tx_ready is held low
  // past the time the request would rise. mac_tx_restart and mac_tx_seq must
  // stay as they are until the held word is taken.
  task automatic restart_held_word();
    int base [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      wait_quiet(p, 3000.0);
      base[p] = env[p].next_idx;
      env[p].queued_lengths.push_back(200);
    end
    for (int p = 0; p < PORTS; p++) begin
      while (!(env[p].open && env[p].open_idx == base[p] && env[p].open_word >= 20 + 4 * p)) begin
        @(posedge core_clk);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      env[p].ready_hold = 240;
    end
    #(10.0);
    pulse_core_reset(100.0);
    wait_handshakes(3000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (env[p].t_restart_rise < env[p].t_core_release + 180.0) begin
        fail($sformatf("port %0d: restart request rose %0.1f ns after the core reset while mac_tx_ready held a word",
                       p, env[p].t_restart_rise - env[p].t_core_release));
      end
    end
  endtask

  // An oversize frame that a timeout walk has given up before its word 289
  // asks for no walk of its own. The frames after it must be sent, and
  // TIMEOUTS rises by one.
  task automatic oversize_walked(int p, int length, int timeout_cycles);
    int       base;
    int       walks;
    int       earlier;
    int       later;
    llr_frame f;
    wait_quiet(p, 3000.0);
    reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'(timeout_cycles));
    #(250.0);
    read_counter(p, TIMEOUTS, earlier);
    walks = env[p].walks;
    base  = env[p].next_idx;
    env[p].queued_lengths.push_back(length);
    for (int i = 0; i < 3; i++) begin
      env[p].queued_lengths.push_back(5);
    end
    wait_delivered(p, base + 3, 6000.0);
    wait_quiet(p, 3000.0);
    reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'd0);
    #(450.0);
    read_counter(p, TIMEOUTS, later);
    f = env[p].frame(base);
    if (f == null || !f.given_up || f.words_in != length || f.cycle_oversize < 0 ||
        env[p].walk_first_times.size() <= walks || f.t_given_up > env[p].walk_first_times[walks] + 1.0) begin
      fail($sformatf("port %0d: frame %0d of %0d words was not taken whole and given up by the timeout walk", p,
                     seq_of(base), length));
    end
    for (int i = 1; i <= 3; i++) begin
      if (env[p].frame(base + i).given_up) begin
        fail($sformatf("port %0d: frame %0d after the walked oversize frame was given up", p, seq_of(base + i)));
      end
    end
    if (env[p].walks != walks + 1 || ((later - earlier) & 16'hFFFF) != 1) begin
      fail($sformatf("port %0d: %0d walks seen and TIMEOUTS up by %0d after a walked oversize frame, expected one", p,
                     env[p].walks - walks, (later - earlier) & 16'hFFFF));
    end
  endtask

  task automatic run_protocol();
    set_timeouts(0, 120);
    #(250.0);
    branches_left = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          walk_sop_edge(q, 0, 118 + 2 * q);
          walk_sop_edge(q, 1, 119 + 2 * q);
          branches_left--;
        end
      join_none
    end
    wait_branches();
    check_sop_edge();

    // Sequence span on two ports. Each walk must end 8 cycles before the
    // next starts, so that the model can tell the walks apart.
    reg_write(ADDR_TIMEOUT, 32'(window_depth + 12));
    reg_write(ADDR_TIMEOUT + 12'd4, 32'(window_depth + 20));
    for (int p = 2; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'd0);
    end
    #(250.0);
    branches_left = 2;
    fork
      begin
        span_stop(0);
        branches_left--;
      end
      begin
        span_stop(1);
        branches_left--;
      end
    join_none
    wait_branches();
    for (int p = 0; p < 2; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'd0);
    end
    #(250.0);

    restart_stale_confirm();
    restart_lost_confirm();
    restart_overlap_duplicate();
    restart_held_word();

    // Oversize frames, live and cut by a replay, with the timeout off, and
    // walked by the timeout before word 289
    branches_left = 8;
    fork
      begin
        oversize_walked(0, FRAME_WORDS + 1, 60);
        branches_left--;
      end
      begin
        oversize_walked(1, 400, 120);
        branches_left--;
      end
      begin
        oversize_walked(6, FRAME_WORDS + 1, 200);
        branches_left--;
      end
      begin
        oversize_walked(7, 400, 330);
        branches_left--;
      end
      begin
        oversize_frame(2, FRAME_WORDS + 1, 0);
        branches_left--;
      end
      begin
        oversize_frame(3, 700, 0);
        branches_left--;
      end
      begin
        oversize_frame(4, 300, 1);
        branches_left--;
      end
      begin
        oversize_frame(5, 2 * FRAME_WORDS, 1);
        branches_left--;
      end
    join_none
    wait_branches();
    settle_and_count();
  endtask

  // ====================================================================
  // Peer with one fixed reply latency
  // ====================================================================

  function automatic string case_name(int p, int length, real reply_ns);
    return $sformatf("port %0d, %0d-word frames, replies %0.1f ns after the word:", p, length, reply_ns);
  endfunction

  // Frames s to s + 4 back to back, s damaged once, and the peer of
  // interface section 4.7 answering every eop and every marker after one
  // fixed latency. Each NAK(s) that the peer sends is decided before it
  // has seen the replay's copy of s, and that copy answers it, so the
  // first replay must deliver s. REPLAYS may rise by 1 only.
  task automatic fixed_latency_case(int p, int length, real reply_ns);
    int       s;
    int       earlier;
    int       later;
    int       copies;
    real      start;
    real      limit;
    llr_frame f;
    wait_quiet(p, 3000.0);
    #(450.0);
    read_counter(p, REPLAYS, earlier);
    env[p].auto_ack = 0;
    env[p].auto_nak = 0;
    env[p].reply_ns = reply_ns;
    env[p].delivery_order.delete();
    s = env[p].next_idx;
    env[p].corrupt_next = 1;
    for (int i = 0; i < 5; i++) begin
      env[p].queued_lengths.push_back(length);
    end

    // Seven frames on the wire at half the MAC rate, and a reply per frame
    limit = 14.0 * real'(length) * MAC_NS + 6.0 * reply_ns + 1000.0;
    start = $realtime;
    copies = 0;
    while (env[p].delivery_order.size() < 5 && copies <= 2 && $realtime - start < limit) begin
      #(5.0);
      f = env[p].frame(s);
      copies = (f == null) ? 0 : f.mac_sops;
    end
    if (env[p].delivery_order.size() < 5 || copies > 2) begin
      #(1000.0);
      read_counter(p, REPLAYS, later);
      f = env[p].frame(s);
      fail($sformatf("%s frame %0d sent %0d times, %0d of 5 frames delivered in %0.0f ns, REPLAYS up %0d, bound 1",
                     case_name(p, length, reply_ns), seq_of(s), (f == null) ? 0 : f.mac_sops,
                     env[p].delivery_order.size(), $realtime - start, (later - earlier) & 16'hFFFF));
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (env[p].delivery_order[i] != s + i) begin
          fail($sformatf("%s frame %0d delivered as number %0d of 5", case_name(p, length, reply_ns),
                         seq_of(env[p].delivery_order[i]), i + 1));
        end
      end
      if (copies != 2) begin
        fail($sformatf("%s frame %0d delivered after %0d copies, the first replay must deliver it",
                       case_name(p, length, reply_ns), seq_of(s), copies));
      end
      wait_quiet(p, 3000.0);
      #(450.0);
      read_counter(p, REPLAYS, later);
      note($sformatf("%s REPLAYS rose by %0d", case_name(p, length, reply_ns), (later - earlier) & 16'hFFFF));
      if (((later - earlier) & 16'hFFFF) != 1) begin
        fail($sformatf("%s REPLAYS rose by %0d, the bound is 1", case_name(p, length, reply_ns),
                       (later - earlier) & 16'hFFFF));
      end
    end
    env[p].reply_ns = 0.0;
    env[p].auto_ack = 1;
    env[p].auto_nak = 1;
  endtask

  // One pair of frame length and reply latency a port, every latency below
  // the time of one frame on the wire
  task automatic run_nak_fixed_latency();
    int  lengths [PORTS] = '{64, 288, 288, 128, 200, 32, 64, 32};
    real replies [PORTS] = '{52.0, 337.0, 340.0, 134.0, 227.0, 12.0, 55.0, 10.0};
    branches_left = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          fixed_latency_case(q, lengths[q], replies[q]);
          branches_left--;
        end
      join_none
    end
    wait_branches();
    settle_and_count();
  endtask

  // ====================================================================
  // Peer answers to the marker of a replay's cut
  // ====================================================================

  function automatic string cut_case_name(int p, real reply_ns);
    return $sformatf("port %0d, replies %0.1f ns after the word:", p, reply_ns);
  endfunction

  // Two short frames and six of 288 words with TIMEOUT 0. The peer damages
  // the first copy of frame s + 3 and the first copy of s + 4 that reaches
  // it whole, which is the replay's copy, since the replay's start cuts the
  // first. The answer to that cut names s + 3, and NAK(s + 4) must then
  // start a replay of its own.
  task automatic cut_answer_case(int p, real reply_ns);
    int       s;
    int       words;
    int       walks;
    int       replays_before;
    int       replays_after;
    int       timeouts_before;
    int       timeouts_after;
    int       missing;
    bit       marked [2];
    real      start;
    real      limit;
    real      idle;
    llr_frame f;
    wait_quiet(p, 3000.0);
    #(450.0);
    read_counter(p, REPLAYS, replays_before);
    read_counter(p, TIMEOUTS, timeouts_before);
    env[p].auto_ack = 0;
    env[p].auto_nak = 0;
    env[p].reply_ns = reply_ns;
    env[p].delivery_order.delete();
    s     = env[p].next_idx;
    walks = env[p].pulse_times.size();
    words = 0;
    for (int i = 0; i < 8; i++) begin
      env[p].queued_lengths.push_back(i < 2 ? 4 : FRAME_WORDS);
      words += (i < 2) ? 4 : FRAME_WORDS;
    end

    // Every word once, and for each of the two replays the store again and
    // the frame that its start cut, at the MAC rate. Each of the eight
    // frames may wait for a reply, and so may each NAK, with 50 ns of
    // transfers between clocks each time.
    limit = real'(words + 2 * (STORE_WORDS + FRAME_WORDS)) * MAC_NS + 10.0 * (reply_ns + 50.0) + 1000.0;
    start = $realtime;
    marked = '{0, 0};
    while (env[p].delivery_order.size() < 8 && $realtime - start < limit) begin
      #(5.0);
      for (int k = 0; k < 2; k++) begin
        f = env[p].frame(s + 3 + k);
        if (!marked[k] && f != null) begin
          f.corrupt = 1;
          marked[k] = 1;
        end
      end
    end

    if (env[p].delivery_order.size() < 8) begin
      read_counter(p, REPLAYS, replays_after);
      missing = s;
      while (missing < s + 8 && env[p].frame(missing) != null && env[p].frame(missing).delivered) begin
        missing++;
      end
      idle = $realtime - env[p].t_last_tx_word;
      fail($sformatf("%s frames %0d to %0d not delivered in %0.2f us, %s, REPLAYS up %0d",
                     cut_case_name(p, reply_ns), seq_of(missing), seq_of(s + 7), limit / 1000.0,
                     (idle > 100.0) ? $sformatf("mac_tx_valid idle since %0.1f ns", env[p].t_last_tx_word) :
                                      "mac_tx_valid still busy",
                     (replays_after - replays_before) & 16'hFFFF));
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (env[p].delivery_order[i] != s + i) begin
          fail($sformatf("%s frame %0d delivered as number %0d of 8", cut_case_name(p, reply_ns),
                         seq_of(env[p].delivery_order[i]), i + 1));
        end
      end
      note($sformatf("%s frames %0d to %0d delivered, the last %0.1f ns after the first sop, %0d sent %0d times, %0d %0d times",
                     cut_case_name(p, reply_ns), seq_of(s), seq_of(s + 7),
                     env[p].frame(s + 7).t_delivered - env[p].frame(s).t_sop_in, seq_of(s + 3),
                     env[p].frame(s + 3).mac_sops, seq_of(s + 4), env[p].frame(s + 4).mac_sops));
    end

    wait_quiet(p, 3000.0);
    #(450.0);
    read_counter(p, REPLAYS, replays_after);
    read_counter(p, TIMEOUTS, timeouts_after);
    note($sformatf("%s REPLAYS rose by %0d", cut_case_name(p, reply_ns), (replays_after - replays_before) & 16'hFFFF));
    if (env[p].delivery_order.size() != 8) begin
      fail($sformatf("%s %0d deliveries of 8 frames", cut_case_name(p, reply_ns), env[p].delivery_order.size()));
    end
    if (env[p].pulse_times.size() != walks || timeouts_after != timeouts_before) begin
      fail($sformatf("%s a walk ran with TIMEOUT at 0 (%0d sw_nak pulses, TIMEOUTS up %0d)", cut_case_name(p, reply_ns),
                     env[p].pulse_times.size() - walks, (timeouts_after - timeouts_before) & 16'hFFFF));
    end
    if (((replays_after - replays_before) & 16'hFFFF) != 2) begin
      fail($sformatf("%s REPLAYS rose by %0d, one for each of the two damaged copies", cut_case_name(p, reply_ns),
                     (replays_after - replays_before) & 16'hFFFF));
    end
    env[p].reply_ns = 0.0;
    env[p].auto_ack = 1;
    env[p].auto_nak = 1;
  endtask

  // One reply latency a port, all below the time of one 288-word frame on
  // the wire, so that the replay's start always cuts frame s + 4
  task automatic run_nak_cut_answer();
    real replies [PORTS] = '{64.0, 100.0, 160.0, 220.0, 300.0, 80.0, 130.0, 260.0};
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'h0);
    end

    // A written TIMEOUT reaches the core domain within 200 ns
    #(250.0);

    branches_left = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          cut_answer_case(q, replies[q]);
          branches_left--;
        end
      join_none
    end
    wait_branches();

    // Default TIMEOUT back
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'h40);
    end
    settle_and_count();
  endtask

  // ====================================================================
  // Resets asserted between two edges
  // ====================================================================

  function automatic real next_tx_edge(int p, real t);
    real first;
    real count;
    first = TX_PHASE + TX_STEP * real'(p) + MAC_NS / 2.0;
    if (t <= first) begin
      return first;
    end
    count = $ceil((t - first) / MAC_NS - 1.0e-6);
    return first + count * MAC_NS;
  endfunction

  // Offsets before a tx_clk edge, 595 to 1,224 ps
  function automatic real tx_offset(int p, int round);
    return 0.595 + 0.629 * real'((p + 3 * round) % PORTS) / 7.0;
  endfunction

  // Core reset offset ns before a core_clk edge, while port 0 has a word on
  // offer with sw_ready at 1
  task automatic core_reset_between_edges(real offset);
    logic ready_after [PORTS];
    real  start;
    start = $realtime;
    forever begin
      @(posedge core_clk);
      #0.05;
      if (sw_valid[0] === 1'b1 && sw_ready[0] === 1'b1) begin
        break;
      end
      if ($realtime - start > 2000.0) begin
        fail("port 0 offered no word with sw_ready at 1 before the core reset");
        return;
      end
    end
    wait_ns(CORE_NS - 0.05 - offset);
    core_edge_offset = offset;
    core_edge_count  = 0;
    core_edge_watch  = 1;
    resets_left++;
    fork
      begin
        pulse_core_reset(100.3);
        resets_left--;
      end
    join_none
    #0.01;
    for (int p = 0; p < PORTS; p++) begin
      ready_after[p] = sw_ready[p];
    end
    while (core_edge_count == 0) begin
      #0.1;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ready_after[p] !== 1'b0) begin
        fail($sformatf("port %0d: sw_ready is %0b 10 ps after core_rst_n was asserted", p, ready_after[p]));
      end
    end
    while (resets_left > 0) begin
      #1.0;
    end
    core_edge_watch = 0;
  endtask

  function automatic string tx_output_name(bit restart);
    if (restart) begin
      return "mac_tx_restart";
    end
    return "mac_tx_valid";
  endfunction

  // Transmit reset of one port offset ns before a tx_clk edge, once the
  // output is 1 there
  task automatic tx_reset_between_edges(int p, real offset, bit restart);
    real  edge_time;
    real  start;
    logic value;
    logic value_after;
    start = $realtime;
    forever begin
      edge_time = next_tx_edge(p, $realtime + offset + 0.01);
      wait_ns(edge_time - offset - $realtime);
      value = restart ? mac_tx_restart[p] : mac_tx_valid[p];
      if (value === 1'b1 && mac_tx_ready[p] === 1'b1) begin
        break;
      end
      if ($realtime - start > 2000.0) begin
        fail($sformatf("port %0d: %s never 1 with mac_tx_ready at 1 before the transmit reset", p,
                       tx_output_name(restart)));
        return;
      end
    end
    tx_edge_offset[p] = offset;
    tx_edge_count[p]  = 0;
    tx_edge_watch[p]  = 1;
    tx_rst_n[p] = 1'b0;
    env[p].on_tx_reset_assert();
    #0.01;
    value_after = restart ? mac_tx_restart[p] : mac_tx_valid[p];
    wait_ns(offset + 0.1);
    if (value_after !== 1'b0) begin
      fail($sformatf("port %0d: %s is %0b 10 ps after tx_rst_n was asserted", p, tx_output_name(restart),
                     value_after));
    end
    wait_ns(50.0 - offset - 0.11);
    tx_rst_n[p] = 1'b1;
    env[p].on_tx_reset_release();
    tx_edge_watch[p] = 0;
  endtask

  // APB reset offset ns before the apb_clk edge that would complete a write
  // in its access phase
  task automatic apb_reset_between_edges(real offset);
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1;
    @(posedge apb_clk);
    #0.1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = ADDR_TICK;
    apb_pwdata  = 32'h0000_0123;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1) begin
      fail("apb_pready is not 1 in the access phase before the APB reset");
    end
    wait_ns(APB_NS - 0.1 - offset);
    apb_edge_offset = offset;
    apb_edge_count  = 0;
    apb_edge_watch  = 1;
    resets_left++;
    fork
      begin
        pulse_apb_reset(200.3 + offset);
        resets_left--;
      end
    join_none
    @(posedge apb_clk);
    #0.1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    while (resets_left > 0) begin
      #1.0;
    end
    apb_edge_watch = 0;
    apb_busy       = 0;
    t_apb_done     = -1.0;
  endtask

  task automatic run_reset_edge();
    real         core_offsets [4] = '{0.131, 0.382, 0.633, 0.884};
    real         apb_offsets [4]  = '{0.131, 2.5, 5.0, 9.7};
    logic [31:0] data;
    int          counts [PORTS];

    // Core reset with sw_ready at 1, then a transmit reset of every port
    // under the restart request that follows it
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 4, 40);
      env[p].confirm_delay_cycles = 80;
    end
    for (int round = 0; round < 4; round++) begin
      #(100.0);
      core_reset_between_edges(core_offsets[round]);
      branches_left = PORTS;
      for (int p = 0; p < PORTS; p++) begin
        fork
          automatic int q = p;
          begin
            while (mac_tx_restart[q] !== 1'b1) begin
              @(posedge core_clk);
            end
            #(2.0);
            tx_reset_between_edges(q, tx_offset(q, round), 1);
            branches_left--;
          end
        join_none
      end
      wait_branches();
      wait_handshakes(3000.0);
      for (int p = 0; p < PORTS; p++) begin
        wait_delivered(p, 0, 3000.0);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      env[p].confirm_delay_cycles = 4;
    end

    // Transmit resets with the MAC taking words, and beside them APB resets
    // in the access phase of a write, each followed by an access in its
    // first cycle and the defaults read back
    branches_left = 2;
    fork
      begin
        for (int round = 0; round < 2; round++) begin
          #(100.0);
          tx_resets_left = PORTS;
          for (int p = 0; p < PORTS; p++) begin
            fork
              automatic int q = p;
              begin
                tx_reset_between_edges(q, tx_offset(q, round + 4), 0);
                tx_resets_left--;
              end
            join_none
          end
          while (tx_resets_left > 0) begin
            #1.0;
          end
          for (int p = 0; p < PORTS; p++) begin
            counts[p] = env[p].delivered_count;
          end
          #(350.0);
          for (int p = 0; p < PORTS; p++) begin
            if (env[p].delivered_count == counts[p]) begin
              fail($sformatf("port %0d: no frame delivered in the 350 ns after a transmit reset", p));
            end
          end
        end
        branches_left--;
      end
      begin
        for (int round = 0; round < 4; round++) begin
          reg_write(ADDR_TICK, 32'h0000_03E8);
          reg_write(ADDR_TIMEOUT + 12'(4 * round), 32'h0000_0777);
          apb_reset_between_edges(apb_offsets[round]);
          reg_read(ADDR_TICK, data);
          reg_read(ADDR_TIMEOUT + 12'(4 * round), data);
        end
        branches_left--;
      end
    join_none
    wait_branches();
    settle_and_count();
  endtask

  // ====================================================================
  // Registers
  // ====================================================================

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] invalid [12] = '{12'h00C, 12'h01C, 12'h040, 12'h0FC, 12'h180, 12'h800, 12'hFFC, 12'h001, 12'h002,
                                  12'h003, 12'h022, 12'h10E};
    logic [11:0] writable [$];
    int          counts [PORTS];
    int          base;
    real         delay;

    // Defaults after reset, counters included
    read_config();
    read_all_counters();

    // Every writable register, all ones and a pattern
    writable.push_back(ADDR_TICK);
    writable.push_back(ADDR_ENABLE);
    for (int p = 0; p < PORTS; p++) begin
      writable.push_back(ADDR_TIMEOUT + 12'(4 * p));
    end
    foreach (writable[i]) begin
      reg_write(writable[i], 32'hFFFF_FFFF);
      reg_read(writable[i], data);
      reg_write(writable[i], 32'h5A5A_A5A5 ^ 32'(i));
      reg_read(writable[i], data);
    end
    regs.set_defaults();
    reg_write(ADDR_TICK, 32'h3E7);
    reg_write(ADDR_ENABLE, 32'hFF);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_TIMEOUT + 12'(4 * p), 32'h40);
    end

    // Writes to read-only registers and accesses to no register
    reg_write(ADDR_ID, 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_COUNTERS + 12'(16 * p + 4 * (p % 4)), 32'hFFFF_FFFF);
    end
    foreach (invalid[i]) begin
      reg_read(invalid[i], data);
      reg_write(invalid[i], 32'h0000_0000);
    end
    read_config();

    // Writes during a configuration transfer: the last value wins
    random_traffic(0);
    for (int p = 0; p < PORTS; p++) begin
      env[p].len_max = 64;
    end
    #(300.0);
    reg_write(ADDR_ENABLE, 32'h0F);
    reg_write(ADDR_ENABLE, 32'hF0);
    #(250.0);
    for (int p = 0; p < PORTS; p++) begin
      counts[p] = env[p].next_idx;
    end
    #(800.0);
    for (int p = 4; p < PORTS; p++) begin
      if (env[p].next_idx == counts[p]) begin
        fail($sformatf("port %0d: not admitting after ENABLE was written 0x0F and then 0xF0", p));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_read(ADDR_COUNTERS + 12'(16 * p + 4 * FRAMES), data);
    end
    reg_write(ADDR_ENABLE, 32'hFF);

    // TICK and TIMEOUT written back to back, then one walk on port 4
    reg_write(ADDR_TICK, 32'd9);
    reg_write(ADDR_TIMEOUT + 12'd16, 32'd5000);
    reg_write(ADDR_TIMEOUT + 12'd16, 32'd40);
    env[4].traffic_on = 0;
    wait_quiet(4, 5000.0);
    #(300.0);
    env[4].auto_ack = 0;
    base = env[4].next_idx;
    env[4].queued_lengths.push_back(5);
    wait_walks(4, 1, 3000.0);
    delay = cycles_between(env[4].frame(base).t_sop_in, env[4].walk_first_times[0]);
    if (delay < 388.0 || delay > 415.0) begin
      fail($sformatf("port 4: walk began %0.0f cycles after the frame with TICK 9 and TIMEOUT 40", delay));
    end
    env[4].auto_ack = 1;
    settle_and_count();
    read_config();
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  task automatic start_up();
    #(0.2);
    branches_left = 3;
    fork
      begin
        pulse_core_reset(100.0);
        branches_left--;
      end
      begin
        pulse_apb_reset(200.0);
        branches_left--;
      end
      begin
        pulse_port_resets(1, 1, 50.0);
        branches_left--;
      end
    join_none
    wait_branches();
    wait_handshakes(3000.0);
  endtask

  // NAK of each of the first twelve frames after the start-up resets, one
  // at a time, before a thirteenth is sent. Slots that no frame has written
  // yet hold only the key that reset gave them, so a key that reset missed
  // would match one of these NAKs from a random start state.
  task automatic first_frames_nak();
    int frames;
    frames        = 12;
    branches_left = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int  q = p;
        automatic real start;
        begin
          env[q].auto_ack = 0;
          env[q].auto_nak = 0;
          for (int i = 0; i < frames; i++) begin
            env[q].queued_lengths.push_back(1);
          end
          wait_delivered(q, frames - 1, 3000.0);
          for (int k = 0; k < frames; k++) begin
            env[q].inject(1, k, 0.0, 0);
            start = $realtime;
            while (env[q].frame(frames - 1).mac_sops < k + 2) begin
              if ($realtime - start > 1000.0) begin
                fail($sformatf("port %0d: NAK of frame %0d after start-up not replayed", q, k));
                break;
              end
              #(5.0);
            end
          end
          env[q].auto_ack = 1;
          env[q].auto_nak = 1;
          wait_quiet(q, 3000.0);
          branches_left--;
        end
      join_none
    end
    wait_branches();
  endtask

  // With every ACK held, one-word frames fill the window until a sop waits
  // 40 cycles with mac_tx_ready high, after the first frame was admitted
  // (the port admits nothing until its configuration arrives). The frames
  // admitted by then are the
  // depth, which every port must agree on and the specification bounds.
  task automatic measure_window_depth();
    int  depth [PORTS];
    int  base [PORTS];
    real start;
    bit  waiting;
    for (int p = 0; p < PORTS; p++) begin
      base[p]         = env[p].next_idx;
      env[p].auto_ack = 0;
      for (int i = 0; i <= DEPTH_MAX; i++) begin
        env[p].queued_lengths.push_back(1);
      end
    end
    start   = $realtime;
    waiting = 1;
    while (waiting) begin
      @(posedge core_clk);
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if ((env[p].sop_wait < 40 || env[p].next_idx == base[p]) && env[p].queued_lengths.size() > 0) begin
          waiting = 1;
        end
      end
      if (waiting && $realtime - start > 2000.0) begin
        fail("window depth: admission never stopped with every ACK held");
        break;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      depth[p] = env[p].next_idx - base[p];
      env[p].queued_lengths.delete();
      env[p].inject(0, env[p].next_idx - 1, 0.0, 0);
      env[p].auto_ack = 1;
      if (depth[p] != depth[0]) begin
        fail($sformatf("port %0d: window of %0d descriptors, port 0 has %0d", p, depth[p], depth[0]));
      end
    end
    if (depth[0] < DEPTH_MIN || depth[0] > DEPTH_MAX) begin
      fail($sformatf("window of %0d descriptors, outside %0d to %0d", depth[0], DEPTH_MIN, DEPTH_MAX));
    end
    window_depth = depth[0];
    note($sformatf("window depth %0d, measured at every port", window_depth));
    for (int p = 0; p < PORTS; p++) begin
      wait_quiet(p, 3000.0);
    end
  endtask

  task automatic finish_run();
    for (int p = 0; p < PORTS; p++) begin
      env[p].final_check();
    end
    if (error_count > 0) begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
    end else begin
      $display("run %s passed at %0.0f ns", test_name, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Watchdog, started once the main block has set its length at time 0
  initial begin
    #1.0;
    wait_ns(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns + 1.0));
  end

  initial begin
    core_rst_n  = 1'b1;
    apb_rst_n   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    for (int p = 0; p < PORTS; p++) begin
      tx_rst_n[p]       = 1'b1;
      rx_rst_n[p]       = 1'b1;
      tx_edge_watch[p]  = 1'b0;
      tx_edge_count[p]  = 0;
      tx_edge_offset[p] = 0.0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scale=%f", scale));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("verbose=%d", verbose));
    data_seed = data_seed ^ mix64(seed);
    rng  = new(seed ^ 64'h7E57);
    regs = new();
    for (int p = 0; p < PORTS; p++) begin
      env[p] = new(p, seed);
    end
    case (test_name)
      "workload":           watchdog_ns = 45000.0;
      "reset_sweep_config": watchdog_ns = 30000.0;
      default:              watchdog_ns = 25000.0;
    endcase
    watchdog_ns = watchdog_ns * (scale > 1.0 ? scale : 1.0);
    bench_ready = 1;

    start_up();
    if (test_name == "reset_core") begin
      first_frames_nak();
    end
    measure_window_depth();

    // Runs named in a list separated by commas follow each other after one
    // start-up, because sign-off takes at most twelve runs of a bench
    run_names.push_back("");
    foreach (test_name[i]) begin
      if (test_name[i] == ",") begin
        run_names.push_back("");
      end else begin
        run_names[run_names.size() - 1] = {run_names[run_names.size() - 1], test_name.substr(i, i)};
      end
    end
    foreach (run_names[i]) begin
      case (run_names[i])
        "workload":           run_workload();
        "acknak":             run_acknak();
        "timeout":            run_timeout();
        "reset_core":         run_reset_core();
        "reset_port":         run_reset_port();
        "reset_sweep_fifo":   run_reset_sweep_fifo();
        "reset_sweep_config": run_reset_sweep_config();
        "registers":          run_registers();
        "window":             run_window();
        "protocol":           run_protocol();
        "nak_fixed_latency":  run_nak_fixed_latency();
        "reset_edge":         run_reset_edge();
        "nak_cut_answer":     run_nak_cut_answer();
        default:              fail($sformatf("unknown run %s", run_names[i]));
      endcase
    end
    finish_run();
  end

endmodule
