.. ----------------------------------------------------------------------
.. llr_slice_place_3.rst    Slice placement with ideal pre-tree views
.. ----------------------------------------------------------------------

=====================================
llr_slice placement, run 3
=====================================

1 Purpose
=========

Run 2 of the slice was governed by two faults of the flow, not by the design: the hold multicycle on ``scan_en``
counted launch periods, and the partition's views carried clock tree paths measured before the partition's tree.
This run checks both fixes, on views of partition run 4 (the same netlist and placement as run 3).

2 Run
=====

The partition's views were written again (``make abstract-port``), and the slice was synthesized, floorplanned
and placed with ``make place-slice``, then checked with ``check-floorplan-slice``, ``report-slice`` and
``images-slice``. The tool reported:

.. code-block:: text

   llr_port_slow.lib: 6 clock tree paths left out
   Recovery checks set on core_rst_n tx_rst_n rx_rst_n in 3 views
   [INFO FLW-0941] Slice outline 611.712 x 239.760 um: 8 partitions of 76.464 x 132.300 um, ...
   [INFO FLW-0934] Scan: 5658 flops in 8 chains of up to 708, 16 lockup latches
   [INFO GPL-0042] Number of overflowed tiles: 16045 (3.56%)
   FLOW CHECK PASSED: llr_slice after placement
   FLOORPLAN CHECK PASSED: llr_slice

3 Result
========

Setup and hold are met at placement. The worst setup paths are the core stream's ``sw_valid_P`` inputs into the
partitions. These ports enter at the slice's north edge and cross the store row in the bank channel to the
partition's north edge, so the 450 ps input delay, two ``BUFx2`` stages of wire (about 145 ps at the slow corner),
the partition's input path (358 ps of setup in its view) and 30 ps of uncertainty share the period. The next are ``scan_en`` paths into the register block's ``apb_clk`` flops, which the
crossing bound of one core period covers. The table gives the worst setup path of each kind at the slow corner.

======================  ==========================================  ===========
Startpoint              Endpoint                                    Slack (ps)
======================  ==========================================  ===========
``sw_valid_3``          ``u_port_3/sw_valid``                       14.7
``sw_valid_5``          ``u_port_5/sw_valid``                       14.8
``scan_en``             ``u_status_sync.status[448]`` SE            47.8
``mac_tx_ready_5``      ``u_port_5/mac_tx_ready``                   133.8
``u_port_0``            ``mac_tx_data_0[77]``                       360.8
======================  ==========================================  ===========

The worst hold slack at the fast corner is 15.3 ps, on scan hops between ``u_status_sync`` flops.

The following table compares the run with the one before it.

==============================  ===============  ===============
Figure                          Run 2            Run 3
==============================  ===============  ===============
Cells                           24,960           22,557
Cell area (um2)                 3,796.5          3,424.3
Utilization, taps included      19.5%            17.7%
Setup WNS, slow (ps)            -1,139.5         +14.7
Setup TNS, slow (ps)            -2,897,683.3     0.0
Hold WNS, fast (ps)             -2,090.3         +15.3
==============================  ===============  ===============

4 Not checked
=============

Clocks are ideal at both levels, and the partition's views carry no clock tree, so port paths between the slice
and the partitions will move once the partition's tree is built and its views are written from the routed
partition. Utilization counts the slice's own cells against the area outside the partitions and banks. The views
of this run still counted the port driver into every input arc, which run 4 removes.
