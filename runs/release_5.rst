.. ----------------------------------------------------------------------
.. release_5.rst    Fifth release run of both levels
.. ----------------------------------------------------------------------

=====================================
Release run 5
=====================================

1 Run
=====

Release run 5 is one ``make signoff`` from a clean clone of commit ``0d82ff6`` with an empty build folder, started
at 18:17:56 UTC and left to run, at 8 flow threads and ``signoff run -j 4 --record``. No file of the clone was
changed and no stage was given by hand while it ran. Against release 1.2 (``4192455``), commit ``0d82ff6`` adds the
make race fix of record ``release_4`` (``111cb21``, every ORFS sub-make at ``-j 1``), the typical corner of the
budget scripts' library list, the hand-off scripts and ``make handoff-trial``, and records and documents. No
synthesis, floorplan, placement, tree, routing or ECO script changed. The make's steps and their times (UTC) were:

====================================================  =====================  =============================================
Step                                                  Time                   Result
====================================================  =====================  =============================================
``gds-port abstract-port``                            18:17:56 to 19:21:27   partition GDS and views
``-j 2 -k signoff-port gds-slice``                    19:21:27 to 21:20:13   partition SIGNOFF PASS; slice GDS
``signoff-slice``                                     21:21 to 22:33         slice SIGNOFF PASS
``project-checks``                                    22:33 to 23:10:14      every check passes
``make signoff``                                      4:52:17 in all         exit status 0
====================================================  =====================  =============================================

Every step passed, and the make's exit status was 0. The run rebuilt both levels from the RTL in one uninterrupted
make, both give SIGNOFF PASS, and every project check passes. Both levels also pass ``signoff run --release`` on its
layouts (section 6). The largest process peaked at 15.3 GB.

2 Partition
===========

The partition went from synthesis at 18:18 to the routed base at 19:02 UTC, its ECO ended at 19:17 and its views at
19:21. Its logs repeat release run 4's line for line, but for run times and folder names, so its layout is release
run 3's:

.. code-block:: text

   ECO before slow: setup worst -2.9 ps, total -9.2 ps, 5 failing; hold worst 7.3 ps, total 0.0 ps, 0 failing; slew 0
   ECO: 62 cells added, 3 resized, 146 nets to reroute
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 4.2 ps, total 0.0 ps, 0 failing; hold worst 10.8 ps, total 0.0 ps, 0 failing; slew 0
   ECO after fast: setup worst 115.3 ps, total 0.0 ps, 0 failing; hold worst 10.0 ps, total 0.0 ps, 0 failing; slew 0

The partition's sign-off ran beside the slice's flow and passed, and its ``--record`` left ``runs/signoff.csv``
unchanged:

.. code-block:: text

   SIGNOFF PASS llr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

3 Slice
=======

The slice was synthesized at 19:21 UTC on the partition's views, placed at 19:30, and its tree and global routing
ended at 19:34 and 19:38. Detailed routing ended with no marker at 20:15, the ECO's first round at 20:49 and its
second at 21:17. The tree, global-routing, detailed-routing and both ECO logs equal release run 4's but for run
times and folder names: the same router stop on the scan-enable pin, the same 725 nets routed in a fresh session,
the same 168 and 100 cells and the same figures after each round.

.. code-block:: text

   [ERROR DRT-1231] Pin g_store\[5\].u_capture.capture_1\[43\]$_DFF_P_/SE does not have access point
   ECO: 725 nets lose their wires, routing goes on in a fresh session
   ECO: routing goes on in fresh session 1
   ECO: 100 cells added, 0 resized, 272 nets to reroute
   [INFO DRT-0199]   Number of violations = 1042.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 12.5 ps, total 0.0 ps, 0 failing; hold worst 28.1 ps, total 0.0 ps, 0 failing; slew 0
   ECO after fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst 8.4 ps, total 0.0 ps, 0 failing; slew 0

The step that failed in release run 4 ran in order under the make's ``-j 2``, the fill ahead of the copy:

.. code-block:: text

   make[2]: warning: -j1 forced in submake: resetting jobserver mode.
   /opt/orfs/flow/scripts/flow.sh 5_3_fillcell fillcell
   cp .../llr_slice/base/5_3_fillcell.odb .../llr_slice/base/5_route.odb

The slice's GDS was written at 21:20.

4 Slice sign-off
================

The slice's sign-off ran from 21:21 to 22:33 UTC and passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 404 s
   PASS  gatesim      22 of 22 items passed, 2229 s
   PASS  mutants      2 of 2 items passed, 3885 s
   PASS  drc          3 of 3 items passed, 4392 s
   SIGNOFF PASS llr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure and item text of both levels' sign-off reports equals release run 4's, but for the RTL simulation's
run time and the folder names in three item texts, and its ``--record`` left ``runs/signoff.csv`` unchanged. The
following table gives the slice's figures.

===============================  ==========================================================
Figure                           Release run 5 (release runs 4 and 3)
===============================  ==========================================================
Placed cells, cell area          24,263, 3,675.9 um2 (same; 24,260, 3,675.7 um2)
Setup at SS, TT, FF (func)       +12.5 ps, +135.4 ps, +200.9 ps (same, same)
Hold at SS, TT, FF               +28.1 ps, +17.5 ps, +8.5 ps (same; +27.7, +17.0, +8.9 ps)
Clock slew at TT                 56.6 ps (same, same)
Static IR drop                   1.62% (estimate, SRAM typical-only model) (same, same)
Power at TT (workload)           203.6 mW (estimate), 195.1 mW of it in the SRAMs (same, same)
Mutants                          28 of 30, 18 of 20 control (same, same)
===============================  ==========================================================

The worst hold at FF is ``u_port_4/sw_data[76]`` from ``sw_data_4[76]``, as in release run 4.

5 Project checks
================

``make project-checks`` ran as the make's last step, from 22:33 to 23:10 UTC, and every check passed with release
run 4's figures:

=====================================  =================================================================  ==========
Check                                  Result                                                             Verdict
=====================================  =================================================================  ==========
Scan shift, partition and slice        every chain, and the cut chains 3 and 5 rejected                   PASS
Scan hops                              longest 152.6 um, none over 175 um                                 PASS
Four-state run                         no control output unknown after reset, and the RTL without the     PASS
                                       reset rejected
Flat timing, func at SS                setup +10.7 ps (``u_port_7``'s window clock-gate enable), hold     PASS
                                       +26.7 ps
Flat timing, func at FF                hold +8.9 ps (``u_status_sync.status[83]/SI``)                     PASS
Flat timing, shift at SS and FF        setup +741.3 ps, hold +31.4 ps at SS; hold +10.6 ps at FF          PASS
Clock budget                           core skew across the hierarchy 100.0 ps at SS (limit 100 ps),      PASS
                                       71.7 ps at FF; core insertion 500.0 ps at SS; partition skew
                                       30.9 ps; MAC insertion 148.5 ps and 144.7 ps
Cell budget                            slice hold-buffer area 0.96% (482 buffers), partition 3.02%        PASS
                                       (2,609); SLVT 1.55% and 4.17%; widest channel 9.96 um; IR drop
                                       1.900% on VDD and 1.922% on VSS over both levels
Each check's failing case              every budget script fails on a missing SPEF and on tightened       PASS
                                       limits
=====================================  =================================================================  ==========

.. code-block:: text

   func slow setup                                      +10.7 ps   at least 0 ps      PASS
       worst endpoint u_port_7/u_window.g_slot[25].u_start_gate.u_icg/ENA
   func fast hold                                        +8.9 ps   at least 0 ps      PASS
       worst endpoint u_status_sync.status[83]$_SDFF_PN0_/SI
   slow skew core_clk across the hierarchy              100.0 ps   at most 100.0 ps   PASS
   llr_slice hold-buffer area                             0.96 %   under 10 %         PASS
   CELL BUDGET PASS

6 Release bars
==============

``signoff run --release`` ran on each level in the release clone, at commit ``0d82ff6``, in a folder of its own and
on this run's layouts: the partition's from 19:21 to 20:31 UTC, beside the slice's flow, and the slice's from 21:21 to
22:35, beside the slice's sign-off. Both passed, with the record compared:

.. code-block:: text

   SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7 Hand-off views
================

``make handoff`` is not a step of ``make signoff``. It ran in a clean clone at commit ``6fd9623``, which carries the
check tables of record ``handoff_6``, with ``HANDOFF_PORT_FROM`` and ``HANDOFF_SLICE_FROM`` naming this run's final
databases, at one flow thread under ``make -j 2``, from 21:21 UTC beside the slice's sign-off. All twelve plain
OpenSTA checks passed. Every view of both levels (Liberty, min Liberty, netlist, LEF and SDC) equals byte for byte
the view that record ``handoff_6`` wrote from release run 4's databases. ``make handoff-trial`` then read the slice's
views with this run's sign-off timing, and ended at 21:43:

======================  =======================  ============================  ============================
Interface               Worst ports              Setup at SS: sign-off,        Hold at FF: sign-off,
                                                 stacked, trial                stacked, trial
======================  =======================  ============================  ============================
``sw_*_P`` inputs       ``sw_valid_2``,          82.7, 25.6, 25.7              8.5, 10.1, 9.9
                        ``sw_data_4[76]``
``sw_*_P`` outputs      ``sw_ready_2``,          50.2, 96.4, 96.4              101.9, 75.2, 75.1
                        ``sw_credit_valid_6``
``mac_tx_ready_P``      ``mac_tx_ready_2``,      219.9, 188.1, 188.2           68.9, 57.4, 57.2
                        ``mac_tx_ready_0``
``mac_tx_*_P`` outputs  ``mac_tx_data_7[204]``,  12.5, 20.4, 20.5              175.2, 143.7, 143.7
                        ``mac_tx_valid_1``
``mac_rx_*_P``          ``mac_rx_valid_2``,      411.4, 386.0, 386.0           65.6, 55.3, 55.1
                        ``mac_rx_nak_4``
``apb_p*`` inputs       ``apb_paddr[2]``,        3,769.1, 3,769.1, 3,769.1     30.1, 30.1, 29.9
                        ``apb_pwdata[14]``
``apb_p*`` outputs      ``apb_pready``,          5,014.5, 5,014.5, 5,014.5     30.8, 30.8, 30.7
                        ``apb_pslverr``
``scan_in``             ``scan_in[0]``,          257.5, 205.1, 205.2           20.5, 24.3, 24.1
                        ``scan_in[2]``
``scan_out``            ``scan_out[2]``,         346.9, 346.9, 346.9           58.1, 58.1, 58.1
                        ``scan_out[6]``
======================  =======================  ============================  ============================

No port fails in the trial at any corner. The trial less the stacked session lies within -0.6 and +0.4 ps at SS, TT
and FF over every port, and within -0.3 and +0.2 ps on the reset checks, as in record ``handoff_6``.

8 Not done
==========

- The slice's ECO still stops once on DRT-1231 at the same scan-enable pin and routes on in a fresh session, as in
  release runs 3 and 4; the cause in the router was not traced.
- The hand-off views are written at commit ``6fd9623``, not at the release commit, whose views read the inputs up to
  4.3 ps optimistic on hold at SS (record ``handoff_6``). ``make handoff`` is not a step of ``make signoff``, and the
  two commits differ in the hand-off scripts, records and documents only.
- The flow's partition views, on which sign-off times the slice, take their inputs with ideal edges, and sign-off
  reads the ``sw_*_P`` inputs' setup 17.2 to 69.7 ps optimistic against flat timing at SS (record ``handoff_6``).
  The flat timing check of section 5 covers these paths.
- The outputs that the partitions drive read hold 1.8 to 7.9 ps optimistic at SS in the slice's views against flat
  timing (record ``handoff_6``). A scratch trace on this run's views and SPEF, not committed, split that at
  ``mac_tx_data_0[48]`` (7.77 ps) into 3.2 ps from the partition's clock-to-output tables and 4.6 ps from the flat
  session. The tables are measured with the partition SDC's ``BUFx4_ASAP7_75t_R`` edge at the clock ports, whose
  slow edge delays ``clkbuf_0_tx_clk`` by 3.07 ps (28.2 against 14.6 ps of slew), and only the driver's own delay
  is taken out. The flat session reads the partition's SPEF with ``read_spef -path``, which kept the ground
  capacitance on the port nodes but not their coupling capacitance (1.21 of the 2.49 fF of wire on that net), so
  the project's flat timing check under-loads the partition's boundary nets: up to 5.1 ps optimistic on setup and
  4.65 ps pessimistic on hold at the ``mac_tx_*_P`` outputs at SS. Neither was fixed.
