.. ----------------------------------------------------------------------
.. floorplan.rst    Outline, pins, power grid and scan of both levels
.. ----------------------------------------------------------------------

=======================================
MURRE-LLR Floorplan
=======================================

The slice is one row of eight port partitions, ``u_port_0`` to ``u_port_7`` from west to east, each under its own
pair of store banks. Data flows from north to south: the core stream and the store buses enter a partition at its
north edge, and the MAC side leaves at its south edge. The scripts in ``flow/`` derive every size below from the
LEF views and the synthesized netlist, so the figures follow the RTL. The figures quoted are those of the current
netlist.

1 Partition outline
===================

The partition is as wide as the bank pair above it: two ``fakeram7_256x256`` of 33.25 um and a channel of at most
10 um, 76.5 um in all. The width is rounded down to a multiple of 0.432 um, the least common multiple of the site
width (0.054 um) and the pitches of the pin layers M3 (0.036 um) and M5 (0.048 um), so that every copy in the row
keeps the same site and track phase. This gives 76.464 um and a bank channel of 9.964 um.

The height puts the scan netlist at 62% utilization. ``flow/llr_port/floorplan.tcl`` sums the cell area of the
synthesized netlist with each flop already counted as its scan twin, adds the tap cells of each row, divides by
0.62 and by the width, and rounds up to whole row pairs. The outline froze with the RTL at 452 core rows, the
specification's area limit, so a netlist that would need more rows is placed denser in those. Two spare rows above
and below keep the edge rails inside the outline. The east and west edges carry no margin, since the copies abut there.

The following table gives the outline of the current netlist.

==============================  ==================
Item                            Value
==============================  ==================
Scan netlist cell area          5,730.5 um2
Core rows                       452 of 0.27 um
Core                            76.464 x 122.04 um
Outline                         76.464 x 123.120 um
Utilization when placed         62.3%, taps included
==============================  ==================

The partition holds no macro. Its routing uses M2 to M6.

2 Slice outline
===============

The partitions abut in one row above the south strip. Each bank pair sits directly above its partition across the
store channel: bank 0 in orientation MY on the west and bank 1 in R0 on the east, so that both face their pins
(M4, on the LEF's west edge) into the 9.964 um channel at the centre of the column. The channel holds the read
capture registers beside ``rd_out``. A bank belongs to the partition whose ``st_ce_0`` or ``st_ce_1`` drives its
``ce_in``, which ``flow/llr_slice/macros.tcl`` finds by tracing the netlist. Heights step on 2.16 um, a multiple of
the row height and of the M4 pitch, which keeps rows and the banks' M4 pins on their tracks.

The following table gives the bands from south to north.

==================  ===========  ========================================================================
Band                Height (um)  Contents
==================  ===========  ========================================================================
South strip         8.640        ``mac_*`` port buffers, ``tx_clk_P`` and ``rx_clk_P`` entry
Partition row       123.120      ``u_port_0`` to ``u_port_7``, abutting
Store channel       6.480        Fan-out of ``st_*``, ``cfg_*`` and ``timer_tick``
Store row           84.000       Bank pairs, with the capture registers in each bank channel
North strip         6.720        ``sw_*`` port buffers, APB block, timer and synchronizers at the centre
==================  ===========  ========================================================================

The slice is 611.712 um wide (eight partitions, no east or west strip) and 228.960 um high. Every strip and
channel is at most 10 um. Rows are cut 2 um around each macro and partition.

3 Pin plan
==========

Pins lie on M3 and M5, the vertical layers that reach a north or a south edge. ``place_pins`` orders them within
the regions below by the placed cells. No partition pin lies within 4 um of a corner. With the core stream's pins
1 um from the north-west corner, global routing overflowed there (run ``llr_port_grt_2``).

The following table gives the partition's regions, with x from the west edge of the 76.464 um outline.

===========  ===============  ==================================================================
Edge         x (um)           Pins
===========  ===============  ==================================================================
North        38.2             ``core_clk``
North        22.2 to 54.2     ``st_*`` (under the bank channel)
North        4.0 to 22.2      ``sw_valid``, ``sw_ready``, ``sw_data``, ``sw_sop``, ``sw_eop``, ``sw_bytes``
North        54.2 to 72.5     ``sw_credit_*``, ``sw_nak_*``, ``cfg_*``, ``stat_*``, ``timer_tick``,
                              ``core_rst_n``, ``scan_*``, ``test_mode``
South        35.2 to 36.2     ``tx_clk``
South        40.2 to 41.2     ``rx_clk``
South        4.0 to 72.5      ``mac_tx_*``, ``mac_rx_*``, ``tx_rst_n``, ``rx_rst_n``
===========  ===============  ==================================================================

The following table gives the slice's regions. Column P spans the outline of ``u_port_P``.

===========  ===================================  ============================================================
Edge         x                                    Pins
===========  ===================================  ============================================================
North        centre of the slice                  ``core_clk``
North        centre +/- 15 um                     ``apb_*``, ``core_rst_n``, ``scan_en``, ``test_mode``
North        column 0, 56 to 72 um                ``scan_in``, ``scan_out``
North        column P, clear of the above         ``sw_*_P``
South        column P, centre - 2.5 um            ``tx_clk_P``
South        column P, centre + 2.5 um            ``rx_clk_P``
South        column P                             ``mac_tx_*_P``, ``mac_rx_*_P``, ``tx_rst_n_P``, ``rx_rst_n_P``
===========  ===================================  ============================================================

4 Power grid
============

The partition exposes its supply on M6 straps that run across its whole width, so every copy meets the same M7
straps of the slice. The slice lands M7 on them, and on M6 straps that it lays over each bank across M5 straps on
the bank's M4 supply bars. M8 and M9 carry supply only, and M9 holds the slice's supply pins.

The partition's M5 straps repeat every 6.48 um and its M6 straps every 5.4 um. Closer M5 straps raise a via stack
from the rails at every second um of the block, and detailed routing then left its densest violations along them.
Wider ones raise the block's own drop, which lies mostly on the rails between stacks: at 10.8 um on both layers it
was 0.86% at sign-off (run ``llr_port_route_3``) against a share of 0.5%, and 0.35% at 5.4 um. The flow's own drop
analysis on one placement, with the grid built at each pitch, read 1.32% at 10.8 / 10.8 um, 0.91% at 7.2 / 5.4 um,
0.76% at 6.48 / 5.4 um and 0.61% at 5.4 / 5.4 um, and sign-off read 0.57 to 0.65 times the flow's figure, so the
chosen pitch is expected near 0.45%. The following table lists the straps (width, spacing between the VDD and VSS
strap of a pair, and pitch of the pair, in um).

=======  ===============  ======  =========  =====  ===============================================
Layer    Level            Width   Spacing    Pitch  Use
=======  ===============  ======  =========  =====  ===============================================
M1, M2   both             0.018   rails      0.54   Cell rails
M5       partition        0.120   0.072      6.48   Rails to M6
M6       partition        0.288   0.096      5.4    Supply pins
M5       slice            0.120   0.072      5.4    Rails to M6, and across each bank's M4 bars
M6       slice            0.288   0.096      5.4    Strips, over the banks
M7       slice            0.544   1.0        9.558  Over everything, onto M6, a pair on each channel
M8       slice            1.6     1.2        21.6   Supply only
M9       slice            1.6     1.2        21.6   Supply only, supply pins
=======  ===============  ======  =========  =====  ===============================================

The M7 pitch is an eighth of the column width (76.464 um), with one VDD and VSS pair on the centre line of each
bank channel, so that the channel's cells reach M7 through their own M6 straps. At 10.8 um, a pitch unrelated to
the column, the bank channel of column 1 held no M7 strap and its cells drew current along one M5 strap from the
strips: 8.78% of static drop on VDD at one spot in run ``llr_slice_route_3``.

The via arrays between the wide straps are given a cut pitch (0.078 um on V6, 0.080 um on V7, 0.114 um on V8),
without which they break the deck's cut spacing. The platform gives M8 and M9 no resistance, so the flow's own grid
analysis uses the extraction rules' values for them.

5 Scan
======

Every flop except the reset synchronizers' is replaced by its ``SDFH`` twin after the floorplan, with SE on
``scan_en``. The clock gates take ``scan_en`` on SE in the RTL. After global placement the flops are stitched into
eight chains per level on ``scan_in[7:0]`` and ``scan_out[7:0]``. Each chain starts and ends on ``core_clk``
registers with its share of the MAC (and, at the slice, APB) domains in the middle, and a ``DLLx1_ASAP7_75t_R``
lockup latch, clocked by the launching flop's clock, sits at each change of domain. No run of one domain ends on a
synchronizer's first stage. ``SDFH`` has only QN, so each flop inverts the shifted bit and the latches do not. The
chain order, with each chain's length, lockups and polarity, is written to ``scan_chains.txt`` in the level's
reports.

At the slice, chain i enters above column 0 and runs through chain i of ``u_port_0`` to ``u_port_7``, so it
reaches the top's own flops at the east end of the row. From there it sweeps back west, column by column, through a
band of each column's ``core_clk`` and ``apb_clk`` flops, and leaves above column 0. The two domains alternate in
each column (core first in column 7, APB first in column 6, and so on), so the slice adds one lockup per column to
a chain and the chain still ends on ``core_clk``. ``scripts/scan_hops.tcl`` reports the longest hop between chain
elements, through repair buffers, and fails above 175 um.

The following table gives the hops of run ``llr_slice_route_4`` as built (final layout), and with the slice's own
flops stitched again by the column sweep on that run's tree database. Both are reordered by clock leaf.

=============================  ================  ================
Item                           As built          Column sweep
=============================  ================  ================
Longest hop                    463.1 um          166.1 um
Hops over 100 um               43                24
Slice lockups                  16                64
Chain length (slice flops)     702 to 708        704 to 712
Links between clock leaves     706               897
=============================  ================  ================

The remaining hops over 100 um run from the north strip into a bank channel of the same column, or between a
scan port and column 0.

6 Checks
========

``scripts/check_floorplan.py`` holds a placed level to the targets above: the partition's utilization at 62 +/- 2%,
its width against the bank pair, pin edges and column, macro orientation (MY and R0 pairs centred on their column),
partitions abutting in one row, strips and channels of at most 10 um, no cell in a 2 um keep-out around a macro,
eight chains reaching their ``scan_out`` with a lockup at each change of domain, SE of every scan flop and clock
gate on ``scan_en``, and the routing and supply layers of the limits files. ``scripts/flow_check_setup.tcl`` fails
the placed level on an unconstrained endpoint, an SDC name that matches nothing, a misplaced macro or an
unconnected supply pin.

7 Partition views
=================

The slice places each partition by its abstract LEF and its Liberty views, which ``make abstract-port`` writes from
the placed partition for trial placement of the slice, and from the routed one later. Each view is written in a
session with one corner loaded, since with several loaded the fast view takes the slow clock-to-output. Inputs are
given no driver there (``set_drive 0``), because ``write_timing_model`` would count the port's driving cell into
every arc, and the slice adds its own.

Two edits follow in ``flow/tcl/abstract_views.tcl``. The reset pins ``core_rst_n``, ``tx_rst_n`` and ``rx_rst_n``
reach only the asynchronous clear of the ``llr_reset_sync`` flops, and the views would carry that recovery check as
a setup check, which check_setup at the slice counts as unconstrained (the reset ports there have no clocked
arrival). The check is renamed to ``recovery_rising`` with its value kept. Views written before the partition's
clock tree also leave out the clock tree paths, which were measured through unbuffered clock-gate nets while the
checks were taken with ideal clocks, so that both levels have ideal clocks at placement.

