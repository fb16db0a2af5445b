.. ----------------------------------------------------------------------
.. release_1.rst    Release run of both levels
.. ----------------------------------------------------------------------

=====================================
Release run 1
=====================================

1 Run
=====

The release run is one ``make signoff`` in a clean clone with an empty build folder, at 8 flow threads and
``signoff run -j 4``, started at 16:43 UTC from commit ``171014e``. The partition was built and signed off from that
commit. Its sign-off failed, and the make rule of that commit then stopped before the slice, because ``signoff-slice``
depended on ``signoff-port`` succeeding. A preview of the slice on the partition's results, run in a second checkout,
had meanwhile failed global routing (section 3), and commit ``342d476`` added the placement fix. The clone was
brought to ``342d476`` and the run went on with ``make -o signoff-port signoff-slice project-checks`` in the same
clone and build folder. Between the two commits only the slice's placement hook, the slice's configuration and
documents changed, and the partition's stage stamps were checked to be unchanged before the run went on, so no
partition stage ran again. Release 1.0 is therefore commit ``342d476``, whose make rebuilds both levels as built
here. The rule that stopped the run was changed after it (commit ``dc2c8d4``), so that a level's FAIL no longer
stops the later steps.

2 Partition
===========

The partition went from synthesis to GDS in 81 minutes. Detailed routing converged to no marker in 14 passes
(14,708 violations after pass 0) and 37 minutes. The timing ECO added 71 hold buffers and routed them clean in two
rounds:

.. code-block:: text

   ECO before slow: setup worst -21.4 ps, total -630.5 ps, 72 failing; hold worst 6.4 ps, total 0.0 ps, 0 failing; slew 16
   ECO after slow: setup worst -7.6 ps, total -35.1 ps, 15 failing; hold worst 10.5 ps, total 0.0 ps, 0 failing; slew 16
   ECO: routing round 2 ends with no marker

Sign-off gave ``SIGNOFF FAIL llr_port``: 25 groups passed, and slack, electrical and record failed. The following
table gives its figures.

===============================  ==========================================================
Figure                           Release run
===============================  ==========================================================
Cells at synthesis               31,750
Placed cells, cell area          36,289, 6,306.7 um2 (68.1% of the core)
Outline                          76.464 x 123.120 um (9,414.2 um2)
Routing, DRC, LVS                0 markers, 0 violations, clean
Setup at SS, TT, FF (func)       -8.2 ps, +98.6 ps, +153.3 ps
Hold at SS, TT, FF               +10.1 ps, +14.7 ps, +9.8 ps
Core skew, port skew             27.3 ps, 13.6 ps
Core insertion (mean, SS)        219.4 ps
Clock slew at TT                 37.7 ps
Static IR drop                   0.32%
Power at TT (workload)           10.67 mW
Mutants                          28 of 30, 20 of 20 control
===============================  ==========================================================

The setup miss is on 16 of the 663 outputs, 44.4 ps in all, all of them ``mac_tx_data`` bits behind the skid
select. The select register drives 256 data bits through a tree that ends in a ``BUFx3`` of fanout 32:

.. code-block:: text

     3    4.9167    0.0724    0.0895    0.2091 ^ u_tx_side.word_loaded$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    62   61.5754    0.0794    0.0507    0.2598 ^ place3782/Y (BUFx10_ASAP7_75t_SL)
    85   78.8480    0.0961    0.0736    0.3334 ^ load_slew7079/Y (BUFx16f_ASAP7_75t_R)
    32   32.2421    0.1397    0.1273    0.4607 ^ place3776/Y (BUFx3_ASAP7_75t_L)
     1    1.3128    0.0399    0.0445    0.5052 v _30475_/Y (OAI21x1_ASAP7_75t_R)
     1    5.1410    0.0285    0.0418    0.5469 v output740/Y (BUFx2_ASAP7_75t_L)
                                        0.5391   data required time
                                       -0.0082   slack (VIOLATED)

The electrical miss is the slew at the ``SE`` pins of the transmit FIFO's clock-gate copies, 327.9 ps at SS,
330.4 ps at TT and 344.9 ps at FF against 320 ps, on 16 to 24 pins of the scan-enable net behind one ``BUFx24``
repeater. The ECO reported the same 16 pins at SS before and after its repair.

Both misses come from one fault of the ECO script. The repair commands run with no parasitics source
(EST-0027), and after ``repair_design`` they no longer time the extracted values. A probe on the routed base read
72 failing setup endpoints from the extraction and from ``repair_timing`` called first, and ``repair_timing``
called after ``repair_design`` found none (RSZ-0098). The repair thus saw neither the setup misses nor the long
wire of the scan-enable net, and only the script's own size trial, which times the extracted nets, moved the
setup figure from -21.4 to -7.6 ps. Two fixes were tried on a copy of the routed base, outside the release run.
With the size trial run first, on the extracted values, the trial resized 15 drivers and took the select tree to
``BUFx24`` and ``BUFx12f``, and the incremental routing then left 2 markers after its third round (FLW-0972).
Restricted to the drivers' threshold-voltage twins, the trial changed 2 cells; its result is in section 5. A fix
that buffers the scan-enable net needs a repair that times the extracted wire, and none has been written.

The record check failed on two figures, power (10.671 mW against 11.714 mW) and excepted endpoints (4,882 against
4,944). Both are compared with the row of run ``llr_port_route_5``, and the RTL has changed since. No
``--record`` run has been made on the release layout.

3 Slice placement
=================

The slice was first built from the release run's partition in a second checkout of commit ``171014e``, at the same
8 threads, ahead of the release run. Its global routing failed:

.. code-block:: text

   M3              805624        232574           28.87%             0 /  1 / 864
   M5             1170695        479323           40.94%             0 /  1 / 432
   Total          5983995       1298900           21.71%             7 /  2 / 1802
   [ERROR GRT-0116] Global routing finished with congestion.

All 1,296 overflowed cells lie on four nets, each a straight run across the full height of a partition with no
capacity on the layers it took (M3 and M5 over a partition, ``capacity:0 usage:1``). The nets join a status register
and an inverter in the south strip to their logic in the north strip. Global placement had left 516 cells over the
partitions, most of them within 20 um of the north edge, pulled down by their scan hops, and legalization moves each
to the nearest row. ``u_status_sync.status[327]`` at 63.2 um into the row, and the inverter ``_22038_`` beside it,
went to the south strip at the boundary of ``u_port_5`` and ``u_port_6``. Trial ``llr_slice_route_6`` on the
views of run ``llr_port_route_5`` had routed with no overflow, and its placement differed.

The slice's new placement hook (``flow/llr_slice/strip_cells.tcl``, commit ``342d476``) moves every cell over the
partitions, before legalization, to the strip that its connections lie in: the south strip only where all of them
are there. On that placement, 518 cells went to the north strip and none to the south, the largest legalization
move was 31.0 um, and global routing ended with no overflow. The release run's slice was built with the hook.

4 Slice
=======

The slice went from synthesis at 19:19 to GDS at 20:42 UTC on the release partition's views. Global routing ended
with no overflow, and detailed routing converged to no marker in seven passes and 36 minutes (11,853 violations
after pass 0). Repair added 449 hold buffers after the tree and 53 after global routing. The timing ECO split
eight leaves of the status synchronizers' clock, upsized 70 output buffers, added 116 hold buffers and routed
its 504 nets clean in one round:

.. code-block:: text

   ECO before slow: setup worst 1.4 ps, total 0.0 ps, 0 failing; hold worst 9.5 ps, total 0.0 ps, 0 failing; slew 140
   ECO before fast: setup worst 226.9 ps, total 0.0 ps, 0 failing; hold worst -4.5 ps, total -16.7 ps, 5 failing; slew 139
   ECO after slow: setup worst 3.2 ps, total 0.0 ps, 0 failing; hold worst 13.6 ps, total 0.0 ps, 0 failing; slew 1
   ECO after fast: setup worst 228.3 ps, total 0.0 ps, 0 failing; hold worst -2.6 ps, total -5.7 ps, 4 failing; slew 0
   ECO: routing round 1 ends with no marker

The hold repair of the ECO runs with the same fault as the partition's (section 2), so the four misses that it
left at FF were not seen by it.

The slice's sign-off found its netlist faulty in the structure group:

.. code-block:: text

   fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (scan_out_buffer_6), (scan_out_buffer_7)
   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[6], scan_out[7]

The port buffers of ``flow/tcl/port_repair.tcl`` moved each scan output port to a new net and left the chain on
the port's old net, which kept the port's name. Chains 6 and 7 ended on a repeater whose net was named after the
port, so the written netlist has an internal net ``scan_out[6]`` beside the port ``scan_out[6]``, joined by
``assign scan_out[6] = scan_out_port_6``: the buffer drives its own input. The layout joins the right pins, and
only the netlist is wrong, but the netlist is part of the hand-off. The scan shift simulation stops on the same
fault (``SCAN SHIFT FAIL: net scan_out[7] has two drivers``). Commit ``60f078f`` keeps each port on its own net
and moves the chain's pins instead. On the release run's placed slice that gives nets ``scan_out_chain_0``,
``_6`` and ``_7`` and no ``assign`` on those ports. The slice has not been rebuilt with it.

The same fault makes the final netlist fail in simulation and in equivalence. The chain's last register in column
0 also drives functional logic, through the repeaters ``load_slew11410`` and ``load_slew11408``, and in the
written netlist that logic reads the looped port instead. Two of the 8,848 partition inputs then differ from the
RTL and from the synthesised netlist (``u_port_0/st_rdata[171]`` and ``[191]``), and every gate-level run of the
final netlist fails on port 0's store data (``BENCH FAIL port 0: data of word 3 of frame 38 (length 32) is
wrong`` in ``workload``, and the like in the other eight runs). The gate-level runs of the synthesised netlist
pass.

5 ECO trials on the partition
=============================

Both trials started from the release run's routed partition (``5_2_route_base.odb``) in a checkout of their own,
at 8 threads, and ran only the ECO script. Neither is part of the release.

====================================  ==================  ==================  ==================
Figure at SS after the ECO            Release run         Sizes on the        Threshold-voltage
                                                          extraction first    twins first
====================================  ==================  ==================  ==================
Drivers resized                       0                   15                  2
Setup worst, failing endpoints        -7.6 ps, 15         not reached         -8.3 ps, 21
Slew pins over                        16                  not reached         16
Markers after the ECO routing         0 (2 rounds)        2 after 3 rounds    0 (2 rounds)
====================================  ==================  ==================  ==================

With every equivalent cell allowed, the trial moved the select tree to ``BUFx24`` and ``BUFx12f`` and the output
buffers to ``BUFx6f``, and the larger cells left two markers that three rounds of incremental routing did not
clear (``[ERROR FLW-0972] ECO: detailed routing is not clean after 3 rounds``). Restricted to cells of the same
footprint, it found nothing better than the release run. The scan-enable net's driver is a ``BUFx24`` already,
and its slew comes from the wire, which only a repeater cures. A repair that times the routed wires is still
needed, or a larger margin at the repair after global routing, whose estimate read the worst output path +1.6 ps
against -21.4 ps on the extraction.

6 Project checks
================

The project checks were run from the release run's final databases in a third checkout of commit ``342d476``,
while the slice's sign-off ran, with ``make -k project-checks``. The following table gives their results.

======================  ==========  ===========================================================================
Check                   Verdict     Figures
======================  ==========  ===========================================================================
Four-state run          PASS        no control output unknown after reset
Scan shift, partition   PASS        8 chains of 1,270 to 1,282 flops
Scan shift, slice       FAIL        ``net scan_out[7] has two drivers``
Scan hops               FAIL        longest 176.6 um, one hop over 175 um
Flat timing             FAIL        14 loaded nets have no parasitics, first ``scan_out_buffer_6/Y``
Clock budget            FAIL        flat runs stop as flat timing does; partition alone passes
Cell budget             FAIL        every budget passes; the IR drop rows had no sign-off report to read
======================  ==========  ===========================================================================

Each failing case of the checks failed as it should. The cell budget's IR rows read the levels' sign-off reports,
which that checkout did not hold.

The flat timing and clock budget scripts were then run on a copy of the slice's final database in which the two
nets were renamed (the chain's net ``scan_out[6]`` to ``scan_out_chain_6``, the port's net ``scan_out_port_6`` to
``scan_out[6]``, and the same for bit 7), with the netlist and the parasitics written again from it. No cell,
wire or connection changed: the parasitics file has the same 35,848 nets and differs only in the two names. These
figures describe the release layout, not a signed-off netlist.

======================  ==========  ===========================================================================
Run                     Verdict     Worst
======================  ==========  ===========================================================================
func at SS, setup       FAIL        -19.3 ps, ``sw_valid_0`` to ``u_port_0/u_replay.replay_active``
func at SS, hold        FAIL        -11.0 ps, into ``u_status_sync.snapshot[221]``
func at FF, hold        FAIL        -2.6 ps, ``u_config_sync.config_hold[139]`` to ``u_status_sync.status[277]/SI``
shift at SS             PASS        setup +744.2 ps, hold +29.1 ps
shift at FF             PASS        hold +10.1 ps
======================  ==========  ===========================================================================

The setup miss is the core stream's boundary: the input budget of 450 ps, the slice's input buffer (78.6 ps) and
the partition's input buffer (83.2 ps) leave the partition's logic 19.3 ps short. The hold miss at SS is on
registers that take the partitions' status outputs. The partition's views that the slice's flow and sign-off read
have late clock-to-output arcs only, so the slice's own sign-off reads these paths with the latest output and
does not see the miss.

7 Slice sign-off
================

The slice's sign-off ran from 20:43 to 21:56 UTC and gave ``SIGNOFF FAIL llr_slice``: 17 groups passed, slack and
levels were open on their pending rows, and 11 groups failed. The following table gives them.

===============  ============================================================================================
Group            Result
===============  ============================================================================================
structure        two loops and two nets with fighting drivers at ``scan_out[6]`` and ``[7]`` (section 4)
equiv, rtl       the same loops, and ``u_port_0/st_rdata[171]`` and ``[191]`` differ (section 4)
gatesim          9 of the final netlist's runs fail on port 0's store data (section 4)
power, ir        not measured: the workload run on the final netlist fails for the same reason
electrical       slew 327.2 ps against 320 ps at SS on ``_13108_/Y``
slack            hold -2.6 ps at FF on 4 scan-path endpoints (open on its pending row); setup +3.2 ps at SS
drc, lvs         pass; failed only because their pending rows from run ``llr_slice_route_4`` held nothing
clocks           pass (clock slew 55.6 ps at TT, port skew 29.6 ps); failed on its stale pending row
record           outline, areas and excepted endpoints moved since run ``llr_slice_route_4``'s row
levels           the partition's report says FAIL (open on its pending row)
===============  ============================================================================================

DRC ran on 286 of the layout's 1,426 windows, as the command draws them, and found no marker outside the 18 rules
that stock blocks break too. The stale rows of drc, lvs and clocks were taken out of ``signoff/pending`` after the
run, and the new misses were added with their causes.

8 Hand-off views
================

The views of both levels were written from the release run's final databases by ``make handoff-port`` and
``make handoff-slice`` in a fourth checkout, on copies of the two flow folders, at 4 threads (record
``handoff_4``). The partition's views and their six plain OpenSTA checks pass. Every check of the slice's views
fails, on the netlist fault of section 4, which makes two combinational loops in plain OpenSTA. The trial of the
slice's views as chip integration reads them, and its comparison with the sign-off timing, is in record
``handoff_4``.

9 Not done
==========

- No layout was built with the fix of the scan output buffers, so no netlist of the slice passes structure,
  equivalence or gate-level simulation, and the slice's power and IR drop were not measured on this run.
- The ECO's repair still does not time the routed wires. No fix of it was built into the release.
- ``signoff run --record`` was not run on either level, so both record groups compare with earlier runs.
- ``signoff run --release`` was not run, since neither level passes.
- The release make stopped again after the slice's sign-off failed, under the rule of commit ``342d476``, so its
  own ``project-checks`` step did not run. The figures of section 6 are from the separate checkout, on the same
  databases.
