.. ----------------------------------------------------------------------
.. release_4.rst    Fourth release run of both levels
.. ----------------------------------------------------------------------

=====================================
Release run 4
=====================================

1 Run
=====

Release run 4 is one ``make signoff`` from a clean clone of commit ``dae24f1`` with an empty build folder, started
at 12:08:28 UTC and left to run, at 8 flow threads and ``signoff run -j 4 --record``. No file of the clone was
changed and no stage was given by hand while it ran. Commit ``dae24f1`` differs from release 1.2 (``4192455``) in
records and documents only, so every flow and sign-off script is that of release 1.2. The make's steps and their
times (UTC) were:

====================================================  =====================  =============================================
Step                                                  Time                   Result
====================================================  =====================  =============================================
``gds-port abstract-port``                            12:08:28 to 13:21:14   partition GDS and views
``-j 2 -k signoff-port gds-slice``                    13:21:14 to 15:22      partition SIGNOFF PASS; the slice's
                                                                             ``5_route.odb`` failed (section 3)
``signoff-slice``                                     15:22 to 17:50         slice ECO again, GDS at 16:30;
                                                                             SIGNOFF PASS (section 4)
``project-checks``                                    from 17:50             running at this record
====================================================  =====================  =============================================

The run fails as a whole whatever its later steps give, since its second step failed (section 3). Both levels pass
sign-off. The make's own project-checks step began at 17:50 and was still running when this record was written, so
the project checks were also run on this run's layouts from a clone of their own (section 5), and pass.

2 Partition
===========

The partition went from synthesis at 12:08 to the routed base at 12:59 UTC, its ECO ended at 13:17 and its views at
13:21. Its synthesis, placement, tree, routing and ECO repeat release run 3's in every figure that the logs give, and
its hand-off views, written later from this run's database (section 7), equal release run 3's byte for byte:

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

The slice was synthesized at 13:21 UTC on the partition's views. Its tree stage kept the 4,224 core stream nets from
the repair and buffered hold with 414 buffers, and global routing's repair added 39, as in release run 3. Detailed
routing ended with no marker at 14:13. The ECO's first round found the same misses on the extraction as release run
3's and made the same changes:

.. code-block:: text

   ECO before fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst -3.2 ps, total -4.3 ps, 2 failing; slew 86
   ECO: hold round 5, 6 of 6 endpoints buffered, setup worst 12.5 to 12.5 ps
   ECO: 168 cells added, 6 resized, 375 nets to reroute
   [ERROR DRT-1231] Pin g_store\[5\].u_capture.capture_1\[43\]$_DFF_P_/SE does not have access point
   ECO: 725 nets lose their wires, routing goes on in a fresh session
   ECO: routing goes on in fresh session 1
   ECO: routing round 1 ends with no marker
   ECO after fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst -32.4 ps, total -347.4 ps, 31 failing; slew 0

The router stopped on the same scan-enable pin as in release run 3. Since commit ``db0e456`` the ECO also takes the
wires of the nets of every cell within 3 um of that pin, 725 nets against the one net of release run 3, and the
fresh session routed them to no marker. The second round buffered 50, 27, 8 and 2 endpoints in four rounds of the
hold fix and added 100 cells (97 in release run 3). Its router needed four passes where release run 3's came clean
in its first, and ended with no marker at 15:21:

.. code-block:: text

   ECO: 100 cells added, 0 resized, 272 nets to reroute
   [INFO DRT-0199]   Number of violations = 1042.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: routing round 1 ends with no marker
   ECO after slow: setup worst 12.5 ps, total 0.0 ps, 0 failing; hold worst 28.1 ps, total 0.0 ps, 0 failing; slew 0
   ECO after fast: setup worst 200.9 ps, total 0.0 ps, 0 failing; hold worst 8.4 ps, total 0.0 ps, 0 failing; slew 0

The rule's last line then asks ORFS for ``do-5_3_fillcell do-5_route do-5_route.sdc``. That step ran under the
``make -j 2`` of ``make signoff``, whose jobserver reached ORFS's make, and ORFS's ``do-`` targets name no
prerequisites. The copy of ``do-5_route`` ran beside the fill and before it had written its database:

.. code-block:: text

   /opt/orfs/flow/scripts/flow.sh 5_3_fillcell fillcell
   cp .../llr_slice/base/5_3_fillcell.odb .../llr_slice/base/5_route.odb
   Running fillcell.tcl, stage 5_3_fillcell
   cp: cannot stat '.../llr_slice/base/5_3_fillcell.odb': No such file or directory
   make[2]: *** [/opt/orfs/flow/Makefile:557: do-5_route] Error 1
   make[1]: Target 'gds-slice' not remade because of errors.

With ``5_route.odb`` not made, the next step of ``make signoff`` (``signoff-slice``, whose prerequisite is the slice's
GDS) began the slice's ECO again at 15:22 from the same routed base, outside ``make -j``. The partition's rule has
the same line, but runs in the first step, which has no ``-j``. Commit ``111cb21`` gives every ORFS sub-make
``-j 1``; a two-target test under ``make -j 2`` runs both at once with the old call and in order with the new one.

The second attempt ran the slice's whole ECO again, from 15:22 to 16:28, and repeated the first in every line that
its logs give: the same 168 and 100 cells, the same router stop and 725 nets, the same passes of the second round's
router and the same figures after each round. The slice's GDS was written at 16:30.

4 Slice sign-off
================

The slice's sign-off ran from 16:31 to 17:50 UTC and passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1602 s
   PASS  gatesim      22 of 22 items passed, 2625 s
   PASS  mutants      2 of 2 items passed, 4103 s
   PASS  drc          3 of 3 items passed, 4736 s
   SIGNOFF PASS llr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===============================  ==========================================================
Figure                           Release run 4 (release run 3)
===============================  ==========================================================
Placed cells, cell area          24,263, 3,675.9 um2 (24,260, 3,675.7 um2)
Setup at SS, TT, FF (func)       +12.5 ps, +135.4 ps, +200.9 ps (same)
Hold at SS, TT, FF               +28.1 ps, +17.5 ps, +8.5 ps (+27.7, +17.0, +8.9 ps)
Clock slew at TT                 56.6 ps (same)
Static IR drop                   1.62% (estimate, SRAM typical-only model) (same)
Power at TT (workload)           203.6 mW (estimate), 195.1 mW of it in the SRAMs (same)
Mutants                          28 of 30, 18 of 20 control (same)
===============================  ==========================================================

Its ``--record`` wrote the slice's figures to ``runs/signoff.csv``, which is committed with this record. The worst
hold at FF is ``u_port_4/sw_data[76]`` from ``sw_data_4[76]``. The make then began its project-checks step, which
was still running when this record was written.

5 Project checks
================

``make project-checks`` ran from 16:32 UTC in a clean clone at commit ``111cb21`` on copies of this run's two flow
folders (dates kept, with ``-o`` on both GDS files so that no flow stage ran), beside the slice's sign-off. Its
results:

=====================================  =================================================================  ==========
Check                                  Result                                                             Verdict
=====================================  =================================================================  ==========
Scan shift, partition and slice        every chain, and the cut chains 3 and 5 rejected                   PASS
Scan hops                              longest 152.6 um, none over 175 um                                 PASS
Four-state run                         no control output unknown after reset                              PASS
Flat timing, func at SS                setup +10.7 ps (``u_port_7``'s window clock-gate enable), hold     PASS
                                       +26.7 ps
Flat timing, func at FF                hold +8.9 ps (``u_status_sync.status[83]/SI``)                     PASS
Flat timing, shift at SS and FF        setup +741.3 ps, hold +31.4 ps at SS; hold +10.6 ps at FF          PASS
Clock budget                           core skew across the hierarchy 100.0 ps at SS (limit 100 ps),      PASS
                                       71.7 ps at FF; core insertion 500.0 ps at SS; partition skew
                                       30.9 ps; MAC insertion 148.5 ps and 144.7 ps
Cell budget                            slice hold-buffer area 0.96% (482 buffers), partition 3.02%        FAIL
                                       (2,609); SLVT 1.55% and 4.17%; widest channel 9.96 um; failed on
                                       the IR drop of both levels, since the slice's sign-off report was
                                       not yet written
Each check's failing case              every budget script fails on its bad input                         PASS
=====================================  =================================================================  ==========

The cell budget's IR line reads the slice's sign-off report, so ``make check-cell-budget`` ran again in the same
clone once that report was written, and passed (IR drop 1.900% on VDD and 1.922% on VSS over both levels). Every
project check then passes on this run's layouts, with the figures of release run 3 but for the slice's hold buffers
(482 against 480).

6 Release bars
==============

The partition's ``signoff run --release`` ran in the release clone from 14:32 to 15:48 UTC, in a folder of its own,
on this run's layout, and passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The slice's was not run.

7 Hand-off views
================

``make handoff`` is not a step of ``make signoff``. It ran in a clean clone at commit ``c24a5fc``, which carries the
view rewrite of record ``handoff_5``, with ``HANDOFF_PORT_FROM`` and ``HANDOFF_SLICE_FROM`` naming this run's final
databases, at one flow thread under ``make -j 2``: the partition's views from 13:34 to 13:44 UTC and the slice's
from 16:31, beside the slice's sign-off. All twelve plain OpenSTA checks passed. The partition's Liberty views,
netlist and LEF equal those written from release run 3's partition byte for byte. ``make handoff-trial`` then read
the slice's views with this run's sign-off timing (record ``handoff_5`` gives the method):

======================  =======================  ============================  ============================
Interface               Worst ports              Setup at SS: sign-off,        Hold at FF: sign-off,
                                                 stacked, trial                stacked, trial
======================  =======================  ============================  ============================
``sw_*_P`` inputs       ``sw_valid_2``,          82.7, 61.5, 61.7              8.5, -0.1, 0.9
                        ``sw_data_4[76]``
``sw_*_P`` outputs      ``sw_ready_2``,          50.2, 96.4, 96.4              101.9, 75.5, 76.0
                        ``sw_credit_valid_6``
``mac_tx_ready_P``      ``mac_tx_ready_2``,      219.9, 189.0, 190.0           68.9, 57.6, 58.3
                        ``mac_tx_ready_0``
``mac_tx_*_P`` outputs  ``mac_tx_data_7[204]``,  12.5, 20.4, 20.5              175.2, 143.9, 144.3
                        ``mac_tx_valid_1``
``mac_rx_*_P``          ``mac_rx_valid_2``,      411.4, 387.8, 388.8           65.6, 55.3, 56.0
                        ``mac_rx_nak_4``
``apb_p*`` inputs       ``apb_paddr[2]``,        3,769.1, 3,769.1, 3,769.0     30.1, 30.1, 31.1
                        ``apb_pwdata[14]``
``apb_p*`` outputs      ``apb_pready``,          5,014.5, 5,014.5, 5,014.5     30.8, 30.8, 31.1
                        ``apb_pslverr``
``scan_in``             ``scan_in[0]``,          257.5, 242.1, 242.2           20.5, 13.0, 14.1
                        ``scan_in[2]``
``scan_out``            ``scan_out[2]``,         346.9, 346.9, 346.9           58.1, 58.1, 58.7
                        ``scan_out[6]``
======================  =======================  ============================  ============================

No port fails in the trial at any corner, and the trial less the stacked session lies in the ranges of release run
3's rewritten views (record ``handoff_5``, section 5). The session on the slice's database with the partition's
hand-off views reads hold at FF -0.1 ps at ``sw_data_4[76]``, where sign-off reads +8.5 ps on the flow's partition
views and the trial +0.9 ps: the partition's hand-off view takes its hold check with derates, the flow's view
without. Flat timing of this run's netlists reads hold at FF +8.9 ps over the whole slice
(section 5), so at that input both readings through the hand-off views are pessimistic by at least 8 ps.

8 Not done
==========

- The run failed its second step on the make race of section 3, so it is not the one passing ``make signoff`` that
  closure needs. The fix (``111cb21``) has not been through a whole run.
- The make's own project-checks step was running when this record was written; section 5 gives the same checks
  run from another clone on the run's layouts.
- The slice's ``signoff run --release`` was not run.
