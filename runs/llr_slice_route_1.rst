.. ----------------------------------------------------------------------
.. llr_slice_route_1.rst    First routed slice and its clock trunk
.. ----------------------------------------------------------------------

=====================================
llr_slice routing, runs 1 and 2
=====================================

1 Purpose
=========

These runs took the slice through its own clock trunk, global and detailed routing to the final report, with 8
threads. The partition's routed layout was not ready, so the slice was placed and its tree balanced against views
written from the partition's globally routed database of run ``llr_port_grt_2`` (run 3 there). Its LEF has the
same outline and pins as the routed partition's, and its Liberty and mean clock latency are those of global
routing, so the slice's figures below are estimates until the slice is rebuilt on the routed partition's views.

2 Trials of the clock scripts
=============================

Four trials on an earlier placement found the following, each fixed before run 1.

* The trunk script read its bands through the floorplan's outline procedure, which needs a variable that ORFS has
  erased by the tree step. The bands now come from the placed partitions and banks.
* The balance script read no clock arrival, since nothing had run a timing update after the parasitics changed.
  It now updates timing before each reading, and reads the drop buffer's output for the partition pin.
* One pad at a time, with a slice-wide estimate after each, was on course for about 50 minutes. All branches are
  now padded together in a few rounds.
* The tree builder's long-wire repair buffered the trunk's first level again, once on the east half and twice on
  the west. The slice's tree runs without it.

3 Run 1
=======

The tree step built the trunk to 8 columns and the tree builder's 30 register and gated nets. Padding brought each
column's capture registers to within 9 ps of the partition flops' mean arrival at SS (about 614 ps) and each bank
pair to within 6 ps of 20 ps ahead of it. The north registers took 21 pads. Chains were reordered from 2,967 links
between clock leaves to 415. The layout routed with no marker after detailed routing.

A sign-off run of the timing group on it (``--only timing``) found three faults of the layout:

.. code-block:: text

   fail SS: 136 of 38127 loaded nets have no or partial parasitics (unrouted or open?): rx_clk_0_entry,
        core_clock_north, core_clock_trunk_1_0_1, core_clock_trunk_0_1_0, core_clock_trunk_1_0_0 and 131 more
   fail slew/func/SS: 19 pins over; worst _13015_/A 1.068 ns (at most 0.32), test_mode 0.7013 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
   fail hold/func/SS: -0.11704 ns (at least 0), u_config_sync.cfg_tick[2]$_SDFF_PN1_/QN to
        u_timer.count[11]$_SDFF_PP0_/SI; 18 of 20090 endpoints miss, by 0.7966 ns in all

The 136 nets were exactly those that the clock scripts had created, each named like the buffer that drives it.
They were routed, and the flow's own SPEF lists each name twice, once for the instance and once for the net. The
nets are now named with a suffix of their own. ``test_mode`` is a constant in the flow's SDC, so repair had left
its 600 um wire to the eight partitions unbuffered, and scan stitching had taken ``scan_out[7]`` from its port
buffer. The tree step now buffers both (``flow/tcl/port_repair.tcl``). The hold misses lie on scan paths of the north
registers, whose clock arrives through the unextracted pad nets.

4 Run 2
=======

Run 2 rebuilt the slice from its placement with these fixes. The following table gives its figures from the flow's
final report, which reads one parasitics file for both corners, so its hold figure is an estimate.

=================================  ================
Figure                             Run 2
=================================  ================
Standard cells (own)               32,618
Standard-cell area (um2)           4,076
Hold buffers (tree and routing)    3,295 and 41
Clock pads (north, columns)        21, 60
Setup WNS / TNS (ps)               -12.9 / -21.4
Hold WNS / TNS (ps)                -10.1 / -72.6
Detailed routing markers           0
Tree, global, detailed, final      4.0, 3.5, 34.7, 2.7 min
=================================  ================

The sign-off run on run 2 is recorded in ``runs/runs.rst``. The slice's GDS waits for the partition's.
