.. ----------------------------------------------------------------------
.. llr_port_grt_2.rst    Partition global routing and the north-west corner
.. ----------------------------------------------------------------------

=====================================
llr_port global routing, runs 1 to 3
=====================================

1 Run 1: overflow with the platform's reserve
=============================================

The partition of run ``llr_port_cts_3`` went into global routing with the platform's reserve of a quarter of each
layer's tracks. Thirty extra iterations left 78 overflowed edges, and the step stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              207821        100647           48.43%             1 /  0 /  4
   M3              348383        205390           58.96%             0 /  3 / 26
   M5              256906         75283           29.30%             0 /  2 / 44
   Total          1242250        484099           38.97%             3 /  6 / 78
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 8%
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed edge of the congestion report lay in one patch of about 8 by 8 um in the north-west corner
(x 0.6 to 8.6 um, y 123.7 to 131.7 um), and its nets were the core stream's ``sw_data`` pins and the ingress
registers below them. The layers were 39% used on average. The core stream's pins started 1 um from the corner,
so their wires had no room to spread westwards.

2 Run 2: a smaller reserve
==========================

With the reserve cut to 15% in a PRE hook of global routing, the first routing pass had no overflow. Hold repair
then added 209 buffers, and the incremental reroute after their legalization overflowed four edges in the same
corner and stopped the step (GRT-0232).

3 Run 3: pins clear of the corners
==================================

The partition's pin script now keeps every pin region 4 um from the corners, and the reserve is 10%, which the
router suggested. Placement and the clock tree were rebuilt from the new pin positions. Global routing, repair and
both incremental reroutes then finished with no overflow:

.. code-block:: text

   Total          1455319        467228           32.10%             0 /  0 /  0
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0046] Found 282 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 316 hold buffers.

The following table compares the runs.

======================  ===========  ===========  ===========
Figure                  Run 1        Run 2        Run 3
======================  ===========  ===========  ===========
Reserve                 25%          15%          10%
Pins from the corners   1 um         1 um         4 um
Overflowed edges        78           4 (repair)   0
Hold buffers in step    not reached  209          316
Result                  stopped      stopped      routed
======================  ===========  ===========  ===========

The smaller reserve leaves detailed routing less room than global routing planned for. Its effect on detailed
routing is recorded with the routed run.
