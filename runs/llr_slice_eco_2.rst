.. ----------------------------------------------------------------------
.. llr_slice_eco_2.rst    Slice ECO routing in one session
.. ----------------------------------------------------------------------

=====================================
llr_slice ECO routing in one session
=====================================

1 Runs
======

In release runs 3 to 5 the slice ECO's first round stopped once in detailed routing, in its first pass, on
``g_store[5].u_capture.capture_1[43]/SE``, and routed on in a fresh session after 725 nets had lost their wires.
The release runs' databases were not kept, so the stop was traced on other routed databases of the same flow:

- the partition's routed base of build folder ``bld_base`` (commit ``b1fdb66``), copied into build folder
  ``h5_build``, routed again with 20 of its nets unrouted and no cell changed (section 2);
- the slice's routed base of the same build, on which ``bld_base`` ran the ECO of commit ``b1fdb66`` at 8 threads
  and ``h5_build`` ran the ECO of commit ``70220b2`` (section 4).

Every run in ``h5_build`` had 4 threads unless its line says otherwise, and a guard would have ended any process
that passed 14 GB (16 GB at 8 threads). None was ended.

2 Cause
=======

The router stops with DRT-1231 when a worker holds a pin of a net but none of that pin's access points lie inside
the worker's route box. A net that keeps its wires from the routed base enters a worker through the ends of those
wires: every wire end inside the box that lies on a pin of the net makes that pin a pin of the worker.
A wire end that is itself an access point cannot cause the stop. A wire end elsewhere on the pin can.

The router writes its wires back cut at the edges of its workers, and those edges lie on gcell lines. Where such
a cut falls on a pin of the net, the routed database keeps a wire end there that is no access point. The M2 strip
of the ``SDFHx1_ASAP7_75t_L`` scan-enable and scan-in pins is 1.018 um long and crosses one or two gcell lines
(0.570 um apart), and the scan wires reach it on M2. A later ``detailed_route`` whose worker edge lies on that
gcell line then puts the cut end in one worker and every access point of the pin in the next.

The partition's routed base, with 20 nets unrouted and no cell changed, stopped so in the third pass:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_store_ctrl.g_entry\[1\].data\[4\]$_DFF_P_/SE does not have access point

This is the pin on which a fresh-session test of release run 3 had stopped (record ``release_3``). Its shapes and
the scan-enable wire ``net4265`` at the pin read as follows in the routed base (um):

=====================================  =========  ===================================
Shape                                  Layer      Extent
=====================================  =========  ===================================
SE strip of the pin                    M2         x 32.071 to 33.089, y 110.196 to 110.214
Right SE bar of the pin                M1         x 33.066 to 33.084
Preferred access point                 M1         32.085, 110.205 (left bar)
Wire ``net4265``, piece                M2         x 33.057 to 33.060 at y 110.205
Wire ``net4265``, piece                M2         x 33.060 to 33.273 at y 110.205
=====================================  =========  ===================================

The wire is cut at x 33.060 um, which is gcell line 58 and lies on the strip, 0.029 um short of its end. A worker
whose edge lies on that line holds the cut end and, of the pin, only the last 0.029 um of the strip and the right
bar. The stop shows that no access point of the pin lies there. The access points themselves were not listed,
since the database's Tcl interface does not return a pin's full list. No cell was added, moved or resized in this
run, so no ECO cell took the pin's access points. In release run 3 no new, moved or resized cell
stood within 3 um of ``capture_1[43]`` either (record ``release_3``). The stop does not depend on the ECO's cells
but on which of the base's cut ends the later passes' worker edges meet.

A search of the routed bases for wire ends that lie on a gcell line and on a pin of their own net found:

==================================  ===============  ===============
Routed base of ``bld_base``         Ends on pins     Nets
==================================  ===============  ===============
Partition                           36 (all on M2)   35
Slice                               142              134
==================================  ===============  ===============

In the slice 21 of the ends lie on scan flops' M2 pins (10 D, 8 SI, 3 SE), 80 on bank pins (M4) and 41 on partition
pins (M5). ``capture_1[43]`` is not among them in this build: its scan-enable wire meets the strip with a via at
x 421.209 um, off every gcell line. The layout of ``bld_base`` is not that of the release runs (its first ECO round
added 214 cells where release run 5's added 168), and its ECO of commit ``b1fdb66`` routed without a stop.

3 Fix
=====

``flow/tcl/wire_ends.tcl`` lists the wire ends that lie on a gcell line and on a pin of their own net, on the same
layer. The ECO routes those nets again with the nets that it changed, after the legalization and before the
incremental global routing ends, and reports each end:

.. code-block:: text

   ECO: wire of net11530 ends on g_store\[4\].u_capture.capture_0\[60\]$_DFF_P_/SI at a gcell line (M2, 326.040 134.343 um)
   ECO: 134 nets with a wire end on a pin at a gcell line
   ECO: 214 cells added, 5 resized, 571 nets to reroute

With the 35 partition nets so listed routed again, the partition run of section 2 passed the third pass and ended
with no marker in its fourth:

=====================================  ================  ================
Partition base, 20 nets unrouted       As routed         35 nets again
=====================================  ================  ================
Nets routed                            20                55
Pass 1, 2, 3 markers                   34, 23, stop      235, 38, 38
Pass 4 markers                         not reached       0
Wall time                              24 min 44 s       30 min 37 s
Peak memory                            12.3 GB           12.5 GB
=====================================  ================  ================

The fresh-session fallback of ``eco_route.tcl`` (``LLR_ECO_FRESH``, the retry database and the 3 um neighbourhood of
``LLR_ECO_ACCESS_REACH``) is removed. A router stop, DRT-1231 among them, now ends the ECO with its error and fails
the make step. The marker rounds (``LLR_ECO_ROUTE_ROUNDS``) and the padding and pin-access legalization of new cells
(``LLR_ECO_PAD_SITES``) stay as they were.

``make check-wire-ends-fails`` builds two scan flops whose SE nets end on the M2 strip, one at gcell line x 2.850 um
and one an M3 pitch beside it, and requires the search to list the first alone. A search that ignores the gcell
line lists both and fails it.

4 Slice ECO on the routed base
==============================

Both scripts ran the slice's two ECO rounds of ``mk/flow.mk`` on the same routed base of ``bld_base``. The ECO of
``b1fdb66`` did not stop on this layout either, so the comparison shows what the search costs and that the new
script routes in one session. The first round made the same edits under both scripts (214 cells added, 5 resized).
The second round's edits differ a little (76 and 78 cells added), since the nets that the first round routed again
changed the hold that the second mends. The figures of each round are given in the following table (slack in ps,
from the ECO's own extraction after routing).

==========================================  ====================  ====================  ====================  ====================
Figure                                      Round 1, ``b1fdb66``  Round 1, ``70220b2``  Round 2, ``b1fdb66``  Round 2, ``70220b2``
==========================================  ====================  ====================  ====================  ====================
Threads                                     8                     4                     8                     8
Cells added, resized                        214, 5                214, 5                76, 0                 78, 0
Nets with a wire end on a pin, gcell line   not searched          134                   not searched          124
Nets routed again                           437                   571                   240                   366
Router sessions, DRT-1231 stops             1, none               1, none               1, none               1, none
Markers after each pass                     1653, 93, 53, 15, 0   2030, 179, 74, 18,    614, 40, 24, 1, 1, 0  987, 116, 36, 1, 1, 0
                                                                  3, 0
Markers left                                0                     0                     0                     0
detailed_route                              2,481 s               4,226 s               2,180 s               2,696 s
Whole round                                 48 min                79 min                41 min                51 min
Setup, SS                                   +23.2                 +23.2                 +23.2                 +23.2
Hold, SS                                    -22.8                 -23.0                 +26.9                 +27.0
Hold, FF (failing endpoints)                -43.9 (18)            -44.1 (19)            +8.1 (0)              +8.3 (0)
Slew misses, SS                             1                     1                     1                     1
Clock-pin slew at TT, worst (pins > 60 ps)  60.97 ps (4)          60.97 ps (4)          60.97 ps (4)          60.97 ps (4)
==========================================  ====================  ====================  ====================  ====================

The first round of ``70220b2`` ran at 4 threads beside the other build's runs, its second round at 8, so the run
times compare only roughly. Each round of ``70220b2`` routed in one session to no marker. After its first round it
reads the same SS setup as ``b1fdb66`` and 0.2 ps worse FF hold, which the second round mends: after both rounds SS
setup is the same (+23.2 ps), and SS and FF hold read 0.1 and 0.2 ps better (+27.0 and +8.3 ps). The search costs
134 and 126 more nets routed again, and about 9 more minutes of detailed routing in the second round at 8 threads.

Under both scripts four registers of ``u_config_sync.config_hold`` read 60.34 to 60.97 ps of clock-pin slew at TT
after the ECO, over the 60 ps limit. The first round's leaf split left their net
``clknet_4_12__leaf_u_config_sync.hold_clk`` as it was (FLW-0970), and the second round splits no leaf. This miss
belongs to the layout of ``bld_base`` and is not changed by the fix.

5 Not checked
=============

- The stop of the release runs at ``capture_1[43]/SE`` itself was not reproduced, since their databases were not
  kept and ``bld_base`` routes differently. That it was a cut wire end on the pin rests on the partition run of
  section 2, the same pin type and pass behaviour, and release run 3's note that no ECO cell stood near it.
- The search covers wire ends on gcell lines only. A wire end on a pin that is neither an access point nor on a
  gcell line would stop the router the same way; none was seen.
- The partition's ECO runs the same script and now routes its 35 nets with such ends again; that ECO was not run.
- The ECO's result was not taken through fill, the final report or GDS.
- No sign-off run was made on the ECO's result.
