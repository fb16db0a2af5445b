.. ----------------------------------------------------------------------
.. release_2.rst    Second release run of both levels
.. ----------------------------------------------------------------------

=====================================
Release run 2
=====================================

1 Run
=====

Release run 2 rebuilt both levels from the RTL in a clean clone with an empty build folder, at 8 flow threads and
``signoff run -j 4 --record``. It was started at 22:44 UTC with ``make signoff`` from commit ``e860bb9``, which
carried the fixes of section 2 that act on the partition's early stages. The fixes of later stages were committed
while the partition ran, and the clone was brought forward to each before the stage that reads it. The run was
interrupted four times, and each time only the failed step and those after it ran again:

- The partition's ECO stopped openroad with signal 11 (section 3). Commit ``b373f3c`` switched the failing step
  off, and ``make signoff`` was started again, which ran the ECO and the later steps only.
- The slice's global routing failed twice with overflows (section 4). The top make was stopped while its sub-make
  went on with the partition's sign-off, and commits ``5d9b636`` and ``d542a2b`` changed the slice's placement hook.
  The rest of the make rule was then run by hand in the same clone, in the rule's order, with ``-o`` on the
  partition's finished results: ``make gds-slice``, ``make signoff-port`` again (below), ``make signoff-slice`` and
  ``make -k project-checks``.
- The slice's ECO stopped on a pin name (section 4), fixed in commit ``019e5d9``.
- The partition's sign-off failed only its ``sdc`` group, on the shift SDC's ``sw_*`` budget (section 3), fixed in
  commit ``a765681``. The partition's sign-off was run again on the same layout.

One stamp file was set by hand. Commit ``6e7b622`` (the scan reorder of the tree stage) reached the clone after
the make had written the partition's stamps and before its tree stage began, so the tree stage ran on the new
script and its settings while its stamp held a digest without those settings. After the ECO's failure the make's
next step wrote the stamp again and began the tree stage anew; it was stopped within a minute, with the tree
stage's result untouched but its log rewritten (section 6). The stamp's time was then set before the tree
stage's result, since its digest is that of the inputs the stage ran on. At commit ``019e5d9``, ``flow_stamp.py`` reports no change for any stage of
either level. The ECO script is a date prerequisite, not stamped: the partition's ECO ran with the script of
``b373f3c``, and ``019e5d9`` changed only the hold fix's pin lookup, which found no hold miss on the partition.
Release 1.1 is commit ``019e5d9``: its make builds both levels as they were built here. Later commits
(section 4.1 and the scan reorder fix of section 5) change the slice's flow and the tree stage of both levels, and
no layout has been built with them from a clean checkout.

2 Changes since release run 1
=============================

The following table lists the fixes and the misses of release run 1 that each addresses.

===========  ==========================================================  ===================================================
Commit       Change                                                      Miss of release run 1
===========  ==========================================================  ===================================================
``60f078f``  Scan output buffers leave the chain on a net of its own     Slice netlist fault at ``scan_out[6]`` and ``[7]``
``e860bb9``  Partition flow times ``mac_tx_*`` 25 ps tighter; slew and   Partition setup -8.2 ps, slew 344.9 ps
             capacitance repaired 25% under their limits at global
             routing
``e860bb9``  Partition ``sw_*`` input budget 630 ps (was 600)            Flat setup -19.3 ps from ``sw_valid_0``
``e860bb9``  Router's result a target of its own                         (an ECO change reran detailed routing)
``6e7b622``  Scan reorder after the tree keeps hops under 170 um         Scan hop 176.6 um
``73159da``  ECO buffers hold misses on the extracted parasitics;        Slice hold -2.6 ps at FF, slew 327.2 ps
             slice hold margin 20 ps, limit margin 25%
``19ab0f0``  A clock gate in the north strip copies to its own column    Core skew 135.5 ps, flat hold -11.0 ps
``d2164ea``  Slice ECO hold target 8 ps                                  Slice hold -2.6 ps at FF
``5d9b636``  South strip cells of the north side lifted before           Slice global routing of this run (section 4)
             legalization, in rounds (``d542a2b``)
``a765681``  Partition shift SDC ``sw_*`` budget 630 ps                  Partition ``sdc`` of this run (section 3)
``019e5d9``  ECO hold fix finds a partition's bus pins                   Slice ECO of this run (section 4)
===========  ==========================================================  ===================================================

3 Partition
===========

The partition went from synthesis at 22:44 to the routed base at 23:30 UTC. Detailed routing converged to no marker
in 8 passes (14,716 violations after pass 0) and 30 minutes. On the routed base's extraction the flow's margins had
done their work: no slew violation, and setup failing by 2.9 ps at most on 5 clock-gate enables and
``u_ingress.sw_ready`` (against -21.4 ps and 16 slew pins in release run 1).

The ECO's driver size trial stopped openroad with signal 11, first after two resizes and then, moved ahead of the
incremental global routing, before any. A probe on a copy of the base found the fault in ``sta::make_equiv_cells``
on the SLVT library of an ``AO211x2`` driver. The trial is off by default since commit ``b373f3c``. The ECO then
ran without it:

.. code-block:: text

   ECO before slow: setup worst -2.9 ps, total -9.2 ps, 5 failing; hold worst 7.3 ps, total 0.0 ps, 0 failing; slew 0
   ECO: 62 cells added, 3 resized, 146 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 4.2 ps, total 0.0 ps, 0 failing; hold worst 10.8 ps, total 0.0 ps, 0 failing; slew 0
   ECO after fast: setup worst 115.3 ps, total 0.0 ps, 0 failing; hold worst 10.0 ps, total 0.0 ps, 0 failing; slew 0

The three resized cells are threshold-voltage swaps of ``repair_timing``, and the 62 added cells are its hold
buffers at a 10 ps margin on the global-route estimate. The GDS was written at 23:57 UTC.

The partition's first sign-off (23:58 to 01:14 UTC, beside the slice's flow) gave ``SIGNOFF FAIL llr_port`` with
26 groups passed and one failed, ``sdc``:

.. code-block:: text

   FAIL  sdc          21 of 22 items passed, 2524 s
           fail input_delay/shift: sw_bytes[0], sw_bytes[1], sw_bytes[2] and 261 more: [0, 0.6] ns against the mean
           clock arrival at SS (min at most 0, max at least 0.63)

Commit ``e860bb9`` had raised the ``sw_*`` budget to 630 ps in the func SDC and in the port bar of the sign-off
configuration, which holds for both modes, and left the shift SDC at 600 ps. Commit ``a765681`` brought the shift
SDC to 630 ps. No flow stage reads the shift SDC, so the layout stands, and the partition's sign-off was run again
on it (section 3.1). The following table gives the figures of the first sign-off, which the second repeats for
every group that the SDC does not change.

===============================  ==========================================================
Figure                           Release run 2
===============================  ==========================================================
Cells at synthesis               31,750
Placed cells, cell area          36,234, 6,300.0 um2 (68.0% of the core)
Outline                          76.464 x 123.120 um (9,414.2 um2)
Routing, DRC, LVS                0 markers, 0 violations, clean
Setup at SS, TT, FF (func)       +3.8 ps, +102.3 ps, +139.6 ps
Hold at SS, TT, FF               +10.7 ps, +14.3 ps, +10.0 ps
Core skew, port skew             30.9 ps, 14.0 ps
Core insertion (mean, SS)        218.6 ps
Clock slew at TT                 40.6 ps
Static IR drop                   0.31%
Power at TT (workload)           10.66 mW
Mutants                          28 of 30, 20 of 20 control
===============================  ==========================================================

3.1 Second sign-off
-------------------

The second sign-off ran from 01:15 to 02:25 UTC on the same layout, at commit ``a765681``, and gave the verdict
below. Its figures equal those of the table above in every digit that the table gives.

.. code-block:: text

   PASS  sdc          22 of 22 items passed, 3327 s
   SIGNOFF PASS llr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record group was not compared, since the run wrote its figures to ``runs/signoff.csv`` (``--record``).

4 Slice
=======

The slice was synthesized at 23:59 UTC on the partition's views. Its first global routing failed at 00:12 UTC:

.. code-block:: text

   M3              805624        235600           29.24%             0 /  1 / 1728
   M5             1170695        479744           40.98%             0 /  1 / 648
   Total          5984057       1308543           21.87%             7 /  3 / 3439
   [ERROR GRT-0116] Global routing finished with congestion.

All overflows lay on 14 nets, each a vertical run across a partition with no capacity on its layer: four nets of
the status clock's tree, the APB clock's leaf to the status clock gate, and repeaters of the registers' data and
test enable. Global placement had put two status registers, ``u_status_sync.status[349]`` and ``[354]``, into the
south strip (y 1.0 and 5.9 um), although all their connections lay above the partitions. The placement hook of
release run 1 moves only cells over the partitions, so they stayed. The tree builder's H-tree for the status clock
then spanned both strips, and its buffers and the clock gate were legalized into the south strip. Commit
``5d9b636`` lets the hook lift a south strip cell with more connections above the partitions than in the strip;
on this placement it lifted 3 cells. Global routing then failed again with 959 overflows on 2 nets, the lifted
register's data net and an inverter that had stayed in the strip because its register was still there when the
hook judged it. Commit ``d542a2b`` repeats the lift in rounds, which took 4 cells, and global routing ended with no
overflow:

.. code-block:: text

   [INFO FLW-0982] strip_cells: 4 cells of the south strip to the row above the partitions
   Total          5984060       1315950           21.99%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 665 hold buffers.

The clock tree of the north branch now has 2 leaves with 30 pads at 457.2 to 458.8 ps against 460.3 ps (138 pads
and leaves up to 555.2 ps in release run 1), and the tree stage's leaves of the store branches lie between 447.6
and 495.1 ps. Detailed routing converged to no marker in 5 passes (12,779 violations after pass 0) and 39 minutes.

The ECO stopped on its first try, on a hold endpoint at a partition input (``u_port_3/sw_data[82]``) whose escaped
name ``get_pins`` did not find (STA-0363, STA-0511). Commit ``019e5d9`` escapes a name only where the plain name
finds no pin, and the make rule ran the ECO and the later stages again from the routed base:

.. code-block:: text

   ECO before fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst 1.4 ps, total 0.0 ps, 0 failing; slew 20
   ECO: hold round 3, 11 of 11 endpoints buffered, setup worst 12.5 to 12.5 ps
   ECO hold fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst -1.5 ps, total -1.5 ps, 1 failing; slew 0
   ECO: 262 cells added, 0 resized, 563 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 12.5 ps, total 0.0 ps, 0 failing; hold worst 20.1 ps, total 0.0 ps, 0 failing; slew 1
   ECO after fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst -19.4 ps, total -110.5 ps, 14 failing
   CLOCK SLEW after: worst 55.38 ps at u_status_sync.status[101]$_SDFF_PN0_/CLK, 0 of 5758 clock pins over 60 ps

The ECO split 13 clock leaves that were over the clock slew limit at TT, 11 of them of the status registers, and
then mended hold with those split leaves unrouted, so their estimate left out the wire. Routed, the capture clocks
of the status registers came later, and 14 ``SI`` pins missed FF hold by up to 19.4 ps. The slice's GDS was
written at 02:28 UTC, and this layout is the one that was signed off (section 5).

4.1 Second ECO round
--------------------

Commits ``bd33045`` and ``5e21cba`` add a second round to the slice's route rule, which reads the first round's
routed result, splits no clock leaf and mends hold on that extraction. It was run after the release layout was
written, on a copy of the release clone's slice folder in a second clone at ``5e21cba``, by the ORFS commands of
the rule (``5_2_route.odb`` of the first round as ``5_2_route_eco_1.odb``):

.. code-block:: text

   ECO before fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst -19.4 ps, total -110.5 ps, 14 failing
   ECO: hold round 3, 2 of 2 endpoints buffered, setup worst 12.5 to 12.5 ps
   ECO: 99 cells added, 0 resized, 290 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 12.5 ps, total 0.0 ps, 0 failing; hold worst 30.8 ps, total 0.0 ps, 0 failing; slew 1
   ECO after fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst 18.9 ps, total 0.0 ps, 0 failing; slew 0

A first try of the second round, which split one more leaf, ended its hold fix at -42.7 ps on the estimate and
stopped in its incremental global routing (GRT-0232); ``5e21cba`` turned the split off in that round. The one slew
pin over the limit at SS stays.

A sign-off run of the slack and electrical groups alone (``--only slack,electrical``) on that layout read the same
figures. It printed ``SIGNOFF FAIL llr_slice`` with every other group not run:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 269 s
           fail slew/func/SS: 1 pins over; worst _13115_/Y 0.331 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 269 s
   figures: period_ns=1 setup_slack_ns=0.01252 hold_slack_ns=0.018948

The slew pin drives ``cfg_timeout[59]`` from an ``INVx1`` to ``u_port_3``'s pin. Neither the repair after global
routing, at a 25% margin, nor the ECO's ``repair_design`` buffered it, and why was not traced. The other groups
of sign-off were not run on this layout.

5 Slice sign-off
================

The slice's sign-off ran from 02:28 to 03:47 UTC, at commit ``019e5d9``, on the layout of the first ECO round, and
gave ``SIGNOFF FAIL llr_slice``: 22 groups passed and 7 failed. The following table gives the failed groups.

===============  ============================================================================================
Group            Result
===============  ============================================================================================
equiv, rtl       ``u_port_0/st_rdata[192]``, 1 of 8,848 partition inputs, differs from the synthesised
                 netlist and the RTL
gatesim          9 of 22 runs of the final netlist fail on port 0's store data
power, ir        not measured: the workload run fails on the final netlist
slack            hold -19.4 ps at FF in both modes on 14 endpoints (``u_config_sync.config_hold[64]`` to
                 ``u_status_sync.status[174]/SI``); setup +12.5 ps at SS
electrical       slew 330.9 ps at SS against 320 ps on ``_13115_/Y``
===============  ============================================================================================

Structure, LVS, DRC (on the windows that the deck draws), clocks (clock slew 55.4 ps at TT, port skew 39.3 ps),
crossings, levels (the partition's PASS), coverage, bench and mutants (28 of 30, 18 of 20 control) passed. The
record group wrote the run's figures. The netlist fault of release run 1 is gone.

The difference at ``st_rdata[192]`` was traced through the layout's stages. At placement, chain 7 ended on
``g_store[0].u_capture.capture_0[192]``, whose output drove the port buffer ``wire11406``, and that buffer drove both
the ``scan_out[7]`` port and, through ``load_slew11405``, the read data select of bit 192:

.. code-block:: text

   3_place:  _19284_/B <- load_slew11405 <- scan_out[7] <- wire11406 <- capture_0[192]
   4_cts:    _19284_/B <- load_slew11405 <- scan_out_chain_7 <- wire11406 <- capture_0[183]

The scan reorder after the tree found the buffer as the element after the run and moved the buffer's input to the
run's new tail flop, ``capture_0[183]``, and the read data of bit 192 went with it. Commit ``e1167a2`` keeps a run's
tail where its port buffer drives anything besides the chain; run again on this placement, it kept that one tail.

6 Project checks
================

``make -k project-checks`` ran in the release clone from 02:54 UTC on the release layouts, beside the slice's
sign-off, so the cell budget's IR rows found no slice report yet. The following table gives the results.

======================  ==========  ===========================================================================
Check                   Verdict     Figures
======================  ==========  ===========================================================================
Four-state run          PASS        no control output unknown after reset
Scan shift, partition   PASS        8 chains of 1,270 to 1,282 flops
Scan shift, slice       PASS        8 chains, up to 10,965 flops
Scan hops               PASS        longest 152.6 um, none over 175 um (176.6 um in release run 1)
Flat timing             FAIL        func at SS: setup -39.6 ps, hold +20.1 ps; func at FF: hold -19.4 ps;
                                    shift at SS: setup +741.3 ps, hold +31.4 ps; shift at FF: hold +11.1 ps
Clock budget            PASS        core skew across the hierarchy 99.4 ps at SS and 71.7 ps at FF; insertion
                                    486.9 ps core, 148.5 ps tx, 144.7 ps rx at SS; partition core skew 30.9 ps
Cell budget             FAIL        slice hold-buffer area 10.99% (budget 10%); partition 3.02%; SLVT 4.17% and
                                    1.26%; widest strip 9.96 um; partition hold-buffer names against its logs;
                                    IR rows without the slice's report
======================  ==========  ===========================================================================

Each failing case of the checks failed as it should. The flat setup miss lies at ``u_ingress.sw_ready`` of
``u_port_5`` (-39.6 ps) and ``u_port_4`` (-27.8 ps), the two middle columns, while every other partition passes and
each level meets its own budget. The path from ``sw_eop_5`` carries hold buffers of both levels: two of the
slice, ``hold16965`` and ``hold16966`` (132.0 ps at SS), and one of the partition, ``u_port_5/hold5997``
(100.9 ps), so hold is repaired at both ends of the boundary. The slice's buffers come from its 20 ps hold margin
(section 6 below), whose revert should remove them; that was reasoned, not run. The flat hold miss at FF is the slice's own (section 5).
The flat hold at SS, which missed by 11.0 ps in release run 1, passes by 20.1 ps with the snapshot registers on
their columns' branches. Core skew across the hierarchy passes with 0.6 ps to spare, from the store SRAM clock pins
at 404.7 ps to ``g_store[0]`` capture registers at 504.0 ps.

The slice's hold-buffer area fails its budget: the tree stage, at the 20 ps hold margin of commit ``73159da``,
inserted 5,326 hold buffers against 449 in release run 1. Commit ``aefee77`` returns the slice to the common 10 ps,
since the ECO's two rounds now mend hold on the extraction. The partition's row that compares hold-buffer names
with the logs' counts fails because the stopped second make of section 1 had begun the tree stage again and
rewrote its log (125 buffers in the logs against 2,609 in the layout). The layout's tree stage result is from the
first make, and its area figure (3.02%) is read from the layout.

7 Hand-off views
================

``make -k handoff-port FLOW_CORES=3 NUM_CORES=3`` wrote the partition's views in the release clone from 01:15 to
01:40 UTC, with ``-o`` on the partition's GDS so that no flow stage ran. Each of the six plain OpenSTA checks read
the netlist, the SPEF and the hand-off SDC of its mode and corner with the max and min views, and passed:

==================  ====================  ====================
Mode, corner        Worst setup (ps)      Worst hold (ps)
==================  ====================  ====================
func, SS            +3.8                  +10.7
func, TT            +102.3                +14.3
func, FF            +139.6                +10.0
shift, SS           +741.3                +31.3
shift, TT           +826.1                +18.0
shift, FF           +873.0                +11.1
==================  ====================  ====================

The func figures equal the partition's sign-off. ``make -k handoff-slice FLOW_CORES=4 NUM_CORES=4`` then wrote the
slice's views from its failing release layout, on the partition's hand-off views, from 04:07 to 04:17 UTC, with
``-o`` on both levels' GDS. Each of its six checks read its views without a warning and passed as a check of the
views. The slacks that they print are the slice's as the die would time it:

==================  ====================  ====================
Mode, corner        Worst setup (ps)      Worst hold (ps)
==================  ====================  ====================
func, SS            -3.5                  +20.1
func, TT            +135.4                +5.1
func, FF            +200.9                -19.4
shift, SS           +836.8                +48.3
shift, TT           +890.6                +28.9
shift, FF           +919.2                +10.6
==================  ====================  ====================

The hold miss at FF is the slice's own (section 5). Setup at SS reads 16.0 ps below sign-off's +12.5 ps, since the
partition's hand-off views carry the derates and the early arcs that the flow's views leave out (record
``handoff_3``); which path that is was not read. The trial of the views as the die reads them (record
``handoff_4``) was not repeated.

8 Not done
==========

- The slice fails sign-off, and its hand-off views are those of the failing layout. Its fixes (the scan reorder,
  the second ECO round and the hold margin) are committed after the release and have not been built from a clean
  checkout. The second ECO round was run on a copy of the
  release layout only, and on it only sign-off's slack and electrical groups were run.
- The slew pin ``_13115_/Y`` has no traced cause.
- At the final commit the partition's tree stage would run again, since the reorder script changed. Its result
  should equal this run's: the partition's equivalence check passed, so no chain's tail moved at a shared port
  buffer, and the fixed reorder keeps the same order. That was reasoned, not run.
- The ECO's size trial is off: ``sta::make_equiv_cells`` stops openroad on the SLVT library.
- ``signoff run --release`` was not run, since the slice does not pass.
- The partition's tree-stage log of this run was rewritten by the stopped rerun (section 1).
