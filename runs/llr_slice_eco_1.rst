.. ----------------------------------------------------------------------
.. llr_slice_eco_1.rst    Slice run 4 probes: hold, ECO, clock slew
.. ----------------------------------------------------------------------

=====================================
llr_slice run 4 probes and trials
=====================================

1 Runs
======

Four questions that run ``llr_slice_route_4`` left were traced on its kept databases (every stage's ``.odb``, its
logs and its sign-off output), and the fixes were tried on copies of them in a work folder of its own, at 4
threads, with the partition views of run ``llr_port_route_4``. A guard ended any process that passed 11.5 GB.
Nothing was routed from the start again and no sign-off run was made.

2 Hold buffers at global routing
================================

Global routing's repair added 1,276 hold buffers in run 4 against 249 in run 3. Both counts are reproduced on the
runs' own tree databases by a global route with pin access and the slice's track reserve (1,179 and 247 endpoints
under the 10 ps margin at FF). In run 4, 1,125 of them are ``sw_data`` and ``sw_bytes`` ports to their
partition pins, where the tree step's repair had left 17 to 22 ps. The input delays of these ports count from a
store capture register's clock pin (the mean arrival), so the slack is that register's arrival plus the data path,
less the partition pin's clock and its hold time. The mean over the 256 ``sw_data`` endpoints of a column, at FF,
is given below for placement parasitics (clock wires at the M5 figures, as in the tree step) and for global
routing.

===========  ==========  ===========  ===========  ==========  ===========  ===============
Run, column  Parasitics  Launch (ps)  Capture      Data (ps)   Slack (ps)   Under 10 ps
===========  ==========  ===========  ===========  ==========  ===========  ===============
3, 0         placement   355.1        356.6        50.7        16.3         0
3, 0         global      312.5        297.7        41.7        19.1         8
3, 7         placement   355.1        353.1        49.6        18.3         0
3, 7         global      312.5        302.9        40.8        13.6         70
4, 0         placement   308.0        302.6        50.1        17.0         0
4, 0         global      301.9        294.4        41.7        11.8         93
4, 7         placement   308.0        300.6        49.6        18.3         0
4, 7         global      301.9        303.6        40.8        2.9          227
===========  ==========  ===========  ===========  ==========  ===========  ===============

In both runs the data path from the ``sw_*`` port to the partition pin, whose net crosses the bank row over the
banks, is about 9 ps of 50 faster at global routing than the placement estimate makes it: the estimate takes the
platform's mean signal figures, and the router puts these nets on M5 to M7. In run 3 the trunk and drops were
still SIGNAL nets, estimated at 32 ohm/um, and at global routing each partition's clock came 7 to 19 ps earlier
against the reference register than at placement, which hid the data error. With those nets typed CLOCK the two
estimates of the clock agree within a few ps (from 2 ps in favour to 9 ps against, columns 6 and 7 the worst), so
the data error shows in full. No clock net is timed as data.

The fix stays in the tree step, which repairs on the placement estimate: its repair now sees early data net delays
at 0.80 in place of the SDC's 0.95 (``LLR_TREE_HOLD_NET_DERATE``), and the SDC's value is set again after it.
A first attempt repaired the tree step on global-route parasitics instead; it found 1,795 endpoints, stopped
improving at -69.0 ps on ``u_apb_regs.reg_tick[2]$_SDFFE_PN1P_/SI`` with 1,664 buffers, and was given up.

The tree and global-route steps were run again on run 4's placement with the derate:

=============================  ================  ================
Figure                         Run 4             Trial
=============================  ================  ================
Hold buffers, tree step        1,749             2,034
Hold endpoints at global route 1,180             536
Hold buffers, global route     1,276             525
Global route hold repair       534 s             205 s
Global route step              795 s             561 s
Cells after global route       33,488            33,019
Hold after global route        -9.7 ps           -4.3 ps
Setup after global route       +12.5 ps          +5.2 ps
=============================  ================  ================

The trial was not routed, so the routed hold and setup of this change are not known yet.

3 ECO routing
=============

The ECO of run 4 added 448 cells and destroyed the wires of 894 nets. Its router stopped once in its third pass on
a pin without an access point, next to one of the new hold buffers, and started again from its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_store\[0\].u_capture.capture_0\[198\]$_DFF_P_/SE does not have access point

It then ended on 398 markers after 64 passes, the last 60 of them at 398. The router keeps the nets that still have
wires through its first three passes and moves them later only around a marker. The markers of run 4's ECO were
compared with its new cells: 351 of the 398 name one of the tree's 111 nets with a non-default rule, and only 43 lie
within 1 um of a new cell (half lie farther than 9 um). The 194 M1 spacing markers among them stood from the first
pass to the last. The routed base, whose router had laid those nets in the same session, had none.

``flow/tcl/eco.tcl`` now:

- keeps ``LLR_ECO_PAD_SITES`` (1) free sites on each side of every new or resized cell in legalization, with all
  other cells locked, computes pin access on a copy of the legalized layout in a session of its own, and legalizes
  again with a site more any moved cell where its own pin or a neighbour's has no preferred access point (pins that
  had none in the routed base are left out);
- routes every net with a non-default rule again, with the nets whose pins changed;
- routes in rounds of ``LLR_ECO_ROUTE_ITERATIONS`` (12) passes, and after a round that leaves markers, or stops on
  DRT-1231, destroys the wires of the nets that the markers name and routes again, up to ``LLR_ECO_ROUTE_ROUNDS``
  (3); markers left after the last round stop the flow;
- applies the slice's track reserve to the incremental global route.

A first trial ran pin access in the ECO's own session. The router then kept the design that it had read there,
before the wires were destroyed, and reported 1,226 markers 20% into its first pass; it was stopped, and pin access
moved to a session of its own.

The trial on run 4's routed base (4 threads) found the ECO's cells with pin access at the first legalization:

.. code-block:: text

   ECO: legalization 1, 0 moved cells with a pin without access
   ECO: 513 cells added, 0 resized, 1099 nets to reroute

Its first pass took 25 minutes and left 1,524 markers in the usual classes of a first pass, with 2 on M1 (both
rechecks) against 194 M1 spacing markers in run 4's first pass, and no DRT-1231 came up. The second pass
reached 11.5 GB, the limit that this work keeps every process under, at 1,414 markers 20% through, and the trial
was ended there. Routing to zero markers is therefore not shown; the flow runs the ECO at 8 threads, where run 4's
ECO router peaked at 12.6 GB.

4 Hold on sw_sop and sw_eop
===========================

The hold repair of global routing and of the ECO kept the same worst endpoint from their first iteration to their
last (``u_port_7/sw_sop``, -10.8 ps and -11.9 ps). The repair's own trace on run 4's global-route database shows
the endpoint taken up and left without a buffer:

.. code-block:: text

   repair end u_port_7/sw_sop hold_slack=-6.938 setup_slack=35.315
    sw_sop_7 hold_slack=5.209/-6.938 setup_slack=35.315/89.000 fanouts=1
    input2306/Y hold_slack=5.209/-6.938 setup_slack=35.315/89.000 fanouts=1

The repair inserts a hold buffer only where the endpoint's setup slack exceeds that buffer's delay at the slow
corner into the net's load. Its hold buffer is ``BUFx2_ASAP7_75t_R`` (all 3,466 of run 4), which takes about
100 ps at SS into the 22 fF of this net, and 64 ps into the partition pin's 8 fF alone (Liberty, 60 ps input
slew), against 35 ps of setup slack at global routing and 49 ps routed. Hold fails on the falling edge and setup
binds on the rising one. In the same trace ``u_port_6/sw_eop``, with 50 ps of setup slack, was given one.

The window on these paths is narrow because their delay is set by slews at SS. On the routed run 4 layout with
sign-off's parasitics, the port buffer alone swapped to RVT (columns marked R) moves them as follows:

=================  ================  ===========  ===========  ===========  ===========
Endpoint           Port buffer       Hold FF      Setup SS     Hold FF, R   Setup SS, R
=================  ================  ===========  ===========  ===========  ===========
u_port_7/sw_sop    BUFx2, SLVT       -12.6        +48.8        -5.3         +15.1
u_port_6/sw_eop    BUFx2, LVT        -8.6         +63.8        -4.2         +45.0
u_port_4/sw_eop    BUFx2, LVT        -1.0         +60.9        +2.7         +43.5
u_port_7/sw_eop    BUFx2, LVT        -0.5         +45.1        +3.4         +27.8
=================  ================  ===========  ===========  ===========  ===========

Each ps of hold gained at FF costs 4 to 5 ps of setup at SS, so ``u_port_7/sw_sop`` and ``u_port_6/sw_eop`` cannot
be closed by delay on that net alone. A stronger driver in the north strip would give back setup at SS; a delay at
the partition pin could then take the hold. Neither was done here, and the four misses stay.

5 Clock slew
============

Sign-off read 75.963 ps at TT on 14 of 5,678 clock pins (limit 60 ps). The new ``flow/tcl/clock_slew.tcl`` reads
the same on run 4's routed base with the flow's own extraction, 75.93 ps at
``u_status_sync.status[366]$_SDFF_PN0_/CLK`` and 14 pins over. Twelve of them hang on five leaves of
``u_status_sync.status_clk`` whose 5 to 17 registers spread over 79 to 96 um along the store channel, and two on
a capture leaf of ``g_store[4]`` that spans 62 um. The tree step's split judges leaves at SS on the placement
estimate, which takes clock wires at the M5 figures (19 ohm/um), and none of these was over its 70 ps; routed, they
run on M2 and M3. The wire makes the slew, so a stronger leaf driver does little, as the following trial on the
routed layout shows for the worst pin:

=====================  ====================
Leaf drivers           status[366] at TT
=====================  ====================
BUFx8 (as built)       75.96 ps
BUFx12f                70.43 ps
BUFx16f                68.93 ps
BUFx24                 68.25 ps
BUFx24, and above      67.87 ps
=====================  ====================

The ECO therefore judges the slew at TT on the routed parasitics, in a session of its own since the flow loads only
SS and FF, and splits each leaf with a pin over 55 ps (the limit less ``LLR_CLOCK_SLEW_MARGIN``) by place into
groups of at most 40 um. Each group other than the one nearest the leaf's buffer gets a copy of that buffer, fed
from the same net, so the registers keep their number of stages. On run 4 it found nine leaves:

.. code-block:: text

   CLOCK SLEW before: worst 75.93 ps at u_status_sync.status[366]$_SDFF_PN0_/CLK, 14 of 5710 clock pins over 60 ps
   CLOCK SLEW before: 9 clock nets with a pin over 55 ps
   ECO: clock net clknet_leaf_16_u_status_sync.status_clk split into 5 places

The ECO trial did not reach its extraction (section 3), so the split alone was applied to run 4's routed base in a
session of its own: the same nine leaves, 27 copies of their buffers, legalized with every other cell locked (2.2 um
at most). It was timed at TT with the flow's extraction of the base for every net that the split leaves alone, and
a global-route estimate for the 41 nets that it changes or adds:

.. code-block:: text

   CLOCK SLEW split: worst 57.89 ps at u_status_sync.status[235]$_SDFF_PN0_/CLK, 0 of 5710 clock pins over 60 ps
   CLOCK SLEW split: 2 clock nets with a pin over 55 ps

The figures before and after the split, at TT:

=============================  ===============  ===============
Figure                         Run 4 routed     With the split
=============================  ===============  ===============
Worst clock-pin slew           75.93 ps         57.89 ps
Clock pins over 60 ps          14               0
Leaves with a pin over 55 ps   9                2
Clock buffers added            0                27
=============================  ===============  ===============

Two ``u_status_sync.status_clk`` leaves (13 at 57.9 ps, 8 at 55.2 ps) stay within the limit but over the margin.
The copies' nets were estimated, not routed, so the routed figure comes with the next run.

6 Sign-off memory
=================

``make signoff`` now runs its steps one after another (``.NOTPARALLEL``, also under ``make -j``), each at a
fixed thread count: sign-off at ``-j 4`` on both levels, the flow at 8 threads as before, flat timing and the clock
budget one session at a time at 2 threads, the scan simulation at 4 jobs. The peaks behind these counts, as
``mk/release.mk`` states them:

==================================  =======  ========================
Step                                Threads  Peak
==================================  =======  ========================
Partition flow, detailed route      8        18.4 GB
Slice flow, detailed route          8        11.6 GB
Slice flow, ECO detailed route      8        12.6 GB
Slice sign-off, with LVS            -j 8     42 GB (run 4)
Slice sign-off                      -j 4     9.5 GB (run 3)
Flat timing, func at FF             2        5.2 GB (this work)
==================================  =======  ========================

The largest single step is then 18.4 GB. The flat timing peak was measured on run 4's final layouts with
``/usr/bin/time`` (7 min 49 s); four such sessions had run at once under ``make -j``.

7 Not checked
=============

- The tree-step derate was tried through global routing only; its routed hold and setup, and the sign-off result of
  every change here, wait for the next full run (``make gds-slice``, then ``signoff``).
- The ECO trial was ended at 11.5 GB in its second routing pass, so the ECO's routing to zero markers, its marker
  rounds and its timing after routing are not shown.
- The four ``sw_sop`` and ``sw_eop`` hold misses (section 4) are not repaired.
- The partition runs the same ``eco.tcl``, so its ECO now also pads new cells, checks pin access and reroutes the
  nets with a non-default rule; its configuration sets no clock slew limit, so the clock slew step is skipped
  there. None of this was run on the partition.
- The partition's sign-off memory at ``-j 4`` was not measured.
