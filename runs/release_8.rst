.. ----------------------------------------------------------------------
.. release_8.rst    Eighth release run of both levels
.. ----------------------------------------------------------------------

=====================================
Release run 8
=====================================

1 Run
=====

Release run 8 lays out the mended rule for the answer to a replay's cut (interface specification, section 4.4) at
both levels, with the partition views that carry the kit's 320 ps transition limit on every input. It began as one
``make signoff`` from a clean clone with an empty build folder, at 8 flow threads. The locked limits were
resolvable beside the clone from the start, so both levels' lock groups compare them.

The clone was made at commit ``4328e4f``, which holds the RTL change, the views' input limit and the slice's
placement repair of the ``test_mode`` net. The partition's layout and views were built there in a first step, from
08:12 to 09:17 UTC. In the next session the clone was moved on to commit ``2de5ef7``, which removes a project check
and changes no flow input, and ``make signoff`` was started at 14:47 UTC. Its first step rebuilt nothing, since
every content stamp was unchanged, and its second step ran the partition's sign-off beside the slice's flow.

While they ran, the bench run ``nak_cut_answer`` and the protocol models' start state without the timeout were
committed (commits ``064067b`` to ``d60914f``), and the clone was moved on to ``d60914f`` at 16:04 UTC. None of
those files is a flow input. The partition's sign-off had by then been read with the bench of ``2de5ef7``, without
the new run, so the make was stopped after its second step (its outer shell ended by its process id, the slice's
flow left to finish), and the last steps were started by hand in the same clone and build folder:

.. code-block:: text

   make signoff-port SIGNOFF_CORES=6
   make -o signoff-port SIGNOFF_CORES=6 signoff-slice
   make -o signoff-port -o signoff-slice project-checks

The steps and their times (UTC) were:

====================================================  =====================  =============================================
Step                                                  Time                   Result
====================================================  =====================  =============================================
``gds-port abstract-port`` at ``4328e4f``             08:12 to 09:17         partition GDS and views
``gds-port abstract-port`` at ``2de5ef7``             14:47                  nothing rebuilt
``-j 2 -k signoff-port gds-slice``                    14:48 to 16:55         partition SIGNOFF PASS without the new run;
                                                                             slice GDS
``signoff-port`` at ``d60914f``                       16:05 to 17:15         partition SIGNOFF PASS (section 2)
``signoff-slice`` at ``d60914f``                      17:15 to 18:23         slice SIGNOFF PASS (section 4)
``project-checks`` (``make -k``)                      18:49 to 19:53         every check PASS but scan hops (section 5)
====================================================  =====================  =============================================

``make handoff`` ran beside them in a clone of its own at ``d60914f`` (section 6).

2 Partition
===========

The partition was synthesized at 08:13 UTC (32,120 cells, 32,013 in release run 7), and its floorplan kept the
frozen outline:

.. code-block:: text

   [INFO FLW-0910] Partition outline 76.464 x 123.120 um, 452 rows, scan cell area 5739.2 um2 at 62.4%.

Global routing read +0.55 ps of setup at SS with no failing endpoint (``5_global_route.rpt``). Detailed routing
ended with no marker at 08:53, in 25 minutes. The tree had left no register clock pin on a branch net. The ECO's
resize closed setup at SS on the ``mac_tx_*`` outputs, as in release run 7, but with less to spare:

.. code-block:: text

   ECO: 0 register clock pins on branch nets of the tree
   ECO before slow: setup worst -15.4 ps, total -121.1 ps, 23 failing; hold worst 5.3 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   ECO before fast: setup worst 104.1 ps, total 0.0 ps, 0 failing; hold worst 7.2 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   ECO: 77 cells added, 11 resized, 237 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 2.2 ps, total 0.0 ps, 0 failing; hold worst 6.7 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   ECO after fast: setup worst 142.1 ps, total 0.0 ps, 0 failing; hold worst 8.1 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0

The ECO ended at 09:09, the final report at 09:11 (worst setup +2.2 ps at SS, ``6_finish.rpt``), and the views at
09:17. Each corner's view was written in a session of its own.

The partition's sign-off ran twice on this layout, both times with the locked limits compared. The first, from about
14:50 UTC at commit ``2de5ef7``, passed in 69 minutes with the bench of that commit. The second, at ``d60914f`` with the
run ``nak_cut_answer`` in its bench entry, passed in 71 minutes and is the run's verdict:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 3037 s
   PASS  mutants      2 of 2 items passed, 4222 s
   SIGNOFF PASS llr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its timing reads setup +2.2 ps at SS in func, from the core reset synchronizer's second stage to the clock-gate
copies of a transmit FIFO row (``u_tx_fifo.g_row[3].u_row_gate.u_icg_copy_24``), +129.2 ps at TT and +167.3 ps at
FF, and +546.5 ps at SS in shift. Hold reads +6.3 ps at SS, +9.6 ps at TT and +8.0 ps at FF, from ``st_rdata[9]``
to a replay entry's register. Power at TT is 10.95 mW. Mutants: 28 of 30 caught and 20 of 20 of the control draw,
the two survivors being those listed in the verification document, section 7. The ``--record`` wrote the
partition's figures to ``runs/signoff.csv`` in the clone.

3 Slice
=======

The slice was synthesized at 14:48 UTC on the partition's views (15,439 cells), placed at 14:57, and its tree and
global routing ended at 15:03 and 15:07. With the views' input limit and the ``test_mode`` case lifted for its
placement repair (``flow/llr_slice/resize_pre.tcl``), the placement repair found 10 slew violations and inserted
20 buffers, and the repair after global routing found 44 and inserted 64. Global routing had no overflow and read
+19.0 ps of setup at SS (``5_global_route.rpt``). Detailed routing ended with no marker at 15:53, in 46 minutes.

The ECO ran two rounds. The first mended the slew that its extraction found on the partitions' input nets and hold
at FF:

.. code-block:: text

   ECO before slow: setup worst 24.2 ps, total 0.0 ps, 0 failing; hold worst 4.6 ps, total 0.0 ps, 0 failing; slew 63, capacitance 0, fanout 0
   ECO before fast: setup worst 231.2 ps, total 0.0 ps, 0 failing; hold worst -5.6 ps, total -5.6 ps, 1 failing; slew 99, capacitance 0, fanout 0
   ECO: 93 cells added, 8 resized, 360 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 24.2 ps, total 0.0 ps, 0 failing; hold worst 18.4 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   ECO after fast: setup worst 231.2 ps, total 0.0 ps, 0 failing; hold worst -6.3 ps, total -20.0 ps, 7 failing; slew 0, capacitance 0, fanout 0

The second round buffered the seven hold endpoints that the first round's routing left:

.. code-block:: text

   ECO: 39 cells added, 1 resized, 269 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 24.2 ps, total 0.0 ps, 0 failing; hold worst 18.4 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0
   ECO after fast: setup worst 231.2 ps, total 0.0 ps, 0 failing; hold worst 6.4 ps, total 0.0 ps, 0 failing; slew 0, capacitance 0, fanout 0

The final report read +24.2 ps of setup at SS (``6_finish.rpt``), and the GDS was written at 16:55. The slice's
flow took 2 h 7 min from synthesis to GDS, beside the partition's sign-off.

4 Slice sign-off
================

The slice's sign-off ran from 17:15 to 18:23 UTC at commit ``d60914f``, after the partition's second sign-off, and
passed with the locked limits compared:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1307 s
   PASS  slack        42 of 42 items passed, 1307 s
   PASS  bench        32 of 32 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 3986 s
   PASS  drc          3 of 3 items passed, 4038 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS llr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing reads setup +24.2 ps at SS in func (``u_port_0`` to ``mac_tx_data_0[249]``), +166.8 ps at TT and
+231.2 ps at FF, and +689.8 ps at SS in shift. Hold reads +18.4 ps at SS, +14.5 ps at TT and +6.4 ps at FF (within
``u_status_sync``). Static IR drop is 1.95% (VDD) and 1.62% (VSS), an estimate since the SRAMs' currents come from
their typical-only model, and power at TT 205.8 mW, 197.4 mW of it in the SRAMs. Clock slew at TT is 54.9 ps.
Mutants: 26 of 30 caught and 18 of 20 of the control draw. Two of the survivors were new, because the RTL change
changed the draw: one in the read capture, which the replay queue's sampling makes invisible at the ports, and one
in the ingress, which holds ``sw_ready`` at 0 for a cycle after every eop on port 7. The workload run has since
been given a case that catches the second (commit ``36e6560``, verification document, section 7). That case is
not part of this run's sign-off.

The ``electrical`` group now judges the partitions' input pins, since the views carry the kit's 320 ps limit, and
passes. Its report gives only the worst pin of the level (``_14901_/A``, 298.2 ps at SS). The partition pins were
read by hand on the sign-off's SS extraction with ``scripts/partition_slew.tcl`` of commit ``4328e4f`` (removed
since, as sign-off now judges these pins), in a scratch clone, as a figure and not a check:

.. code-block:: text

   slow slew at partition sw_data                       266.4 ps   at most 320.0 ps   PASS
   slow slew at partition timer_tick                    237.6 ps   at most 320.0 ps   PASS
   slow slew at partition core_rst_n                    165.1 ps   at most 320.0 ps   PASS
   slow slew at partition test_mode                     120.2 ps   at most 320.0 ps   PASS
   4560 partition input pins, run time 42 s
   PARTITION SLEW PASS

The table below sets these pins against release run 7.

======================  ==========================  ==========================
Pins at SS              Release run 7               Release run 8
======================  ==========================  ==========================
``test_mode``           1,435.7 ps, 8 of 8 over     120.2 ps, none over
``core_rst_n``          855.4 ps, 5 of 8 over       165.1 ps, none over
``timer_tick``          524.5 ps, 5 of 8 over       237.6 ps, none over
Stream inputs           313.8 ps                    266.4 ps
======================  ==========================  ==========================

The ``--record`` wrote both levels' figures to ``runs/signoff.csv``, which is committed with this record.

5 Project checks
================

The project checks first ran as the make runs them, from 18:34 UTC, and stopped at the scan hop check, the first
failure. They were started again with ``make -k`` from 18:49 to 19:53, so that every check ran. Scan shift passed
at both levels, with its failing case, and the scan hop check failed:

.. code-block:: text

   chain 3    720 hops  longest  226.9 um  u_config_sync.config_hold\[0\]$_DFF_P_ -> u_status_sync.status\[99\]$_SDFF_PN0_/SI
   SCAN HOPS FAIL: longest 226.9 um, 1 hops over 175.0 um

The hop runs from the north strip (299.7 um, 226.5 um) to a bank channel (165.2 um, 134.2 um). The same check, run
by hand on the slice's earlier databases, reads 147.3 um at most on the placed database (``3_place.odb``) and the
226.9 um hop on the tree step's database (``4_1_cts.odb``) and every later one, so the reorder by clock leaf after
the tree made it. Its guard against hops past its ceiling reported no run kept in stitched order (``FLW-0970 ... 0
runs in stitched order``). Why the guard let the hop through was not traced. The hop stands in
``signoff/pending``.

Every other check passed: the four-state run, flat timing in both modes with its load check, the clock budget at
both scopes and the cell budget, each with its failing case.

.. code-block:: text

   func slow setup                                       +5.8 ps   at least 0 ps      PASS
   func fast hold                                        +6.4 ps   at least 0 ps      PASS
   slow skew core_clk, share of the hierarchy            31.1 ps   at most 40.0 ps    PASS
   llr_slice hold-buffer area                             1.15 %   under 10 %         PASS
   IR drop VDD, both levels                              2.270 %   at most 3 %        PASS
   CELL BUDGET PASS

The flat clock check reads the core skew across the hierarchy at 77.1 ps at SS, from the store SRAM clock pins at
410.6 ps to a ``g_store[7]`` capture register at 487.7 ps, and 59.0 ps at FF.

6 Release bars and hand-off views
=================================

``signoff run --release`` ran on the partition in the release clone at ``d60914f``, in a folder of its own, from
17:48 to 19:38 UTC, beside the slice's sign-off and the project checks. Its record group compared the figures that
the partition's second sign-off had just written, so it shows only that the two runs agree. It passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

On the slice it started at 18:37 UTC and had passed every group up to ``sdc`` when this record was written. Its
verdict is not recorded here.

``make handoff`` ran in a clean clone at commit ``d60914f``, with ``HANDOFF_PORT_FROM`` and ``HANDOFF_SLICE_FROM``
naming this run's final databases, at four flow threads, from 16:59 to 17:45 UTC, and every plain OpenSTA check of
the views passed. ``make handoff-trial`` then read the slice's views with this run's sign-off timing, from 17:48 to
17:50, and no port fails at any corner. The trial less the stacked session lies within -0.6 and +0.4 ps over every
port at SS, TT and FF, and sign-off and the stacked session agree within 0.05 ps at every port with a sign-off
figure but ``apb_paddr[2]`` and ``apb_paddr[5]``:

======================  ==================================  ============================  ============================
Interface               Worst ports                         Setup at SS: sign-off,        Hold at FF: sign-off,
                                                            stacked, trial                stacked, trial
======================  ==================================  ============================  ============================
``sw_*_P`` inputs       ``sw_data_7[153]``,                 51.1, 51.1, 51.2              11.4, 11.4, 11.1
                        ``sw_data_2[196]``
``sw_*_P`` outputs      ``sw_ready_2``,                     134.3, 134.3, 134.0           99.6, 99.6, 99.8
                        ``sw_nak_seq_4[1]``
``mac_tx_ready_P``      ``mac_tx_ready_5``,                 180.3, 180.3, 180.4           53.6, 53.6, 53.4
                        ``mac_tx_ready_4``
``mac_tx_*_P`` outputs  ``mac_tx_data_5[249]``,             24.2, 24.2, 23.9              149.0, 149.0, 149.1
                        ``mac_tx_data_3[125]``
``mac_rx_*_P``          ``mac_rx_valid_6``,                 382.3, 382.3, 382.4           59.8, 59.8, 59.6
                        ``mac_rx_seq_5[7]``
``apb_p*`` inputs       ``apb_paddr[3]``, ``apb_pwrite``    3,852.7, 3,852.7, 3,852.4     21.8, 21.8, 21.4
``apb_p*`` outputs      ``apb_pready``, ``apb_pslverr``     4,946.7, 4,946.7, 4,946.5     40.3, 40.3, 40.6
``scan_in``             ``scan_in[1]``, ``scan_in[7]``      256.4, 256.4, 256.6           20.8, 20.8, 20.5
``scan_out``            ``scan_out[2]``, ``scan_out[5]``    325.2, 325.2, 324.9           52.0, 52.0, 52.2
======================  ==================================  ============================  ============================

7 Before and after
==================

The table below sets the run's main figures against release run 7.

==================================  ==========================  ==========================
Figure                              Release run 7               Release run 8
==================================  ==========================  ==========================
Partition setup at SS (sign-off)    +28.4 ps                    +2.2 ps
Partition hold at FF (sign-off)     +9.9 ps                     +8.0 ps
Slice setup at SS (sign-off)        +27.7 ps                    +24.2 ps
Slice hold at FF (sign-off)         +8.5 ps                     +6.4 ps
Partition cells, area               36,706, 6,364.2 um2         36,929, 6,389.1 um2
Slice cells, area                   24,853, 3,738.3 um2         24,942, 3,740.3 um2
Slice mutants caught                27 of 30, 18 of 20          26 of 30, 18 of 20
Worst partition input slew at SS    1,435.7 ps                  266.4 ps
Flat setup at SS (func)             +18.8 ps                    +5.8 ps
Core skew across the hierarchy      80.6 ps                     77.1 ps
Longest scan hop in the slice       147.5 um                    226.9 um
==================================  ==========================  ==========================

8 Not done
==========

- The make was not one uninterrupted run (section 1). Its first step ran a session earlier at ``4328e4f``, it was
  stopped after its second step, and its last steps were started by hand, at six sign-off threads instead of four.
- The partition's first sign-off read the bench of ``2de5ef7``, without the run ``nak_cut_answer``. The second, on
  the same layout at ``d60914f``, is the verdict.
- Neither sign-off ran the workload run's case for back-to-back store frames (commit ``36e6560``), which came after
  the run. The CI dry run of that commit runs it at both levels.
- The comparison of the partition's views with flat timing at every partition pin (record ``boundary_2``) was not
  repeated on this run's layouts.
- The slice's ``signoff run --release`` had not ended when this record was written (section 6).
- The scan hop of 226.9 um was not traced to its cause in the reorder, and no new slice layout was made for it.
