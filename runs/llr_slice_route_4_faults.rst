.. ----------------------------------------------------------------------
.. llr_slice_route_4_faults.rst    Run 4 shorts, edge markers and scan hops
.. ----------------------------------------------------------------------

=====================================
llr_slice run 4, layout faults traced
=====================================

1 Scope
=======

Sign-off of run ``llr_slice_route_4`` failed lvs on 17 shorts and left 712 drc markers in 9 rules, and its scan
chains hop back across the slice after ``u_port_7``. The layouts of that run and of partition run
``llr_port_route_4`` were probed as they are. Nothing was routed again.

2 LVS shorts
============

The shorts are the partition's own. Its detailed routing stops after pass 1 (``DETAILED_ROUTE_END_ITERATION = 1``)
with 6,977 markers, 1,078 of them shorts, and the slice traces its metal through the partition's GDS. A short
inside the partition shows at the slice wherever it joins two of the partition's pins, or a pin and a supply. A
KLayout trace of the partition's GDS alone (M1 to M6 and their vias, with the pin labels) finds three such nets:

.. code-block:: text

   3 nets join more than one pin label
     VDD + VSS + mac_tx_data[177] + st_rdata[202] + st_wdata[160] + sw_data[102] + sw_data[202] + sw_data[203] + sw_data[212]
     sw_data[121] + sw_data[30]
     sw_data[232] + sw_data[96]

In eight copies the two pin pairs give 16 shorts and the supplies of all copies one more, which is the 17 of
sign-off (``net1005`` and ``net901`` are the input buffers of ``sw_data_2[96]`` and ``sw_data_2[232]``). Each is a
short marker of the partition's router, 12 of the 14 north-edge ones at x 6.8 to 11.3 um:

.. code-block:: text

   Short  net:sw_data[232] net:sw_data[96]    (7.1950, 131.9400) - (7.2950, 131.9580) on Layer M2
   Short  net:sw_data[30] net:sw_data[121]    (10.6450, 132.0960) - (10.7570, 132.1200) on Layer M4
   Short  net:st_wdata[160] net:VDD           (32.8400, 131.4780) - (32.9440, 131.4960) on Layer M4
   Short  net:st_rdata[202] net:VDD           (26.3670, 131.4730) - (26.3700, 131.5070) on Layer M3

The grid, the abstract, the partition's LEF against its GDS and the pin shapes are not the cause. None of the
slice's own shapes touches these places, and the slice's own routing check found no short. The fix is a partition
layout without shorts, which needs its detailed routing run to the end (its configuration, not changed here). Not
run: the slice's trace with the partition taken as its LEF, and a partition route with more passes, which peaked
at 18 GB in run 4.

3 DRC markers at the north edge
===============================

All 712 markers lie inside the partitions' outlines and are drawn from the partition's shapes alone. Twelve have a
slice M7 strap overhead, on no layer that the rule reads. The 78 at the north edge repeat at the same 10 places in
every column, and each is a marker of the partition's router:

.. code-block:: text

   Lef58CutSpacingTable (30.9840, 132.0480) - (31.0080, 132.0720) V4 net:st_rdata[43]
   Lef58CutSpacingTable (21.7680, 132.0960) - (21.7920, 132.1200) V4 net:sw_data[52]
   Short (32.8400, 131.4780) - (32.9440, 131.4960) M4 net:st_wdata[160] net:VDD
   Short (6.9200, 131.4780) - (7.0240, 131.4960) M4 net:sw_data[203] net:VDD

The V4 markers are the first drop under an M5 pin beside a via of another net on the next track, 0.24 um inside
the edge. The M4 bends are a signal wire over a via stack of an M5 strap at the top rail, 0.81 um inside. The 634
markers inside are at the clock-gate cluster that the partition's own sign-off lists, in windows that its run
did not sample.

The slice lands on the partition's pins without a marker, so the pins were not changed. The partition's markers
within 2 um of its north edge cluster at its north-west corner, where the placement holds 456 hold buffers and 198
input buffers in the top 6 um west of x = 20 um, against 171 buffers between x = 24 and 40 um. The following table gives the
markers of the partition's router by distance from the west edge.

=========  ===========  ====================  ====================
x (um)     North pins   Markers within 2 um   Markers 2 to 6 um
=========  ===========  ====================  ====================
4 to 8     17           45                    26
8 to 12    70           29                    6
12 to 16   72           11                    5
16 to 56   682          13                    41
56 to 72   82           1                     5
=========  ===========  ====================  ====================

Pins at a pitch of three tracks would not fit the store band (532 pins against 518 places at +/- 16 um). Not
judged: any pin change by routing, which needs a partition run.

4 Scan hops
===========

After ``u_port_7`` the stitch took the slice's flops along a serpentine of bands across the whole slice, and the
leaf reorder toured the leaves by nearest neighbour, so the chains went back across the slice (section 5 of the
floorplan document). The stitch now sweeps the columns from east to west, and the scan ports sit above column 0.
``scripts/scan_hops.tcl`` on the run's final layout and on its tree database stitched again with the new scripts:

.. code-block:: text

   SCAN HOPS FAIL: longest 463.1 um, 30 hops over 175.0 um
   SCAN HOPS PASS: longest 166.1 um, 0 hops over 175.0 um
   [INFO FLW-0934] Scan: 5658 flops in 8 chains of up to 712, 64 lockup latches
   [INFO FLW-0970] scan reorder: links between clock leaves 2334 before, 897 after
   SCAN SHIFT PASS

The re-stitch was made on a copy of ``4_cts.odb`` with the run's lockups and scan inputs removed and the scan ports
moved by ``place_pin``. The partition's chains, stitched and reordered again the same way on its own tree database,
have a longest hop of 157.9 um (149.5 um as built). The new pin regions were placed by ``place_pins`` on the slice's
database. Not checked: timing of the new chains (64 lockups in place of 16, and 897 leaf changes in place of 706
may add hold buffers), and the full flow.
