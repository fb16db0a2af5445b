.. ----------------------------------------------------------------------
.. llr_port_route_2.rst    Partition placement, tree and grid for routing
.. ----------------------------------------------------------------------

=====================================
llr_port detailed routing, runs 2 and 3
=====================================

1 Purpose
=========

These runs took the three causes found in run ``llr_port_route_1`` in turn: a tree built of BUFx24 alone, a
placement that packed the middle of the block, and the density of via stacks under the M5 straps. Each ran at 8
threads from the floorplan or placement of the same synthesized netlist, in a work folder of its own.

2 Clock tree probes
===================

Three trees were built on the placement of run ``llr_port_route_1`` in scratch sessions (2 threads each), then the
chains were reordered and setup and hold repaired as in the flow. Latency is the spread of the registers' clock
arrivals at SS, with placement parasitics.

The following table lists the probes.

================================================  ============  =========  =============  ============  ===========
Tree builder options                              Clock cells   Area um2   core_clk SS    Hold buffers  Utilization
================================================  ============  =========  =============  ============  ===========
Flow of run 1: no buffer list                     1,354 BUFx24  592        273 to 341     4,626         71.4%
E: BUFx4 to BUFx24, root BUFx24                   2,174         700        245 to 342     4,601         71.4%
F: as E, clusters of 24 within 40 um              1,174         456        257 to 337     3,770         68.3%
G: BUFx8 and BUFx12f, root BUFx24, 16 within 60   1,322         359        258 to 328     3,900         67.5%
================================================  ============  =========  =============  ============  ===========

Probe G gave the least clock area and the smallest core spread (69.4 ps at SS, 32.5 ps at FF; tx_clk 14.7 ps).
Its options are now the partition's ``CTS_ARGS``. The option ``-balance_levels`` of the earlier flow is obsolete in
this tree builder (CTS-0132) and was dropped.

3 Run 2: even placement and the smaller tree
============================================

The placer's target density went from 0.70 to 0.66, a few points above the netlist's 62.7%. Placement then spread
evenly (55 to 75% in every 5 um square, against 2 to 100% before). After the tree and hold repair, 1,141 clock
cells took 338 um2 against 592, and hold repair added 4,694 buffers. The clock-gate clusters of the window and the
store control (x 50 to 55 um and x 65 to 75 um) and the north band of port registers and their hold buffers were
still at 90 to 103% after legalization. Global routing had no overflow:

.. code-block:: text

   M2              191293        101856           53.25%             0 /  0 /  0
   M3              409139        219792           53.72%             0 /  0 /  0
   Total          1426776        469907           32.93%             0 /  0 /  0

Detailed routing improved little. Pass 0 ended with 22,546 violations (24,993 in run 1), and pass 1 was at 10,552
at 90% of its work when the run was stopped.

4 Run 3: straps at the slice's M7 pitch
=======================================

The M5 and M6 strap pairs went from a pitch of 5.4 um to 10.8 um, the pitch of the slice's M7 straps, which halves
the via stacks from the rails to M5. The drop inside the block had been 0.35% at the closer pitch (run
``llr_port_route_1``). The tree step now also buffers the scan outputs (8 buffers). Placement and tree came out as
in run 2. Global routing had no overflow, with M3 at 53.2% of 419,282 tracks (409,139 before). Detailed routing,
passes 0 to 2 in 1 h 29 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20712.
   [INFO DRT-0199]   Number of violations = 7302.
   [INFO DRT-0199]   Number of violations = 7357.

The layout then went through fill, the final report, the GDS merge and the views, one corner a session. The final
report gave setup +24.1 ps and hold +2.5 ps in the flow's view, 6,893 um2 of cells and 68.7% utilization.

A whole ``signoff run`` on this layout (output ``build/signoff/llr_port``, 57 minutes at 4 cores) passed 20 groups,
with setup +25.1 ps and hold +5.1 ps over both modes and corners and 11.9 mW. The static drop failed at 0.81% (VDD)
and 0.86% (VSS) against the block's share of 0.5%, so the wider strap pitch costs more drop than it may. Open are
the gate-level bench (the FIFO start state of the README's status), two synchronizer stages that feed a lockup
latch, routing (7,357 markers), DRC (246 judged markers), LVS (217 shorts at markers) and slew (59 pins at SS, worst
0.3449 ns). The clock budget script read core skew of 76.5 ps at SS (limit 80) and 49.1 ps at FF.

The following table compares the runs.

===============================  ==============  ==============  ==============
Figure                           Run 1           Run 2           Run 3
===============================  ==============  ==============  ==============
Placer target density            0.70            0.66            0.66
Clock cells, area (um2)          1,354, 592      1,141, 338      1,141, 338
Hold buffers after the tree      4,626           4,694           4,694
M5 and M6 strap pitch            5.4 um          5.4 um          10.8 um
Violations after pass 0          24,993          22,546          20,712
Violations after pass 1          10,162          10,552 at 90%   7,302
Violations after pass 2          9,512           stopped         7,357
===============================  ==============  ==============  ==============

5 What is left
==============

Three quarters of the 7,357 markers lie in two patches. 2,846 are in the north-west corner (x 0 to 20 um, y 120
to 132 um), where the 256 ``sw_data`` pins, the ingress registers and their hold buffers meet. 3,292 are in the
clock-gate cluster of the window and the store control (x 40 to 60 um, y 60 to 100 um), whose gates and leaf
buffers fill up to two thirds of the area there. The rest of the block has about 1,200. Pass 2 made no progress,
so further passes of this layout are not expected to clear it. The next changes are placement padding or a
density limit over the clock-gate cluster, and a wider band for the core stream's pins.
