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
of ``7ce3538``. No other file of the clone was changed and no stage was given by hand while the make ran.

The session that ran the make ended during the slice's sign-off, after the slice's GDS was written, and the make
ended with it. In the next session the make's last two steps ran in the same clone and build folder, as the make
runs them but started by hand, with the sign-off at six threads instead of four:

.. code-block:: text

   make -o signoff-port SIGNOFF_CORES=6 signoff-slice
   make -o signoff-port -o signoff-slice project-checks

Before they ran, the clone was moved on to commit ``d47c3f1``, which changes only records, documents, the routed
partition's picture and the project's own pending row. The slice's flow rebuilt nothing (its content stamps were
unchanged), so both steps read the databases of section 3. The slice's sign-off is one whole run, since every run
empties its folder first. The steps and their times (UTC) were:

====================================================  =====================  =============================================
Step                                                  Time                   Result
====================================================  =====================  =============================================
``gds-port abstract-port``                            14:29:41 to 15:45      partition GDS and views
``-j 2 -k signoff-port gds-slice``                    15:45 to 17:57         partition SIGNOFF PASS; slice GDS
``signoff-slice``, first session                      17:58 to session end   ended with the session, no verdict
``signoff-slice``, next session                       19:25 to 20:33         slice SIGNOFF PASS (section 4)
``project-checks``                                    20:33 to 21:26         every check PASS (section 5)
====================================================  =====================  =============================================

The machine also ran, beside the make, the partition's ``signoff run --release`` from 16:01 UTC (section 6), the
clock budget run and the ECO search of section 2, and the partition's pictures. In the next session it ran the
slice's ``signoff run --release`` (section 6), and ``make handoff`` and ``make handoff-trial`` in a clone of their
own (section 7). The partition reached its views in 1 h 16 min, against 2 h 31 min in release run 6, whose machine
also ran a bench and a scratch ECO beside it.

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

The slice's final database and GDS were written at 17:57 UTC.

4 Slice sign-off
================

The slice's sign-off of the first session ended with that session, and its groups that had ended then had passed.
The sign-off of the next session ran from 19:25 to 20:33 UTC on the same layout, with the locked limits compared, and
passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 36 s
   PASS  slack        42 of 42 items passed, 311 s
   PASS  lvs          7 of 7 items passed, 473 s
   PASS  ir           2 of 2 items passed, 1631 s
   PASS  clocks       16 of 16 items passed, 1735 s
   PASS  mutants      2 of 2 items passed, 3565 s
   PASS  drc          3 of 3 items passed, 3926 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its report reads setup +27.7 ps at SS, +174.4 ps at TT and +248.8 ps at FF in func, and +738.2 ps at SS in shift,
and hold +29.5 ps at SS, +17.2 ps at TT and +8.5 ps at FF. Clock slew is 54.99 ps at TT, static IR drop 1.82%, and
power at TT 204.8 mW, 196.4 mW of it in the SRAMs (an estimate, from their typical-only model). The mutants group
caught 27 of 30 mutants and 18 of 20 in control logic, and the partition's 28 of 30 and 20 of 20. The structure
group judged the narrowed APB allowances on the final netlist. Its ``--record`` wrote the slice's figures to
``runs/signoff.csv``, which is committed with this record together with the partition's.

5 Project checks
================

``make project-checks`` ran as the make's last step, from 20:33 to 21:26 UTC, and every check passed:

=====================================  =================================================================  ==========
Check                                  Result                                                             Verdict
=====================================  =================================================================  ==========
Scan shift, partition and slice        every chain, and the cut chains 3 and 5 rejected                   PASS
Scan hops                              longest 147.5 um, none over 175 um, and a 1 um limit rejected      PASS
Four-state run                         no control output unknown after reset, and the RTL without the     PASS
                                       reset rejected
Flat timing, func at SS                setup +18.8 ps (``u_port_0/u_ingress.ready_q``), hold +24.0 ps     PASS
Flat timing, func at FF                hold +10.0 ps (``u_port_6/u_tx_fifo.g_row[4].row_data[53]/SI``)    PASS
Flat timing, shift at SS and FF        setup +790.4 ps, hold +32.9 ps at SS; hold +10.1 ps at FF          PASS
Flat timing, loads                     0 of 9,790 partition pins off the SPEF totals, and the partition   PASS
                                       SPEF without its grounded port coupling rejected
Clock budget                           core skew across the hierarchy 80.6 ps at SS (limit 100 ps),       PASS
                                       67.1 ps at FF; core insertion 491.6 ps at SS; partition core skew
                                       35.6 ps at SS (share 40 ps), 21.4 ps at FF; MAC insertion
                                       145.8 ps and 143.1 ps
Cell budget                            slice hold-buffer area 1.37% (700 buffers), partition 3.11%        PASS
                                       (2,719); SLVT 1.51% and 3.86%; partition utilization 68.7%;
                                       widest channel 9.96 um; IR drop 2.140% on VDD and 1.966% on VSS
                                       over both levels
Each check's failing case              every budget script fails on a missing SPEF and on tightened       PASS
                                       limits
=====================================  =================================================================  ==========

.. code-block:: text

   slow skew core_clk across the hierarchy               80.6 ps   at most 100.0 ps   PASS
       78588 sinks (16 store clock pins), 411.1 ps at g_store[0].u_bank_1.u_ram/clk to 491.6 ps at u_port_7/u_window.g_slot[22].start[5]$_DFF_P_/CLK
   slow skew core_clk, share of the hierarchy            35.6 ps   at most 40.0 ps    PASS
   llr_slice hold-buffer area                             1.37 %   under 10 %         PASS
   CELL BUDGET PASS

The partition's share of the core skew, which release run 6 missed at 63.2 ps, reads 35.6 ps as the run by hand of
section 2 did, so the project's pending row for it is removed. The core skew across the hierarchy, 100.0 ps in
release run 5, is 80.6 ps with the slice's capture-branch tree of commit ``af82e86``.

The failing case of the cell budget ran the cell budget target again with its limits tightened, and its output
replaced ``build/checks/budgets/cell_budget.log``, so after the make that file holds the tightened run's FAIL lines.
The make's own log holds the check's PASS lines, which are quoted here. Commit ``dc51e0f`` gives the failing case a
log of its own. In the release clone, moved on to commit ``5620196`` after the make, ``make -o boundary-views
check-cell-budget check-budgets-fails`` passed at 21:38 UTC, and ``cell_budget.log`` then kept the check's PASS
lines, with the make's figures, while ``fails_cell_budget.log`` holds the tightened run's FAIL lines.

6 Release bars
==============

``signoff run --release`` ran on the partition in the release clone, at commit ``7ce3538``, in a folder of its own
and on this run's layout, from 16:01 UTC, beside the partition's sign-off and the slice's flow. It compares the
locked limits and the record as committed at ``7ce3538`` (release run 6's partition figures), since the make's
partition sign-off had not yet written its own. It passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

On the slice it ran in the next session, at commit ``d47c3f1``, from 19:34 to 21:10 UTC, beside the make's slice
sign-off and project checks. Its record group ran after the make's slice sign-off had written the slice's figures,
so it compared the run with its own record. It passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7 Hand-off views
================

``make handoff`` is not a step of ``make signoff``. It ran in a clean clone at commit ``d47c3f1``, whose hand-off
scripts and constraints are those of ``7ce3538``, with ``HANDOFF_PORT_FROM`` and ``HANDOFF_SLICE_FROM`` naming this
run's final databases, at four flow threads, from 19:37 to 20:20 UTC. All twelve plain OpenSTA checks passed. The
partition's LEF, Liberty views and latency files equal byte for byte those that the make wrote for the slice's flow
and sign-off, and its SPEF files differ from those only in their date line. ``make handoff-trial`` then read the
slice's views with this run's sign-off timing, and ended at 20:35:

======================  ===========================  ============================  ============================
Interface               Worst ports                  Setup at SS: sign-off,        Hold at FF: sign-off,
                                                     stacked, trial                stacked, trial
======================  ===========================  ============================  ============================
``sw_*_P`` inputs       ``sw_eop_0``,                27.7, 27.7, 27.8              8.5, 8.5, 8.3
                        ``sw_data_7[225]``
``sw_*_P`` outputs      ``sw_ready_1``,              150.4, 150.4, 150.1           93.1, 93.1, 93.2
                        ``sw_nak_valid_0``
``mac_tx_ready_P``      ``mac_tx_ready_3``,          201.8, 201.8, 201.9           54.4, 54.4, 54.2
                        ``mac_tx_ready_2``
``mac_tx_*_P`` outputs  ``mac_tx_first_seq_1[9]``,   41.6, 41.6, 41.2              141.5, 141.5, 141.6
                        ``mac_tx_data_3[85]``
``mac_rx_*_P``          ``mac_rx_valid_2``,          384.5, 384.5, 384.5           62.7, 62.6, 62.5
                        ``mac_rx_valid_4``
``apb_p*`` inputs       ``apb_paddr[3]``,            3,742.4, 3,742.4, 3,742.4     25.9, 25.9, 25.4
                        ``apb_pwdata[7]``
``apb_p*`` outputs      ``apb_pready``,              4,936.9, 4,936.9, 4,936.5     41.4, 41.4, 41.8
                        ``apb_pslverr``
``scan_in``             ``scan_in[0]``,              143.8, 143.8, 143.9           24.1, 24.1, 23.9
                        ``scan_in[7]``
``scan_out``            ``scan_out[2]``,             330.2, 330.2, 329.9           62.3, 62.4, 62.5
                        ``scan_out[4]``
======================  ===========================  ============================  ============================

No port fails in the trial at any corner. The trial less the stacked session lies within -0.9 and +0.7 ps at SS, TT
and FF over every port, and within -0.4 and +0.2 ps on the reset checks. Sign-off and the stacked session now agree
within 0.05 ps at every port but one or two APB address and write ports in each check, where release run 5's
sign-off, on the flow's former partition views, read the ``sw_*_P`` inputs' setup 57 ps above its stacked session.

8 Not done
==========

- The make was not one uninterrupted run: its last two steps were started by hand in the next session (section 1),
  at six sign-off threads instead of four.
- The slice's release bar run compared the slice's figures with the record that the same run's sign-off had just
  written, so its record group shows only that the two sign-off runs agree.
- The comparison of the partition's views with flat timing at every partition pin was made on this run's layouts
  after the run (record ``boundary_2``). It misses its 2 ps aim, as on the build of commit ``b1fdb66``, and three of
  its findings were not traced.
- ``make signoff`` was not timed as a whole in this run.
- After the run, the slice was found to drive 18 of the partitions' input pins beyond the kit's 320 ps slew limit
  at SS (record ``boundary_2``, section 5). The check added for it, ``make check-partition-slew`` (commit
  ``e9e9eff``), fails on this run's layouts and is not part of the run's project checks; its row stands in
  ``signoff/pending``.
