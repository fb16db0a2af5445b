.. ----------------------------------------------------------------------
.. llr_slice_cells_1.rst    Slice's own cells by role
.. ----------------------------------------------------------------------

=====================================
llr_slice own cells, run 1
=====================================

1 Purpose
=========

The specification planned the top at about 15,000 cells of its own, and release run 5 placed 24,263. This run
counts the slice's own cells by role at synthesis, after placement and in the final layout, so that the
specification's planned size can be corrected to measured counts with their make-up.

2 Build
=======

The databases are those of one build of the scripts of commit ``b1fdb66`` with an empty build folder, ``make
gds-port abstract-port`` and then ``make gds-slice``, at 8 flow threads. The build's clone held commit ``0d8e41c``
with the changes of ``fdcc32a`` and ``b1fdb66`` in its work tree. Its first views step stopped on the script fault
that ``b1fdb66`` fixes, and the views were then written again with the fixed script before the slice started. The
counts were taken on copies of its ``1_synth.odb``, ``3_place.odb`` and ``6_final.odb`` with ``make
report-slice-cells`` at commit ``6b137b4``, and on
its ``4_cts.odb``, ``5_1_grt.odb`` and ``5_2_route_base.odb`` for the stages between. No sign-off ran on the
build.

Each cell is given a role by the name that the RTL or the flow gave it: the RTL register names of the capture
stage, units and synchronizers, the names of the slice's own clock scripts and of the tree builder, ``hold<N>``
of the flow's hold repair and ``eco_hold_<N>`` of the ECO, the repairs' buffer names, and ``input<N>`` and
``output<N>`` of port buffering. The read data select is the logic cone behind the partitions' ``st_rdata``
pins, and a write register would be a register in the cone behind the banks' inputs. A cell of no known role
fails the count, and ``make report-slice-cells-fails`` shows it failing on an empty database and on a copy of
the synthesized slice with one stray buffer.

3 Counts
========

``make report-slice-cells`` gave the following table for the three databases, in cells at each stage and in
um2 of the final layout:

.. code-block:: text

   Role                                        1_synth        3_place        6_final    um2 6_final
   Capture registers                              4096           4096           4096         1493.0
   Bank select and read flags                       24             24             24            8.7
   Read data select                               6600           6144           6144          477.8
   Write registers                                   0              0              0            0.0
   Clock tree buffers                                0              0           1091          178.8
   Clock gate copies                                 0              0             13            3.4
   Hold buffers, flow repair                         0              0            469           34.2
   Hold buffers, ECO                                 0              0            192           14.0
   Repair buffers                                    0           2938           3024          293.3
   Port buffers                                      0           4842           4844          353.8
   Clock gates of the RTL                           20             20             18            4.7
   Synchronizer stages                              11             11             11            4.1
   Configuration and status transfer              1342           1342           1342          489.2
   APB registers                                   172            172            172           62.7
   Timer                                            17             17             17            6.2
   Scan lockup latches                               0             64             64           14.0
   Tie cells                                         2             16             16            0.7
   Other logic                                    3131           2706           2706          233.9
   Total                                         15415          22392          24243         3672.5

   Partitions                                        8              8              8
   Store macros                                     16             16             16
   Tap cells                                         0           5934           5934
   Fill and decap cells                              0              0          48850

At the final layout the top's own cells take 3,672.5 um2, of which the hold buffers are 48.2 um2 (1.31%).

4 Findings
==========

The plan's 15,000 cells hold for synthesis, at 15,415. The flow then adds 8,828 cells net, all of them buffers
but 64 scan lockup latches, 14 tie cells and 11 clock gates, and the top's own size is that of the final layout,
24,243 cells. The following table gives the growth by stage.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Group                               Synthesis   Placement   Tree        Global      ECO 1       Final
==================================  ==========  ==========  ==========  ==========  ==========  ==========
Capture registers                   4,096       4,096       4,096       4,096       4,096       4,096
Read select                         6,624       6,168       6,168       6,168       6,168       6,168
Write registers                     0           0           0           0           0           0
Clock tree                          0           0           1,053       1,053       1,104       1,104
Hold buffers                        0           0           412         429         586         661
Repeaters                           0           7,780       7,806       7,861       7,867       7,868
Rest                                4,695       4,348       4,346       4,346       4,346       4,346
Total                               15,415      22,392      23,881      23,953      24,167      24,243
==================================  ==========  ==========  ==========  ==========  ==========  ==========

Placement removes the 881 buffers of synthesis (``RSZ-0026``), puts 2,298 input and 2,544 output buffers on the
slice's ports (``RSZ-0027``, ``RSZ-0028``), and keeps the 2,922 buffers of the timing-driven global placement's
repair, named ``place<N>``:

.. code-block:: text

   [INFO RSZ-0026] Removed 881 buffers.
   [INFO RSZ-0027] Inserted 2298 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 2544 BUFx2_ASAP7_75t_L output buffers.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 253.885 um^2 (+7.97%)

The port buffers alone are a fifth of the final count. The tree step adds the trunk, the column branches, the
gate copies, the pads and the builder's buffers (1,053 cells, 13 of them gate copies, which replace two of the
RTL's gates). The hold buffers are the resizer's ``hold<N>`` of the tree step, global routing and both ECO rounds
(412, 17, 24 and 16, as ``RSZ-0032`` reports them) and the ECO's own ``eco_hold_<N>`` on the extraction (133 and
59 in its two rounds). The capture registers, the read select and the rest stay as synthesis gave them, but for
the synthesis buffers that placement removes and two clock gates that the tree step replaces by copies.

The top has no write register: each bank's address, data and enables are driven by the partition's ``st_*``
registers through its pins, and the count finds no register in the cone behind the banks' inputs.

The cell budget script counts as hold buffers only the cells named ``hold<N>``, and holds that count to the
``RSZ-0032`` lines of the logs, so the ECO's ``eco_hold_<N>`` buffers (192 cells in this build) are left out of the
hold-buffer share that it reports for the slice. That share stays far under its limit with them. The script was
not changed here.

5 Not checked
=============

No sign-off ran on this build, so the final count was not compared with sign-off's placed cells of the same
layout. Sign-off's figure leaves out fill, decap and taps as the count does, and release run 5's 24,263 placed
cells lie 20 cells above this build's 24,243 (3,675.9 against 3,672.5 um2), a build of a later commit whose layout
was not compared with release run 5's.

