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

``signoff run signoff/llr_slice.toml -j 6`` on the GDS (output ``build/signoff/llr_slice``). The run was ended after 12 minutes by the
kernel's out-of-memory killer during DRC, with the sign-off process at 41 GB of the machine's 47 GB while flat
timing and a scan simulation ran beside it. Before that, lock, placement, size, grid, structure, design,
parasitics, corners, routing, crossings, power and electrical passed (the last three failing only on pending rows
that were then removed), and slack was open on hold: -4.2 ps at FF in both modes on 4 endpoints, from the
``sw_sop_P`` ports of columns 2, 3, 5 and 6 to their partition pins.

A second run of the remaining groups without DRC (``-j 4``, output ``build/signoff/llr_slice.rest``) had passed
equiv, macros, bench and coverage, and rtl but for its pending row, when this record was written. LVS is open with
17 shorts, and IR with a VDD drop of 8.78% (limit 2.5%) at one spot in the store row, 61.5 mV at ``place10863``
(116.9, 191.4 um), where the flow's own analysis had read 11.18%. Mutants (which CI runs at both levels), gate-level simulation, clocks, the SDC
groups, levels, goals and the record had not been reached, and DRC was not run again.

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
