.. ----------------------------------------------------------------------
.. llr_slice_route_6.rst    Slice trial with the new scan stitch
.. ----------------------------------------------------------------------

=====================================
llr_slice route, trial 6
=====================================

1 Purpose
=========

This trial took the slice from synthesis to GDS at 4 threads, from the checkout of commit ``c1f57ee``, on the views
of partition run ``llr_port_route_5``, as trial ``llr_slice_grt_5`` did. It judges the scan stitch's new order and
reads the setup paths after global routing, ahead of the release run. No sign-off ran on it.

2 Scan hops
===========

Trial 5 failed the scan hop check by one hop of 186.8 um, from ``u_status_sync.status[374]`` in the north strip at
(457.1, 135.5) um to ``u_config_sync.config_hold[96]`` at (344.5, 209.8) um, in the bank channel of column 4. The
stitch orders each run of one domain in one column by nearest neighbour from the previous run's end. That order
leaves a run's stragglers to its end, and this run ended at the east edge of column 5, a column's width from the
next run. The stitch now improves each chain by 2-opt moves that reverse a stretch inside one run, judged on the
whole chain's length. The runs stay whole and in order, so the domains and lockups are unchanged (64 latches).

The check on the placed slice of this trial passes:

.. code-block:: text

   chain 0    726 hops  longest  114.5 um  u_status_sync.status\[289\]$_SDFF_PN0_ -> u_config_sync.config_hold\[96\]$_DFF_P_/SI
   chain 2    726 hops  longest  154.5 um  g_store\[0\].u_capture.capture_0\[42\]$_DFF_P_ -> scan_out[2]
   SCAN HOPS PASS: longest 154.5 um, 0 hops over 175.0 um

The longest hops are now the last ones, from the capture registers of column 0 to the ``scan_out`` pins.

3 Setup after global routing
============================

The setup misses that repair met after the tree and after global routing are all on the ``mac_tx_*_P`` outputs.
Repair closed them by swapping threshold voltage on the output buffers:

.. code-block:: text

   tree:            41 endpoints, worst -9.157 ps (mac_tx_seq_0[1]), final +0.054 ps
   global routing:  53 endpoints, worst -2.045 ps (mac_tx_data_1[92]), final +0.001 ps

The worst path after repair reads at SS (ps):

.. code-block:: text

      7.4    7.4 ^ tx_clk_0 (in)
     29.4   36.7 ^ tx_clk_0_entry/Y (BUFx24_ASAP7_75t_L)
      2.3   39.1 ^ u_port_0/tx_clk (llr_port)
    520.5  559.6 ^ u_port_0/mac_tx_seq[3] (llr_port)
     37.9  597.7 ^ output4560/Y (BUFx3_ASAP7_75t_L)
      1.6  599.3 ^ mac_tx_seq_0[3] (out)
   1280.0 - 40.0 uncertainty - 640.0 output delay = 600.0 required, slack +0.7

The partition's arc takes 520.5 ps of the 600 ps that the MAC leaves, and the slice's clock entry and output buffer
the remaining 79.5 ps, as the constraints document's split gives them. The slice has no logic on these paths, so
its only margin lies in the buffers' size and the routes' length.

4 Detailed routing, not finished
================================

Detailed routing at 4 threads ended its pass 0 with 11,483 markers, at about 30 minutes a pass. The machine was
shut down during a later pass, and the trial's build folder was lost with it. The trial has no routed database, no
ECO result and no sign-off run; the figures above, from its placement, tree and global routing, are all that it
gave. The release run rebuilt the slice from a clean checkout in its place (record ``release_1.rst``).
