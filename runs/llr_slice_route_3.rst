.. ----------------------------------------------------------------------
.. llr_slice_route_3.rst    Slice on partition run 4, leaves balanced
.. ----------------------------------------------------------------------

=====================================
llr_slice detailed routing, run 3
=====================================

1 Run
=====

The slice was built by ``make gds-slice`` at 8 threads, from synthesis on, on the views of partition run
``llr_port_route_4`` (core latency 248.7 ps at SS), with the flow of commit cf47618. Two changes to the tree step
came from the flat clock check of run ``llr_slice_route_2``, which found the slice's own flops from 351.6 to
625.3 ps against partition flops near 600 ps:

- Each clock leaf is padded to its column's partition flops, not each branch as a whole. The tree builder puts
  gated and ungated registers of one branch on trees of their own, so one branch held leaves far apart in time.
- Each clock gate whose registers span columns is copied into every column that holds some of them, and each copy
  hangs on its column's store branch. The snapshot gate of ``u_status_sync`` became 8 gates (514 registers) and the
  gate of ``u_config_sync`` 6 (152 registers).

Tested on run 2's placement with the views of partition run ``llr_port_route_3`` before this run, the two changes took the slice's own flops
from 432.0 to 733.1 ps down to 582.9 to 611.3 ps at SS, with placement parasitics.

2 Flow
======

The tree step copied the two gates and padded 279 leaves with 733 buffers in all:

.. code-block:: text

   [INFO FLW-0953] clock gate u_status_sync.u_snapshot_gate.u_icg: 7 copies, ...
   [INFO FLW-0953] clock gate u_config_sync.u_config_gate.u_icg: 5 copies, ...
   [INFO FLW-0961] core_clock_north: 2 leaves, 40 pads, leaves at 585.6 to 586.2 ps against 579.1 ps
   [INFO FLW-0961] core_clock_store_4: 29 leaves, 72 pads, leaves at 566.2 to 587.3 ps against 578.4 ps
   [INFO FLW-0961] core_clock_bank_0: 1 leaves, 2 pads, leaves at 552.1 to 552.1 ps against 560.6 ps
   [INFO RSZ-0032] Inserted 1757 hold buffers.

Hold repair after the tree added 1,757 buffers, against 3,184 in run 2. Detailed routing converged in 46 minutes
(passes 0 to 6: 10,805, 1,638, 1,343, 24, 9, 9, 0 violations).

The ECO stage then found, on the extracted routed layout:

.. code-block:: text

   ECO before slow: setup worst -8.4 ps, ... 1 failing; hold worst 18.0 ps; slew 51
   ECO before fast: hold worst -6.4 ps, total -58.6 ps, 26 failing; slew 65
   ECO: 354 cells added, 1 resized, 709 nets to reroute
   ECO after slow: setup worst 7.1 ps, total 0.0 ps, 0 failing; hold worst 25.6 ps; slew 0
   ECO after fast: hold worst -4.4 ps, total -13.7 ps, 4 failing; slew 0
   ECO: detailed routing ends with 374 violations

The router twice stopped on a pin without an access point (DRT-1231, on a scan-enable and a scan-input pin of
capture registers), so the ECO destroyed those nets' wires and routed again from the first pass. The last attempt
stood at 374 violations from its fifth pass to its last: 331 of them are M1 and M2 spacing, 183 against VDD or
VSS, spread over the store row. The routed base before the ECO had none.

The final layout holds 26,370 cells of the slice's own (3,955 um2, without taps and fill), 2,351 of them hold
buffers. The flow's final report read a VDD drop of 11.18% at one spot (average 2.5 mV) and 0.88% on VSS, as in
run 2 (10.17% and 0.85%).

3 Sign-off
==========

A first ``signoff run signoff/llr_slice.toml -j 6`` (output ``build/signoff/llr_slice``) was ended after 12 minutes
by the kernel's out-of-memory killer during DRC, with the sign-off process at 41 GB of the machine's 47 GB while flat
timing and a scan simulation ran beside it.

The whole run was then made alone: ``signoff run signoff/llr_slice.toml -j 4 --record`` (output
``build/signoff/llr_slice``, 76 minutes, the sign-off process at 9.5 GB at most). Its verdict was SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL llr_slice (not signed off): 18 passed; failed: gatesim, sdc, constrained, exceptions, goals,
   record; open: ir, drc, lvs, slack, clocks, levels

The six failed groups passed every check of their own and failed only on their pending rows, which had been written
for the groups that the first run had not reached; the rows were then removed. The open groups:

- slack: hold -4.2 ps at FF in both modes on 4 of 20,102 endpoints, ``sw_sop_P`` of columns 2, 3, 5 and 6 to their
  partition pins. Setup +6.9 ps (func, SS); hold +25.6 ps at SS.
- clocks: clock slew at TT up to 198.44 ps (limit 60) on 435 of 5,678 clock pins. The worst are leaves of the tree
  builder's APB and status trees, one of 38 registers over 237 um of the store channel, and the bank clock pins,
  which a BUFx4 in the store channel drove over 88 um (226 to 323 ps at SS). Port skew of core_clk at SS: 69.1 ps
  (limit 50), the north register ``u_timer.count[11]`` at 594.8 ps against a mean of 525.7 ps at the port
  registers.
- drc: 717 markers in 9 rules (M4.S.2 202, V4.S.1-2-3 185, M5.S.2 164, M4.AUX.3 92, M4.S.1 38, V5.S.1-2-3 20,
  M6.S.2 12, V3.W.1 3, V3.S.2 1). The M4 bends and V4 spacing lie along the partitions' north edge (y 140.1 to
  140.7 um), where the slice's wires reach the partition pins; the rest lie inside the partitions, at their own
  markers.
- lvs: 17 shorts, one of them joining VDD, VSS, ``g_store[0].u_bank_0.wdata[160]`` and
  ``g_store[0].u_capture.st_rdata[202]``. Run ``llr_slice_route_4``, routed anew, has the same 17 shorts
  between the same nets, so they do not come from this run's router markers; their cause has not been traced.
- ir: 8.78% on VDD (limit 2.5%), 61.5 mV at ``place10863`` (116.9, 191.4 um) in the bank channel of column 1.
- levels: the partition's sign-off report (run ``llr_port_route_4``) says FAIL.

Figures of the run: 258,004 cells over both levels, 216.4 mW (202.8 mW of it in the banks' typical-only model),
wire 723,494 um, core_clk mean arrival at the slice's registers 525.7 ps at SS.

4 Project checks
================

The scan shift simulation passed all 8 chains of the slice, which run through the partitions (11,764 flops at
most, with 18 to 26 lockup latches each).

Flat timing of both final netlists, with each partition copy's parasitics, passed hold in func at SS (+24.4 ps)
and FF (+6.4 ps), and shift at SS (setup +801.0 ps, hold +27.7 ps) and FF (hold +7.7 ps). Func setup at SS misses
by 83.9 ps in two groups of paths:

- From ``mac_tx_ready_P`` into ``u_tx_fifo.rd_data`` of each column (to -83.5 ps). The slice's hold repair put six
  BUFx2 (about 180 ps) behind the port, since its budget counts from the tx clock's edge at the port and the
  partition's registers see that clock about 155 ps later.
- From the ``sw_*`` ports into ``u_ingress.sw_ready`` (to -75.1 ps in column 1). The slice's input buffer takes
  77 ps of the 70 ps that the budgets leave it, and the capture register's clock arrives 72 ps before the mean
  that the port delay counts from.

The clock budget script read:

==========================================  ==============  ==============  ===========
Figure                                      SS              FF              Limit
==========================================  ==============  ==============  ===========
Core insertion to a partition register      580.2 ps        392.0 ps        595 ps
tx and rx insertion                         154.2, 196.7    97.0, 121.2     350 ps
Core skew in a partition, flat              79.3 ps         60.3 ps         80 ps
Core skew across the hierarchy              169.6 ps        107.3 ps        100 ps
==========================================  ==============  ==============  ===========

Across the hierarchy the earliest sinks are the SRAM clock pins (426.8 ps at SS, at ``g_store[0].u_bank_1``), which
the tree step had estimated at 552 ps with placement parasitics, and the latest a top register of ``u_timer``
(596.4 ps). Run 2 had read 301.9 ps of skew and 630.3 ps of insertion.

The cell budget script (``make check-cell-budget``) read both levels' final layouts and sign-off reports (runs
``llr_port_route_4`` and this one): hold-buffer area 3.10% in the partition (2,850 buffers, 207.8 of 6,706.0 um2)
and 4.33% at the slice (2,351 buffers, 171.4 of 3,955.1 um2), SLVT cells 5.89% and 1.60%, partition utilization
67.33%, widest channel 9.96 um, all passing; static drop over both levels 9.13% on VDD (limit 3%) and 2.13% on
VSS, so the script's verdict is CELL BUDGET FAIL.
