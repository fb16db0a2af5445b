.. ----------------------------------------------------------------------
.. llr_port_place_3.rst    Partition placement with registered inputs
.. ----------------------------------------------------------------------

=====================================
llr_port placement, run 3
=====================================

1 Purpose
=========

The second placement of ``llr_port`` missed setup at the slow corner by 103.4 ps. Every failing path started at a
``cfg_*`` or ``timer_tick`` port, whose 500 ps input delay left half a period for the decode into the descriptor
window and the replay reader. Register-to-register paths had 193 ps of slack. The RTL now registers
``cfg_enable``, ``cfg_timeout`` and ``timer_tick`` at the partition edge, and this run checks that the misses are
gone. The placement target is a slow-corner WNS no worse than -50 ps (5% of the period), with scan flops, clock
gates, OCV and uncertainty in.

2 Run
=====

The partition was synthesized, floorplanned and placed with ``make place-port``, then checked with
``check-setup-port``, ``check-floorplan-port``, ``report-port`` and ``images-port``. The flow SDC also carried the
new ``scan_en`` multicycle (ten core periods for setup, hold on the launch edge). The tool reported:

.. code-block:: text

   [INFO FLW-0910] Partition outline 76.464 x 132.300 um, 486 rows, scan cell area 6121.6 um2 at 62%.
   [INFO FLW-0903] Scan swap: 11041 flops to SDFH, 804.9 um2 added, 6 flops left unscanned.
   [INFO FLW-0934] Scan: 11041 flops in 8 chains of up to 1382, 17 lockup latches
   [INFO GPL-0042] Number of overflowed tiles: 120 (0.39%)
   FLOW CHECK PASSED: llr_port after placement
   FLOORPLAN CHECK PASSED: llr_port

3 Result
========

Setup is met with margin. The worst path is now from ``sw_sop`` into the register behind ``sw_ready``, a port
path of the core stream, followed by the ``scan_en`` paths into flops of the MAC clocks. The crossing bound
of one core period (a set_max_delay, which takes precedence over the multicycle) still covers those, while
``scan_en`` paths into ``core_clk`` flops now have ten periods (8.4 ns of slack at worst). The table gives the worst setup paths at the slow corner.

=================  ===========================================  ===========
Startpoint         Endpoint                                     Slack (ps)
=================  ===========================================  ===========
``sw_sop``         ``u_ingress.sw_ready`` D                     52.3
``scan_en``        ``u_tx_fifo.rd_data[139]`` SE                79.1
``scan_en``        ``u_rx_fifo.u_rd_request_sync.stage_first``  79.5
``scan_en``        ``u_tx_fifo.rd_data[39]`` SE                 79.7
``mac_tx_ready``   ``u_tx_fifo.rd_data[191]`` D                 109.6
=================  ===========================================  ===========

The worst hold slack at the fast corner is -0.1 ps, on ``sw_data`` into ``u_ingress.word_data``. Clocks are ideal
at this stage and the flow repairs hold only after the clock tree, so this figure is not a miss yet.

The following table compares the run with the one before it.

==============================  ===========  ===========
Figure                          Run 2        Run 3
==============================  ===========  ===========
Cells                           32,488       32,563
Cell area (um2)                 6,107.0      6,125.9
Utilization, taps included      61.9%        61.5%
SLVT share of cells             5.1%         6.7%
Setup WNS, slow (ps)            -103.4       +52.3
Setup TNS, slow (ps)            -11,959.7    0.0
Hold WNS, fast (ps)             -0.2         -0.1
==============================  ===========  ===========

4 Not checked
=============

The run stops at placement: no clock tree, routing, DRC or extracted timing. The partition's early sign-off run
(``signoff run signoff/llr_port.toml --early`` on this database) gave SIGNOFF PARTIAL with lock, placement,
constrained, exceptions and sdc passing. Its first attempt failed exceptions, because the pair of tx_clk to rx_clk
exceptions matched no path: the chains pass between the MAC domains from rx_clk to tx_clk only. The functional SDC
now bounds that direction alone.
