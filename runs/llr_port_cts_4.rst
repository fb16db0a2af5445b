.. ----------------------------------------------------------------------
.. llr_port_cts_4.rst    Partition clock gates beside their registers
.. ----------------------------------------------------------------------

=====================================
llr_port clock tree, run 4
=====================================

1 Purpose
=========

Run ``llr_port_route_4`` left 4,489 of its 6,977 routing markers in the window's clock-gate cluster, where cells
filled 95% of the area. These trials found where that density comes from and rebuilt the gated part of the tree.
Every trial started from the same placement of the partition at window depth 32 (the current flow, placement
density 0.66) and ran the tree step and global routing at 4 threads. Figures are read with the SDC's own latency
procedure at SS, on placement parasitics after the tree step and on global-route parasitics after global routing.
The reference is the current flow's tree on the same placement.

2 Diagnosis
===========

The placement holds no clock gate in the hottest 10 um square of the current flow (x 55 to 65 um, y 75 to 85 um), and
the tree step puts 28 there. The tree builder moves every gate that is not fixed to the centre of its registers'
box, and builds a tree of its own under each gate with its root at the centre of the same box. The window's slots
spread their 15 or 16 registers over the same rows, so the boxes of all slots share nearly one centre, and so do the 16
FIFO rows (288 registers each over the whole partition) and the 6 replay entries. The gates, the ``BUFx24`` roots
of their trees and the first leaves then stack in a few spots:

.. code-block:: text

   [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
   [INFO CTS-0011]  Clock net "core_clk" for macros has 88 sinks.
   [INFO CTS-0010]  Clock net "u_tx_fifo.g_row\[9\].u_row_gate.gated_clk" has 288 sinks.
   [INFO CTS-0036]  inserted 16 delay buffers

The following table shows the cells of that square before and after the tree step.

=======================  ===============  ===================  ==================
Cells (um2, % of area)   Placement        Current tree         Trial 3
=======================  ===============  ===================  ==================
Clock buffers            none             21.8 (54 cells)      3.6 (24 cells)
Clock gates              none             7.3 (28 cells)       5.0 (19 cells)
Hold buffers             none             1.5                  0.9
Flops, logic, buffers    60.8             59.3                 60.8
Total                    60.8%            90.0%                70.3%
=======================  ===============  ===================  ==================

Over the window's whole cluster (x 40 to 65 um, y 50 to 85 um) the current tree took the area from 63.8% to 74.6%,
of which 9.2 points are clock buffers. Across the partition, 15 squares of 5 um were over 90% after the tree.

3 Fix
=====

``flow/llr_port/clock_pre.tcl`` runs ahead of the tree builder. It splits the registers of each gate into groups
of at most 16 within 40 um (width plus height), by halving along the longer side of their box. Each group gets a
copy of the gate, with the same enable and test enable, and one ``BUFx6f`` at the group's centre that drives the
group. The copies are then fixed and their nets are skipped, so that the tree builder neither moves nor copies
them and builds no tree below them. The enable nets are buffered before the tree is built. The tree builder then
builds only the trunk, which feeds the free registers (leaves of 16 within 60 um) and the gate copies (leaves of 8
within 40 um), from a ``BUFx12f`` root with ``BUFx8`` and ``BUFx12f`` buffers. No ``BUFx24`` is left in the tree.

``flow/llr_port/clock_balance.tcl`` runs first in the POST hook. It compares the mean arrival of the gated and free
registers of each clock and puts ``BUFx4`` pads ahead of the earlier side's top buffer, taking a pad back if it
overshoots. The two sides of the core clock came out of the tree builder within 0.7 ps of each other, so no pad is
placed there.

4 Trials
========

Trial 1 had each gate copy drive its group directly (``ICGx2``, groups within 20 um). Its output is weak (97 ps of
clock slew at SS on 16 registers), and 4,200 clock pins were over 60 ps. Trial 2 added the leaf buffer; the gate
copies' own clock pins then reached 80 ps under trunk leaves of 16 gates within 60 um. Trial 3 took leaves of 8
gates within 40 um and groups within 40 um. Trial 4 also resized each leaf driver by one step towards its clock's
median leaf, which made the core skew worse (36.7 ps against 33.4 ps) and raised the slew on the MAC clock's
trunk, so it was dropped.

The following table compares the trials after the tree step.

=================================  ===============  ============  ============  ============  ============
Figure (SS, after the tree)        Current tree     Trial 1       Trial 2       Trial 3       Trial 4
=================================  ===============  ============  ============  ============  ============
Gate copies                        none             1,248         856           794           794
Core insertion (ps)                271.0 to 326.9   217.1-263.7   221.6-258.5   221.5-255.0   223.2-259.9
Core skew (ps)                     55.9             46.7          36.9          33.4          36.7
MAC clock skew, tx / rx (ps)       26.2 / 25.6      24.9 / 16.3   28.3 / 14.0   28.3 / 31.3   29.2 / 10.5
Clock pins over 60 ps              151              4,200         954           10            14
BUFx24 / BUFx12f / BUFx8           329 / 8 / 590    0 / 45 / 212  0 / 45 / 187  0 / 45 / 239  0 / 97 / 195
Hold buffers                       3,172            2,307         2,238         1,961         1,979
5 um squares over 90%              15               4             8             4             4
Cell area (um2)                    5,937            6,033         6,035         5,999         6,003
=================================  ===============  ============  ============  ============  ============

In trial 3 the one pad on the receive clock overshot (9.9 ps late became 21.8 ps early), which gave its 31.3 ps;
the pad is now taken back in that case, as trial 4 shows (10.5 ps). The clock pins still over 60 ps in trial 3 are
the inputs of the three root buffers (64 to 85 ps, set by the SDC's port driver) and seven trunk and delay buffer
inputs at 61 to 70 ps. No register or gate clock pin is over 60 ps at SS.

The following table compares trial 3 with the current tree after global routing.

=================================  ===============  ============
Figure (SS, global routing)        Current tree     Trial 3
=================================  ===============  ============
Core insertion (ps)                274.9 to 331.6   226.7-254.4
Core skew (ps)                     56.8             27.7
MAC clock skew, tx / rx (ps)       17.9 / 21.4      19.9 / 30.4
Clock pins over 60 ps              43               4
Overflow, usage                    0, 29.24%        0, 28.82%
Hold buffers added                 206              122
Setup, hold slack (ps)             +27.4, +1.7      +3.1, +9.5
=================================  ===============  ============

The committed settings are those of trial 3 with the overshooting pad taken back. From the same placement they
gave the same core tree (27.7 ps of skew after global routing), 15.0 ps on the receive clock and 19.7 ps on the
transmit clock, 1,935 hold buffers at the tree step and 119 more at global routing, no overflow (28.81% usage),
setup +3.1 ps and hold +10.0 ps.

The worst setup path of trial 3 runs from ``sw_valid`` to ``u_ingress.sw_ready``, the endpoint that setup repair
starts from at the tree step in every trial (-30.5 ps in trial 3).

The core insertion is at most 255 ps at SS of the 595 ps from the slice's root, which leaves 340 ps for the slice's
trunk.

5 Routing
=========

Detailed routing of trial 3 ran with the router's own iteration count (the end-iteration cut left out on the
command line), first at 4 threads and then at 3, each time under a guard that stops the router at 11.8 or 11.7 GB of
resident memory, since the run must stay under 12 GB. Both runs finished pass 0 and were stopped as pass 1 began
(12.1 GB at 4 threads, 11.9 GB at 3 threads). Pass 0 took 19 minutes at 3 threads and left these markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12909.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0    197      0     25      0      0
   EOL                  0    426      0    202      0     52      0      3      0
   Metal Spacing      146    271      0    760      0     49      0      5      0
   Recheck             15   2566      0   1857      0    516      0     59      1
   Short                0   1075     60    626     20     78      9     12      0
   eolKeepOut           0   2934      0    664      0    269      0     12      0
   [INFO DRT-0267] cpu time = 00:56:09, elapsed time = 00:19:01, memory = 10966.41 (MB), peak = 11256.56 (MB)

Pass 0 of run ``llr_port_route_4`` (depth 64, current tree, 8 threads) had left 20,997 markers and peaked at
14.9 GB, and its pass 1 at 17.9 GB. The router's memory at pass 1 hardly depends on the thread count here, so the
partition cannot be routed within 12 GB as it stands, and whether the markers now converge to zero is open. The
end-iteration cut therefore stays in ``config.mk``.

6 Not checked
=============

Sign-off was not run on any trial. Clock slew was read at SS only, by the flow's parasitics estimates, and the limit
of 60 ps stands at TT. The routed skew, insertion and slew were not measured, since no trial was routed. The
current tree was not routed at depth 32, so its markers after pass 0 at that depth are not known. The markers of
run ``llr_port_route_4`` were counted in its own layout at depth 64.
