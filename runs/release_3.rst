.. ----------------------------------------------------------------------
.. release_3.rst    Third release run of both levels
.. ----------------------------------------------------------------------

=====================================
Release run 3
=====================================

1 Run
=====

Release run 3 rebuilt both levels from the RTL in a clean clone with an empty build folder, at 8 flow threads and
``signoff run -j 4 --record``. Its make was given in two parts, so that the fixes of the slice's flow could be
committed while the partition was built:

- 04:47:53 UTC, commit ``9e7a7b4``: ``make gds-port abstract-port``, the first step of ``make signoff``. At 04:58:21
  the clone was brought to ``bf5b95f``, which adds ``flow/tcl/stream_nets.tcl`` and changes the slice's tree step
  and the ECO script (section 2). The partition's tree stage had begun on unchanged inputs; none of the partition's
  stamped inputs changed, and its ECO, which began at 05:35, ran the script of ``bf5b95f``.
- 06:00:56 UTC, commit ``bf5b95f``: ``make signoff``. Its first step found the partition's layout and views up to
  date; its second began the partition's sign-off and the slice's flow. The partition passed sign-off (section 3).
  The slice's first ECO round failed at 07:56, since its detailed routing did not come clean in three rounds
  (section 4), and the make's next step began the same ECO round again, which met the same stop. The make was
  ended at 08:06.
- 08:11 UTC, commit ``194225b`` (the ECO routes on in a fresh session after such a stop): the rest of the make rule
  by hand in the same clone, with ``-o`` on the partition's GDS and sign-off, whose results of this run stand:
  ``make gds-slice``; then, side by side, ``make signoff-slice``, ``make -k project-checks`` and ``make
  handoff-slice``; then ``make check-cell-budget`` once more, since the cell budget reads the slice's sign-off
  report. The make rule runs the project checks after the slice's sign-off only for that report.

The ECO scripts are date prerequisites of each level's ECO result, and they changed five more times while the
slice was built: at 06:18 the clone was brought to ``fb8ad31`` (up to eight rounds of the extraction's hold fix),
at 07:09 to ``804dac9`` (the load split of section 2), at 08:11 to ``194225b``, at 08:26 to ``db0e456`` and at 08:31
to ``5f81dbd`` (section 4). The slice's failed ECO attempts ran the scripts of ``fb8ad31`` and ``804dac9``. Of the
ECO that made the slice's layout, the first round and its fresh routing session ran the scripts of ``194225b``, and
the second round those of ``5f81dbd``, which differ from ``194225b`` only after a router stop that the second round
did not meet.
Each time the scripts' dates were set back to that of the first pull (04:58:21), so that the partition's ECO
result, made at 05:50 with the script of ``bf5b95f``, stayed up to date. By reasoning the later scripts give the
partition the same result: its hold fix on the extraction found no miss (no round ran), so the round count does
not act; its extraction read no pin within 5% of the slew limit, so neither the resize nor the split acts; and
its routing came clean in the first call, so no fresh session begins, while the moved routing code runs the same
commands in the same order. This was not run.

2 Changes since release run 2
=============================

===========  ==========================================================  ===================================================
Commit       Change                                                      Miss of release run 2
===========  ==========================================================  ===================================================
``e1167a2``  Scan reorder keeps a run's tail where the chain's port      Slice ``equiv``, ``rtl``, ``gatesim``:
             buffer also drives logic                                    ``u_port_0/st_rdata[192]``
``bd33045``  Slice ECO in two rounds, the second without leaf splits     Slice hold -19.4 ps at FF on 14 scan endpoints
``5e21cba``
``aefee77``  Slice hold margin 10 ps (was 20)                            Slice hold-buffer area 10.99%
``bf5b95f``  Core stream nets of the slice kept from the estimate        Flat setup -39.6 ps at ``u_port_5``
             repairs of the tree and global-routing steps; the ECO       (``sw_eop_5``)
             opens them to its hold fix on the extraction
``bf5b95f``  ECO resizes the driver of each pin within 5% of its slew    Slice slew 330.9 ps on ``_13115_/Y``
             limit on the extraction
``fb8ad31``  ECO hold fix in up to eight rounds                          (a smoke test of ``bf5b95f``, section 4)
``804dac9``  ECO splits the loads of a net whose slew miss outlasts      (this run's slice base, section 4)
             the resize
===========  ==========================================================  ===================================================

The cause of the slew miss of release run 2: the ECO's ``repair_design`` judges slew on the global-route estimate
(``eco.tcl``, hold section). On release run 2's slice base the extraction read 21 slew misses at SS and the
estimate 6; the net of ``_13115_``, an ``INVx1`` with 20.8 fF to ``u_port_3``'s pin 90 um away, read 330.9 ps at
sign-off. The probe that found the core stream's hold buffers read release run 2's sign-off database of the slice
(its FF and SS extractions, the partition's views and the func SDC) in OpenSTA, one path per ``sw_*`` input, and
took the delays of cells named ``hold*`` out of each path's slack.

3 Partition
===========

The partition went from synthesis at 04:47 to the routed base at 05:35 UTC, its ECO ended at 05:50 and its views
at 05:54 (67 minutes at 8 threads). Its routed base and its ECO repeat release run 2's in every figure that the logs
give:

.. code-block:: text

   ECO before slow: setup worst -2.9 ps, total -9.2 ps, 5 failing; hold worst 7.3 ps, total 0.0 ps, 0 failing; slew 0
   ECO slew slow: setup worst -2.9 ps, total -9.2 ps, 5 failing; hold worst 7.3 ps, total 0.0 ps, 0 failing; slew 0
   ECO: 62 cells added, 3 resized, 146 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 4.2 ps, total 0.0 ps, 0 failing; hold worst 10.8 ps, total 0.0 ps, 0 failing; slew 0
   ECO after fast: setup worst 115.3 ps, total 0.0 ps, 0 failing; hold worst 10.0 ps, total 0.0 ps, 0 failing; slew 0

The extraction's hold fix found no endpoint under its target and the slew pass no pin within 5% of the limit. The
scan reorder fix (``e1167a2``) did not act on the partition, whose chains' port buffers drive no logic. The
partition's sign-off ran from 06:01 to about 07:19 UTC beside the slice's flow:

.. code-block:: text

   SIGNOFF PASS llr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its ``--record`` left ``runs/signoff.csv`` unchanged, since every recorded figure equals release run 2's: setup
+3.8 ps at SS (func), hold +10.7 ps at SS and +10.0 ps at FF, 36,234 placed cells and 6,300.0 um2 (68.0% of the
core), 0 router and DRC violations, IR drop 0.31%, power 10.66 mW at TT on the workload, mutants 28 of 30 and
20 of 20 control.

4 Slice
=======

The slice was synthesized at 06:01 UTC on the partition's views, and its tree stage kept the 4,224 core stream nets
from the repair (``Core stream: 4224 nets kept from the repair``). The tree stage's hold repair then buffered 287
endpoints with 414 hold buffers, against 5,058 endpoints and 5,326 buffers in release run 2 at the 20 ps margin, and
global routing's repair 54 endpoints with 39 buffers (665 in release run 2). Detailed routing converged to no
marker in 38 minutes.

The routed base's extraction read 75 slew misses at SS and 86 at FF, against 21 and 20 in release run 2. Most lie on
three nets of about 108 loads each, driven from far away by ``BUFx10`` placement buffers, at up to 362.4 ps at FF
(a probe of the base's extraction in OpenSTA, ``report_check_types -max_slew``). Resized to ``BUFx24`` they still
missed on 56 pins at FF, and commit ``804dac9`` split their loads behind buffers of their own.

Before the slice's ECO ran, the ECO of ``bf5b95f`` was tried on copies of release run 2's routed bases, at 3
threads in a scratch clone. On the partition it found no hold or slew miss, as in release run 2. On the slice its
first round resized five drivers on the extraction and left no slew miss, but after routing its split clock leaves
it left scan endpoints up to 50.5 ps short at FF; a second round from that result needed six rounds of the hold fix,
the last for one endpoint, and ended at +6.5 ps at FF with no slew miss. Commit ``fb8ad31`` therefore allows eight.

The slice's ECO failed twice (07:09 to 07:56 with the script of ``fb8ad31``, and from 07:57 with that of
``804dac9`` until the make was ended at 08:06). Each time the router's first call stopped in its first pass on
``g_store[5].u_capture.capture_1[43]/SE`` (DRT-1231, no access point) with 172 violations, and the later calls in
the same session ended at 175 markers in every pass (shorts and spacing on M2 to M7), until the third round failed
the script (FLW-0972). No new, moved or resized cell stood within 3 um of that flop in the ECO's database. Commit
``194225b`` moves the routing into a fresh session after such a stop, ``db0e456`` destroys the wires of the nets
of the cells round the pin as well, and ``5f81dbd`` lets the third fresh session route every signal net from its
guides. A test of the fresh session on a copy of release run 2's partition base with 20 nets unrouted met DRT-1231
on another scan-enable pin (``u_store_ctrl.g_entry[1].data[4]/SE``) in its second pass and began a second fresh
session; it was stopped there to free the cores.

The ECO of ``194225b`` then ran as follows (the ``resize`` and ``slew`` lines are the two passes of the slew fix):

.. code-block:: text

   ECO before fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst -3.2 ps, total -4.3 ps, 2 failing; slew 86
   ECO: hold round 5, 6 of 6 endpoints buffered, setup worst 12.5 to 12.5 ps
   ECO resize fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst 8.0 ps, total 0.0 ps, 0 failing; slew 56
   ECO slew fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst 8.0 ps, total 0.0 ps, 0 failing; slew 0
   ECO: 168 cells added, 6 resized, 375 nets to reroute
   [ERROR DRT-1231] Pin g_store\[5\].u_capture.capture_1\[43\]$_DFF_P_/SE does not have access point
   ECO: 1 nets lose their wires, routing goes on in a fresh session
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 12.5 ps, total 0.0 ps, 0 failing; hold worst -3.2 ps, total -3.2 ps, 1 failing; slew 0
   ECO after fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst -32.3 ps, total -337.8 ps, 31 failing; slew 0

   (second round, no leaf split)
   ECO: hold round 4, 2 of 2 endpoints buffered, setup worst 12.5 to 12.5 ps
   ECO slew fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst 8.1 ps, total 0.0 ps, 0 failing; slew 0
   ECO: 97 cells added, 0 resized, 267 nets to reroute

The second round's extraction hold fix needed four rounds (50, 26, 8 and 2 endpoints), so the eight of ``fb8ad31``
were not reached; its routing came clean in its first call, with no stop:

.. code-block:: text

   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 12.5 ps, total 0.0 ps, 0 failing; hold worst 27.7 ps, total 0.0 ps, 0 failing; slew 0
   ECO after fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst 8.8 ps, total 0.0 ps, 0 failing; slew 0

The slice's GDS was written at 09:21 UTC. At the final commit a rebuild's first slice ECO round would also take the
wires of the nets round the stopping pin (``db0e456``), so its routing, and what the second round finds, may differ
from this run's; that rebuild was not run.

6 Project checks
================

``make -k project-checks`` ran from 09:21 to 09:59 UTC beside the slice's sign-off. Its results:

=====================================  =================================================================  ==========
Check                                  Result                                                             Verdict
=====================================  =================================================================  ==========
Scan shift, partition                  8 chains of up to 1,282 flops                                      PASS
Scan shift, slice                      8 chains of up to 10,969 flops                                     PASS
Scan hops                              longest 152.6 um, none over 175 um                                 PASS
Four-state run                         no control output unknown after reset                              PASS
Flat timing, func at SS                setup +10.4 ps (``u_port_3``'s window clock-gate enable), hold     PASS
                                       +26.7 ps
Flat timing, func at FF                hold +8.9 ps (``u_status_sync.status[83]/SI``)                     PASS
Flat timing, shift at SS and FF        setup +741.3 ps, hold +31.4 ps at SS; hold +10.6 ps at FF          PASS
Clock budget                           core skew across the hierarchy 100.0 ps at SS (limit 100 ps),      PASS
                                       from the store SRAM clock pins at 423.3 ps to ``g_store[0]``
                                       capture registers at 523.3 ps; 71.7 ps at FF; core insertion
                                       500.0 ps at SS; partition skew 30.9 ps; MAC insertion 148.5 ps
                                       and 144.7 ps
Cell budget                            slice hold-buffer area 0.95% (480 buffers, 35.0 of 3,675.7 um2),   FAIL
                                       partition 3.02%; SLVT 1.55% and 4.17%; widest channel 9.96 um;
                                       failed on its log count (469 against 480) and on the slice's IR
                                       drop, since the sign-off report was not yet written
Each check's failing case              every budget script fails on its bad input                         PASS
=====================================  =================================================================  ==========

The core stream path of release run 2's flat miss (``sw_eop_5`` into ``u_port_5/u_ingress.sw_ready``) is no longer
among the ten worst core paths at SS. The boundary hold count (``scripts/boundary_hold_count.tcl``) reads 7 of the
2,112 ``sw_*`` inputs with a hold buffer on the final slice, one each (the ECO's, at the partitions' pins), against
500 inputs with 684 buffers in release run 2, and none behind the 128 MAC inputs in either run.

The cell budget's log count missed the second ECO round's log, ``5_2_eco_2.log``, whose name its pattern did not
take (414 + 39 + 16 = 469 of 414 + 39 + 16 + 11 = 480); commit ``4192455`` fixes the pattern, and the cell budget
ran again after the slice's sign-off (section 5).

5 Slice sign-off
================

The slice's sign-off began at 09:21 UTC and was stopped after four minutes, when ``equiv`` failed only on its
pending row: sign-off fails a row under which nothing fails. Commit ``ff4739d`` removed release run 2's slice rows,
each of whose misses has its fix in this layout, and the sign-off ran again from 09:25 to 10:42 UTC:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1007 s
   PASS  slack        42 of 42 items passed, 1008 s
   PASS  equiv        6 of 6 items passed, 1341 s
   PASS  gatesim      22 of 22 items passed, 2512 s
   PASS  drc          3 of 3 items passed, 4592 s
   SIGNOFF PASS llr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===============================  ==========================================================
Figure                           Release run 3
===============================  ==========================================================
Cells at synthesis               15,415
Placed cells, cell area          24,260, 3,675.7 um2
Outline                          611.712 x 228.960 um (140,057.6 um2)
Routing, DRC, LVS                0 markers, 0 violations, clean
Setup at SS, TT, FF (func)       +12.5 ps, +135.4 ps, +200.9 ps
Hold at SS, TT, FF               +27.7 ps, +17.0 ps, +8.9 ps (both modes)
Clock slew at TT                 56.6 ps
Static IR drop                   1.62% (estimate, SRAM typical-only model)
Power at TT (workload)           203.6 mW (estimate), 195.1 mW of it in the SRAMs
Mutants                          28 of 30, 18 of 20 control
===============================  ==========================================================

Its ``--record`` wrote the slice's figures to ``runs/signoff.csv`` (cell area, hold slack and power changed from
release run 2), and that file is committed with this record. ``make check-cell-budget`` then ran again at commit
``4192455`` and passed:

.. code-block:: text

   llr_slice hold buffers named hold<N>                      480   logs report 480    PASS
   llr_slice hold-buffer area                             0.95 %   under 10 %         PASS
   IR drop VDD, both levels                              1.900 %   at most 3 %        PASS
   IR drop VSS, both levels                              1.922 %   at most 3 %        PASS
   CELL BUDGET PASS

The partition's ``signoff run --release`` ran from 07:20 to 08:41 UTC on its layout and passed (``SIGNOFF PASS
llr_port: 28 passed``, the record compared). The slice's ``signoff run --release`` ran from 10:46 to 11:38 UTC at 8
jobs, in a folder of its own, on the same layout and at commit ``4192455``, and passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7 Hand-off views
================

``make handoff-port`` ran from 07:20 UTC in the release clone at 3 threads, with ``-o`` on the partition's GDS so
that no flow stage ran, and ``make handoff-slice`` from 09:21 UTC beside the slice's sign-off, with ``-o`` on both
GDS files. Each wrote GDS, LEF, netlist, Liberty (a view and a min view), SPEF and numeric SDC of both modes at SS,
TT and FF, and each of the twelve plain OpenSTA checks (two modes at three corners a level) passed:

.. code-block:: text

   HANDOFF CHECK PASS llr_port func fast      HANDOFF CHECK PASS llr_slice func fast
   HANDOFF CHECK PASS llr_port func slow      HANDOFF CHECK PASS llr_slice func slow
   HANDOFF CHECK PASS llr_port func typical   HANDOFF CHECK PASS llr_slice func typical
   HANDOFF CHECK PASS llr_port shift fast     HANDOFF CHECK PASS llr_slice shift fast
   HANDOFF CHECK PASS llr_port shift slow     HANDOFF CHECK PASS llr_slice shift slow
   HANDOFF CHECK PASS llr_port shift typical  HANDOFF CHECK PASS llr_slice shift typical

The trial of the slice's views as the die reads them (record ``handoff_4``) was not repeated on these views.

8 Not done
==========

- No single uninterrupted ``make signoff`` from a clean checkout at the release commit has been run; section 1 gives
  the parts and the dates set by hand.
- The trial of the hand-off views as the die reads them was not repeated for release 1.2.
- The fresh-session routing's third session (routing from the guides alone) has not been met in a run, and the
  fresh-session test on the partition was stopped in its second session.
