.. ----------------------------------------------------------------------
.. release_7.rst    Seventh release run of both levels
.. ----------------------------------------------------------------------

=====================================
Release run 7
=====================================

1 Run
=====

Release run 7 is one ``make signoff`` from a clean clone with an empty build folder, started at 14:29:41 UTC and left
to run, at 8 flow threads and ``signoff run -j 4 --record``. The locked limits were resolvable beside the clone from
the start, so both levels' lock groups compare them.

The clone was made at commit ``8f3e595`` (the code of release run 6, commit ``e1db89b``) and moved to commit
``7ce3538`` at 14:58:02 UTC, while the partition's detailed routing ran and before its ECO began. ``7ce3538`` adds
``flow/tcl/clock_hang.tcl`` to the ECO (``flow/tcl/eco.tcl``, and the file among the ECO rules' prerequisites in
``mk/flow.mk``) and changes nothing else. No stage before the ECO reads those files, their content stamps are those of
``8f3e595``, and the stages are repeatable at the fixed thread count, so the run's results are those of a clean run
of ``7ce3538``. No other file of the clone was changed and no stage was given by hand.

The make had not ended when this record was written, since the session that ran it ended first. The steps and
their times (UTC) were:

====================================================  =====================  =============================================
Step                                                  Time                   Result
====================================================  =====================  =============================================
``gds-port abstract-port``                            14:29:41 to 15:45      partition GDS and views
``-j 2 -k signoff-port gds-slice``                    15:45 to not ended     partition SIGNOFF PASS; slice GDS
``signoff-slice``                                     not begun              see section 4
``project-checks``                                    not run                see section 5
====================================================  =====================  =============================================

The machine also ran, beside the make, the partition's ``signoff run --release`` from 16:01 UTC (section 6), the
clock budget run and the ECO search of section 2, and the partition's pictures. The run was about twice as fast as
release run 6, whose machine also ran a bench and a scratch ECO beside it: the partition reached its views in 1 h
16 min, against 2 h 31 min.

2 Partition
===========

The partition was synthesized at 14:30 UTC (32,013 cells), placed at 14:36, and its tree and global routing ended at
14:40 and 14:46. The floorplan kept the frozen outline:

.. code-block:: text

   [INFO FLW-0910] Partition outline 76.464 x 123.120 um, 452 rows, scan cell area 5730.5 um2 at 62.3%.

Global routing read +3.1 ps of setup at SS with no failing endpoint (``5_global_route.rpt``), as in release run 6.
Detailed routing ended with no marker at 15:16, in 31 minutes. The ECO found the one register clock pin that the
tree had left on a branch net, moved it to the nearest leaf net, and closed setup at SS on the ``mac_tx_*`` outputs
as in release run 6:

.. code-block:: text

   ECO: 1 register clock pins on branch nets of the tree
   ECO before slow: setup worst -14.3 ps, total -116.6 ps, 16 failing; hold worst 0.8 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   ECO before fast: setup worst 112.9 ps, total 0.0 ps, 0 failing; hold worst 6.3 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   ECO: register clock u_rx_fifo.rd_gray_q\[0\]$_SDFFE_PP0P_/CLK moved from branch net clknet_3_1__leaf_core_clk_regs to leaf net clknet_leaf_0_core_clk_regs (driver 3.4 um away)
   ECO: hold round 1, 2 of 2 endpoints buffered, setup worst -14.3 to -14.3 ps
   ECO: hold round 2, 1 of 1 endpoints buffered, setup worst -14.3 to -14.3 ps
   ECO: 65 cells added, 31 resized, 245 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 19.8 ps, total 0.0 ps, 0 failing; hold worst 11.5 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   ECO after fast: setup worst 156.4 ps, total 0.0 ps, 0 failing; hold worst 10.0 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0

The moved register's later clock left two hold endpoints short on the extraction, which the ECO's hold rounds
buffered. The ECO ended at 15:35 and the final report at 15:37 (worst setup +22.8 ps at SS, ``6_finish.rpt``).

A run of the clock budget script's partition scope (``scripts/clock_budget.tcl`` with ``LLR_SCOPE=partition`` at SS,
on the final netlist and SPEF, by hand at 15:37 UTC in a folder of its own, since the make's target waits on the
slice's SPEF) reads, where release run 6 read 63.2 ps on the same script:

.. code-block:: text

   slow skew core_clk                                    35.6 ps   at most 80.0 ps    PASS
       9220 sinks, insertion 208.9 ps at u_ingress.current_length[4]$_SDFFE_PP0P_/CLK to 244.5 ps at u_window.g_slot[22].start[5]$_DFF_P_/CLK
   slow skew core_clk, share of the hierarchy            35.6 ps   at most 40.0 ps    PASS
   slow skew tx_clk                                      18.9 ps   at most 80.0 ps    PASS
   slow skew rx_clk                                      20.1 ps   at most 80.0 ps    PASS
   CLOCK BUDGET PASS

The ECO's search is seen to find the defect on a bad input: on the tree step's database of this run (``4_cts.odb``,
before the ECO) it reports that one pin and, after the move, none (``hang_branch_sinks``, in a scratch session at
14:57 UTC).

The partition's sign-off ran from 15:45 UTC, beside the slice's flow and the release bar run, and passed, with
the locked limits compared:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6166 s
   SIGNOFF PASS llr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its timing reports read setup +28.4 ps at SS (``u_timeout.count[1]`` to a replay entry's clock-gate copy), +135.7 ps
at TT and +181.0 ps at FF in func, +564.7 ps at SS in shift, and hold +14.3 ps at SS, +13.3 ps at TT and +9.9 ps at
FF (``sw_data[163]`` to ``u_ingress.word_data[163]``). Static IR drop is 0.35% (VSS) and 0.31% (VDD), and power at
TT 10.83 mW. The ``--record`` wrote the partition's figures to ``runs/signoff.csv`` in the clone; that file is not
committed with this record, since the slice's rows had not been written.

3 Slice
=======

The slice was synthesized at 15:46 UTC on the partition's views, placed at 15:54, and its tree and global routing
ended at 15:58 and 16:03. Global routing read +23.4 ps of setup at SS with no failing endpoint
(``5_global_route.rpt``), against +36.0 ps in release run 6, whose partition views differ from these by the moved
register and the ECO's buffers. At the tree step, the config hold tree's leaves again read up to 131.1 ps of clock
slew at SS on the estimate (``FLW-0963``, one buffer a place). The tree step's database holds no register clock pin
on a branch net (``hang_branch_sinks`` on ``4_cts.odb``, by hand at 15:59 UTC), so the ECO's move has nothing to do
at the slice. Detailed routing ended with no marker at 16:46, in 43 minutes. The ECO's first round read on the routed base:

.. code-block:: text

   CLOCK SLEW before: worst 73.94 ps at u_status_sync.status[73]$_SDFF_PN0_/CLK, 19 of 5758 clock pins over 60 ps
   CLOCK SLEW before: 10 clock nets with a pin over 55 ps
   ECO: 0 register clock pins on branch nets of the tree
   ECO before slow: setup worst 27.9 ps, total 0.0 ps, 0 failing; hold worst 7.1 ps, total 0.0 ps, 0 failing; slew 58, capacitance 0, fanout 0
   ECO before fast: setup worst 248.8 ps, total 0.0 ps, 0 failing; hold worst -7.9 ps, total -9.4 ps, 2 failing; slew 80, capacitance 0, fanout 0
   ECO: 162 cells added, 6 resized, 476 nets to reroute

It split ten clock nets, one capture leaf and nine status leaves, as release run 6's first round did, and its hold
fix buffered endpoints in several rounds on the estimate. Its second round mended hold on the first round's extraction, and both rounds routed to no marker:

.. code-block:: text

   ECO: 37 cells added, 0 resized, 265 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 28.4 ps, total 0.0 ps, 0 failing; hold worst 29.5 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   ECO after fast: setup worst 248.8 ps, total 0.0 ps, 0 failing; hold worst 8.4 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   CLOCK SLEW after: worst 54.99 ps at u_status_sync.status[82]$_SDFF_PN0_/CLK, 0 of 5758 clock pins over 60 ps

The slice's final database and GDS were written before 18:35 UTC.

4 Slice sign-off
================

The slice's sign-off had begun after its GDS and had not ended when this record was written. Its groups that had
ended by 18:35 UTC had passed, the locked limits' group and the structure group (which judges the narrowed APB
allowances) among them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  lvs          7 of 7 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 925 s
   PASS  crossings    8 of 8 items passed, 954 s
   PASS  power        20 of 20 items passed, 1877 s
   PASS  macros       11 of 11 items passed, 1888 s
   PASS  bench        32 of 32 items passed, 2000 s
   PASS  electrical   13 of 13 items passed, 2211 s
   PASS  slack        42 of 42 items passed, 2211 s
   PASS  corners      11 of 11 items passed, 2211 s

The groups still running then (the mutants and DRC among them) have no result, so the slice has no verdict.

5 Project checks
================

The make's ``project-checks`` step had not begun when this record was written, so no project check has a result on
this run's layouts. The clock budget run by hand of section 2 is the only one read, and it passes the partition's
share of the core skew.

6 Release bars
==============

``signoff run --release`` ran on the partition in the release clone, at commit ``7ce3538``, in a folder of its own
and on this run's layout, from 16:01 UTC, beside the partition's sign-off and the slice's flow. It compares the
locked limits and the record as committed at ``7ce3538`` (release run 6's partition figures), since the make's
partition sign-off had not yet written its own. It passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The slice's release bar run was not made.

7 Not done
==========

- The slice's sign-off, the project checks and the slice's release bars have no result
  on this run (sections 3 to 6), since the session that ran the make ended first. Main's partition is the only level
  of the replay mends with a sign-off verdict.
- The make's clock budget check has not read main's partition; the run by hand of section 2 passes.
- ``make handoff`` and ``make handoff-trial`` were not run on this run's databases.
