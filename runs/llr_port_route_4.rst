.. ----------------------------------------------------------------------
.. llr_port_route_4.rst    Partition rebuilt from the fixed RTL
.. ----------------------------------------------------------------------

=====================================
llr_port detailed routing, run 4
=====================================

1 Purpose
=========

The partition went through the whole flow again from the RTL with the async FIFO fix, by ``make abstract-port
gds-port`` at 8 threads from the flow of commit f1b611f. The run took four changes that run ``llr_port_route_3`` had
asked for:

- The core inputs from the slice (``sw_*``, ``st_*``, ``cfg_*``, ``timer_tick``) carry a minimum input delay of
  20 ps in place of 0 ps, since each is launched by a register (constraints document, section 3).
- The M5 straps repeat every 6.48 um and the M6 straps every 5.4 um, in place of 10.8 um for both. The pitch came
  from a probe of the flow's own drop analysis on run 3's placement at four pitches (floorplan document, section 4).
- The scan reorder after the tree keeps a synchronizer's first stage off the end of every run of one domain, also
  before a lockup latch.
- Detailed routing stops after passes 0 and 1, and the repair after global routing keeps 10% under the slew and
  capacitance limits.

2 Flow
======

The following table compares the run with run 3.

===================================  ==============  ==============
Figure                               Run 3           Run 4
===================================  ==============  ==============
Hold buffers after the tree          4,694           2,650
Hold buffers in the final netlist    4,806           2,850
Area after global routing (um2)      not recorded    6,753 (67%)
Final cell area (um2), utilization   6,893, 68.7%    6,756, 67%
Cells without taps and fill          40,480          36,954
Violations after pass 0              20,712          20,997
Violations after pass 1              7,302           6,464
Violations after pass 2              7,357           not run
Violations after the ECO             not run         6,977
Core latency at SS (views, mean)     259.5 ps        248.7 ps
===================================  ==============  ==============

Of the hold buffers of run 3, 1,320 sat behind the core input pins. With the 20 ps minimum their north-west corner
(x 0 to 20 um, y 120 to 132 um) fell from 2,846 markers to 158. The markers now gather in the clock-gate cluster of
the window (x 50 to 60 um, y 72 to 96 um: 3,582 of 6,977), where cells fill 95% of the area. Among them are 143
BUFx24 clock buffers: each gated net of the window (15 or 16 registers) gets a BUFx24 root and two BUFx24 below it,
since the tree builder's ``-root_buf`` applies to every clock net, and the block holds 522 BUFx24 (228 um2). A
probe of the tree step with a BUFx12f root (same placement, 3 threads, not routed) built no BUFx24, took 6,456 um2
after the tree against 6,545 um2 and 2,525 hold buffers against 2,650, and left the cluster at 91.5%.

The ECO stage found setup at -18.3 ps at SS on 2 endpoints, one pin over the slew limit and FF hold at +5.7 ps
against the 10 ps margin. It added 35 cells and resized 2, and its two routing passes left 6,977 markers:

.. code-block:: text

   ECO before slow: setup worst -18.3 ps, total -25.2 ps, 2 failing; hold worst 10.1 ps, ...; slew 1
   ECO after slow: setup worst 10.3 ps, total 0.0 ps, 0 failing; hold worst 13.1 ps, ...; slew 0
   ECO after fast: setup worst 231.6 ps, ...; hold worst 10.0 ps, ...; slew 0
   ECO: detailed routing ends with 6977 violations

The flow's final report read setup +10.35 ps and a drop of 1.20% on each rail at 30.0 mW (SS). Run 3's final
report had read 2.27% for the 0.81% and 0.86% that sign-off found.

3 Sign-off and project checks
=============================

``signoff run signoff/llr_port.toml -j 4`` on the final layout (output ``build/signoff/llr_port``, 67 minutes)
passed 19 groups. Setup is +10.3 ps and hold +10.0 ps over both modes and corners, at 11.6 mW and 6,706 um2 of
cells. The following table lists the groups that changed since run 3.

============  =============================  ===========================================================
Group         Run 3                          Run 4
============  =============================  ===========================================================
ir            FAIL, 0.81% VDD, 0.86% VSS     passes (limit 0.5%)
crossings     FAIL, 2 synchronizer stages    passes
electrical    FAIL, 59 slew pins at SS       passes
gatesim       FAIL, FIFO start state         passes
clocks        passes                         FAIL, clock slew 80.964 ps at TT against 60 ps on 9 of
                                             11,064 clock pins, worst at ``u_window.g_slot[19].start[2]``
routing       OPEN, 7,357 markers            OPEN, 6,977 markers
drc           OPEN, 246 markers, 8 rules     OPEN, 154 markers, 8 rules, all but one at x 49 to 56 um,
                                             y 77 to 85 um
lvs           OPEN, 217 shorts               OPEN, 155 shorts
record        passes                         FAIL, ``runs/signoff.csv`` held run 3's figures
============  =============================  ===========================================================

The failed groups crossings, electrical, gatesim and ir failed only because their pending rows still stood, and the
rows were then removed. A second whole run with ``--record`` (output ``build/signoff/llr_port_rec``) wrote this
run's figures to ``runs/signoff.csv``; it passed 23 groups and left routing, DRC, LVS and clocks open. The scan shift simulation of the final netlist passed all 8 chains (1,382 flops at most,
17 lockup latches), and the copy with chains 3 and 5 cut failed on exactly those two.

The clock budget script on the final layout read core skew of 80.1 ps at SS (limit 80 ps; insertion 244.2 ps at
``u_tx_fifo.g_row[2].row_data[23]`` to 324.4 ps at ``u_window.tail_addr[9]``) and 60.0 ps at FF, tx 14.6 and 11.9 ps,
rx 15.2 and 4.5 ps. The 8 lockup latches of the core clock lie at 281.4 to 309.3 ps and are not judged.
