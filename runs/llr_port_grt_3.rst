.. ----------------------------------------------------------------------
.. llr_port_grt_3.rst    Partition of the mended replay and reset RTL
.. ----------------------------------------------------------------------

=====================================================
llr_port on the mended replay and reset RTL, run 1
=====================================================

1 Run
=====

The partition of commit ``f6ceca0`` was built from an empty build folder with the flow of main
(``make gds-port abstract-port FLOW_CORES=6``). That commit carries the replay rule that judges a NAK by the
frames written whole to the transmit FIFO, the answer rule for the cut frame, and the reset gating of ``sw_ready``,
``mac_tx_valid`` and ``mac_tx_restart`` (interface specification, sections 4.4 and 2.1). The flush case of commit
``695ddda``, which adds one load condition to ``sent_seq``, came later and is not in this run. The baseline is the
partition of commit ``4889583`` (the RTL before both mends, same flow scripts), built at 8 threads in the same
session. Its routed ECO reads the figures of release run 5 (setup +4.2 ps and hold +10.8 ps at SS).

2 Result
========

The table below compares the two partitions up to global routing. Slack is the flow's own report at SS.

==========================================  ===================  ===================
Figure                                      ``4889583``          ``f6ceca0``
==========================================  ===================  ===================
Cells after synthesis                       31,750               32,214
Cell area after synthesis (um2)             4,947.3              4,996.1
Setup after detailed placement (ps)         -33.6 (TNS -55.8)    -98.2 (TNS -123.9)
Setup after global routing (ps)             +0.3                 -36.3 (1 endpoint)
Endpoints repaired for setup at GRT         21                   66
Hold buffers inserted at GRT                63                   97
Global routing overflow                     0                    0
==========================================  ===================  ===================

The one failing endpoint at global routing is the ingress's ready register:

.. code-block:: text

   Startpoint: sw_valid (input port clocked by core_clk)
   Endpoint: u_ingress.ready_q$_SDFF_PN0_
                           630.00  890.50 v input external delay
   ...     12 cells from sw_valid to the D pin
                                 -36.28   slack (VIOLATED)

3 Cause
=======

``sw_valid`` reaches ``ready_q`` through ``accept`` in two ways. It selects the next ready value by the outcome of
the cycle, and it also enters every candidate value, since ``live_next`` (the replay's end, which waits for a cycle
without an ingress word) is one of their terms. ABC maps without the 630 ps input delay, so it places the input
deep in that cone. The mended NAK rule made the cone larger, and the synthesized netlist already read the path at
-42.5 ps where the RTL before read +28 ps. An experiment that kept the four candidate values as nets
(``(* keep *)``) moved the synthesis figure to -10.2 ps only, because of the ``live_next`` term.

4 Outline
=========

The floorplan sized the outline from the scan netlist at 62% utilization, so the 50.8 um2 that the mends add to
the scan netlist added four rows:

.. code-block:: text

   4889583  [INFO FLW-0910] Partition outline 76.464 x 123.120 um, 452 rows, scan cell area 5694.1 um2 at 62%.
   f6ceca0  [INFO FLW-0910] Partition outline 76.464 x 124.200 um, 456 rows, scan cell area 5744.9 um2 at 62%.

That outline is 9,496.8 um2, over the specification's limit of 9,415 um2, and it would have made the slice 1.08 um
higher than its own limit allows. The floorplan now takes at most the 452 rows of the frozen outline
(``LLR_FROZEN_ROWS``), and places a larger netlist denser in it.

5 Not checked
=============

- The run was stopped in its first pass of detailed routing, so it has no routed figures, no ECO and no sign-off.
  The ECO does not repair setup, so the path is expected to fail the partition's sign-off.
- No restructure of the ready logic was laid out.
