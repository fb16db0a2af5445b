.. ----------------------------------------------------------------------
.. release_6.rst    Sixth release run of both levels
.. ----------------------------------------------------------------------

=====================================
Release run 6
=====================================

1 Run
=====

Release run 6 is one ``make signoff`` from a clean clone of commit ``e1db89b`` with an empty build folder, started
at 03:38:04 UTC and left to run, at 8 flow threads and ``signoff run -j 4 --record``. No file of the clone was
changed and no stage was given by hand while it ran. Against release 1.3 (``0d82ff6``), commit ``e1db89b`` carries
the mends of the replay loop and of the outputs at reset, the ready restructure of commit ``6441d01``, the
floorplan that stops the partition at the 452 frozen rows, the slice's capture-branch tree of commit ``af82e86``,
the partition views with early and late arcs, and the narrowed APB allowances of the slice's sign-off.

The make had not ended when this record was written: the slice's ECO was in its second round, and the slice's
sign-off and the project checks, the make's last two steps, had not begun. The steps and their times (UTC) were:

====================================================  =====================  =============================================
Step                                                  Time                   Result
====================================================  =====================  =============================================
``gds-port abstract-port``                            03:38:04 to 06:09      partition GDS and views
``-j 2 -k signoff-port gds-slice``                    06:09 to not ended     partition SIGNOFF PASS (08:37); slice in its ECO
``signoff-slice``                                     not begun              see section 4
``project-checks``                                    not run                see section 5
====================================================  =====================  =============================================

The machine also ran, beside the make, the partition's ``signoff run --release`` (section 6), the bench at window
depths 64 and 96 on the same commit (documented in the verification plan, section 3.2), and a scratch ECO of the
slice of record ``llr_slice_route_7``, which was stopped unfinished to leave the cores to the release run.

2 Partition
===========

The partition was synthesized at 03:39 UTC, placed at 03:53, and its tree and global routing ended at 04:03 and
04:14. The floorplan kept the frozen outline:

.. code-block:: text

   [INFO FLW-0910] Partition outline 76.464 x 123.120 um, 452 rows, scan cell area 5730.5 um2 at 62.3%.

Global routing read +3.1 ps of setup at SS with no failing endpoint (``5_global_route.rpt``), where the partition of
record ``llr_port_grt_3``, without the ready restructure, read -36.3 ps. Detailed routing ended with no marker at
05:16 and the ECO at 05:54. The routed base missed setup at SS on the ``mac_tx_*`` outputs, and the ECO's resize
and repair closed it:

.. code-block:: text

   ECO before slow: setup worst -14.3 ps, total -116.6 ps, 16 failing; hold worst 0.8 ps, total 0.0 ps, 0 failing; slew 0
   mac_tx_eop (output)                   519.62  533.94  -14.32 (VIOLATED)
   ECO: 64 cells added, 31 resized, 241 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 19.0 ps, total 0.0 ps, 0 failing; hold worst 11.5 ps, total 0.0 ps, 0 failing; slew 0
   ECO after fast: setup worst 156.5 ps, total 0.0 ps, 0 failing; hold worst 10.0 ps, total 0.0 ps, 0 failing; slew 0

The GDS was written at 05:59 and the views, one corner a session, by 06:09. The partition's sign-off ran from
06:09 to 08:37, beside the slice's flow and the release bar run, and passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2707 s
   PASS  mutants      2 of 2 items passed, 8411 s
   SIGNOFF PASS llr_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Its lock group found no locked limits to compare beside the clone when it started, and so was not applicable. The
release bar run of section 6 compared them and passed. The ``--record`` wrote the partition's new figures to
``runs/signoff.csv``, committed with this record. The following table gives the partition's figures against release
run 5.

===============================  ==============================================  ================================
Figure                           Release run 6                                   Release run 5
===============================  ==============================================  ================================
Synthesized cells                32,013                                          31,750
Placed cells, cell area          36,705, 6,364.1 um2                             36,234, 6,300.0 um2
Utilization, final               68.7%                                           68.0%
Setup at SS, TT, FF (func)       +28.4 ps, +135.4 ps, +181.3 ps                  +3.8, +102.3, +139.6 ps
Worst setup path at SS           ``u_timeout.count[1]`` to a replay entry's      not recorded
                                 clock-gate enable
Setup at SS (shift)              +564.7 ps                                       not recorded
Hold at SS, TT, FF               +11.0 ps, +13.1 ps, +10.0 ps                    +10.7, not recorded, +10.0 ps
Clock slew at TT                 40.1 ps (limit 60)                              40.6 ps
Port register skew at SS         core 14.6 ps, tx 7.6 ps, rx 12.3 ps             not recorded
Static IR drop                   0.35% (VSS), 0.31% (VDD)                        0.31%
Power at TT (workload)           10.83 mW                                        10.66 mW
Mutants                          28 of 30, 20 of 20 control                      28 of 30, 20 of 20
Detailed routing, DRC            0 markers, 0 DRC violations                     0, 0
===============================  ==============================================  ================================

The path from ``sw_eop`` to ``u_ingress.ready_q`` is the worst setup path at TT (+135.4 ps) and the worst register
path at FF (+186.8 ps; the FF figure of the table is the ``mac_tx_data[195]`` output). At SS the worst is a replay
entry's clock-gate enable.

A scratch run of the clock budget script's partition scope (``scripts/clock_budget.tcl`` with ``LLR_SCOPE=partition``
at SS, on the final netlist and SPEF, not through ``make`` since that target waits on the slice's SPEF) reads:

.. code-block:: text

   slow skew core_clk                                    63.2 ps   at most 80.0 ps    PASS
       9220 sinks, insertion 181.3 ps at u_rx_fifo.rd_gray_q[0]$_SDFFE_PP0P_/CLK to 244.5 ps at u_window.g_slot[22].start[5]$_DFF_P_/CLK
   slow skew core_clk, share of the hierarchy            63.2 ps   at most 40.0 ps    FAIL
   slow skew tx_clk                                      19.0 ps   at most 80.0 ps    PASS
   slow skew rx_clk                                      20.1 ps   at most 80.0 ps    PASS
   CLOCK BUDGET FAIL

One register sets the miss. ``u_rx_fifo.rd_gray_q[0]`` hangs on ``clknet_3_1__leaf_core_clk_regs``, the net of the
tree's third-level buffer ``clkbuf_3_1__f_core_clk_regs``, with ten leaf buffers, and not on a leaf, from the tree
step onward (the same net in ``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb``). It is 27.6 ps ahead of the next
register (208.9 ps); without it the core skew would be 35.6 ps. Release run 5's partition read 30.9 ps. The flow
does not check where the tree builder hangs a sink, and no fix was made in this run.

3 Slice
=======

The slice was synthesized at 06:10 UTC on the partition's views, placed at 06:30, and its tree and global routing
ended at 06:41 and 06:49. Global routing read +36.0 ps of setup at SS with no failing endpoint, against +18.5 ps on
the slice of record ``llr_slice_route_7``. Detailed routing took 89 minutes beside the two partition sign-off runs
and ended with no marker at 08:18. At the tree step, the config hold tree's leaves read up to 130.5 ps of clock slew
at SS on the estimate (``FLW-0963``, one buffer a place).

The ECO's first round read on the routed base:

.. code-block:: text

   CLOCK SLEW before: worst 69.38 ps at u_status_sync.status[115]$_SDFF_PN0_/CLK, 21 of 5758 clock pins over 60 ps
   CLOCK SLEW before: 13 clock nets with a pin over 55 ps
   ECO before slow: setup worst 41.0 ps, total 0.0 ps, 0 failing; hold worst -10.9 ps, total -10.9 ps, 1 failing; slew 122
   ECO before fast: setup worst 249.2 ps, total 0.0 ps, 0 failing; hold worst -16.2 ps, total -73.1 ps, 10 failing; slew 167
   ECO: clock net clknet_leaf_10_g_store\[4\].u_capture.capture_clk_1 split into 5 places
   ECO slew slow: setup worst 41.0 ps, total 0.0 ps, 0 failing; hold worst 25.6 ps, total 0.0 ps, 0 failing; slew 0
   ECO slew fast: setup worst 249.2 ps, total 0.0 ps, 0 failing; hold worst 8.2 ps, total 0.0 ps, 0 failing; slew 0
   ECO: 217 cells added, 9 resized, 548 nets to reroute

It split 13 clock nets, one capture leaf and twelve status leaves. The slew counts are of pins over the limit on the
estimate before the ECO's repair.

The first round's routing ended with no marker, at 09:31 UTC. It met the clock slew limit at TT and left the
status registers' scan inputs short of hold, as the split leaves of release run 2 did:

.. code-block:: text

   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 41.0 ps, total 0.0 ps, 0 failing; hold worst -33.1 ps, total -87.3 ps, 3 failing; slew 0
   ECO after fast: setup worst 249.2 ps, total 0.0 ps, 0 failing; hold worst -47.6 ps, total -295.8 ps, 22 failing; slew 0
   u_status_sync.status[407]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  335.93  288.33  -47.60 (VIOLATED)
   CLOCK SLEW after: worst 53.20 ps at u_status_sync.snapshot[347]$_DFF_P_/CLK, 0 of 5758 clock pins over 60 ps

The ECO's second round, which mends hold on the first round's extraction, buffered 77 endpoints' paths on the estimate (hold +22.4 ps at SS and +8.4 ps at FF there, setup unchanged at
+41.0 ps) and began routing 325 nets at 09:50 UTC. Its routing had not ended when this record was written (1,061
markers in its first pass at 10:08), so the slice has no final database, GDS or sign-off in this run:

.. code-block:: text

   ECO hold slow: setup worst 41.0 ps, total 0.0 ps, 0 failing; hold worst 22.4 ps, total 0.0 ps, 0 failing; slew 0
   ECO hold fast: setup worst 249.2 ps, total 0.0 ps, 0 failing; hold worst 8.4 ps, total 0.0 ps, 0 failing; slew 0
   ECO: 77 cells added, 0 resized, 325 nets to reroute

4 Slice sign-off
================

The slice's sign-off had not begun when this record was written, since the ECO's second round was still routing.

5 Project checks
================

The make's ``project-checks`` step had not begun when this run was recorded, so no project check has a result on
this run's layouts. The scratch clock budget run of section 2 is the only one read, and it fails the partition's
share of the core skew.

6 Release bars
==============

``signoff run --release`` ran on the partition in the release clone, at commit ``e1db89b``, in a folder of its own
and on this run's layout, from 06:25 to 08:50 UTC, beside the partition's sign-off and the slice's flow. It compared
the locked limits and the record, which the make's partition sign-off had just written, and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The slice's release bar run was not made.

7 Not done
==========

- The slice's final database, GDS, sign-off, the project checks and the slice's release bars have no result on
  this run (sections 3 to 6). The layouts of both levels of the replay mends are made, and only the partition is signed off.
- The partition's core skew at SS misses the project's 40 ps share of the hierarchy's skew (section 2), on one
  register that the tree builder hung on a branch buffer. The flow has no check of that and no fix.
- ``make handoff`` and ``make handoff-trial`` were not run on this run's databases.
- The scratch ECO of record ``llr_slice_route_7`` was stopped before its routing ended, so that record's post-ECO
  figures stay unknown.
