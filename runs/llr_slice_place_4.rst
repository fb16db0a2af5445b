.. ----------------------------------------------------------------------
.. llr_slice_place_4.rst    Slice placement on driver-free views
.. ----------------------------------------------------------------------

=====================================
llr_slice placement, run 4
=====================================

1 Purpose
=========

The views of slice run 3 still counted the partition's port driver (``BUFx4_ASAP7_75t_R``, from the functional
SDC) into every input arc, which the slice then counted again through its own buffers. The views are now written
from a copy of the placed SDC without ``set_driving_cell`` (``scripts/flow_abstract.tcl``), and this run places
the slice on them. Netlist, floorplan and settings of the slice are as in run 3.

2 Run
=====

``make abstract-port`` wrote the views of partition run 4 again, and ``make place-slice``,
``check-floorplan-slice``, ``report-slice`` and ``images-slice`` followed. The tool reported:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 15952 (3.54%)
   FLOW CHECK PASSED: llr_slice after placement
   FLOORPLAN CHECK PASSED: llr_slice

3 Result
========

Setup and hold are met at placement. The worst setup paths are ``scan_en`` paths into the register block's
``apb_clk`` flops. These are bounded by the crossing bound of one core period between ``core_clk`` and ``apb_clk``,
which takes precedence over the ``scan_en`` multicycle. The core stream's ``sw_sop_P`` inputs follow, with the 450 ps
input delay, one buffer and the wire across the store row (106 ps), the partition's setup of 357 ps and 30 ps of
uncertainty. The table gives the worst setup paths at the slow corner, one of each kind.

======================  ==========================================  ===========
Startpoint              Endpoint                                    Slack (ps)
======================  ==========================================  ===========
``scan_en``             ``u_status_sync.status[361]`` SE            45.3
``sw_sop_2``            ``u_port_2/sw_sop``                         55.5
``mac_tx_ready_7``      ``u_port_7/mac_tx_ready``                   149.2
``u_port_7`` scan out   ``g_store[0].u_capture.capture_1[208]`` SI  259.5
``u_core_reset_sync``   ``u_config_sync.cfg_timeout[39]`` D         295.5
======================  ==========================================  ===========

The last two are the slice's worst paths between its own registers. The first is the scan hop from the end of the
partitions' chain at ``u_port_7`` (east) to the top's first flop in the store channel of column 0 (west), about
500 um of wire. The worst hold slack at the fast corner is 15.3 ps, on scan hops between ``u_status_sync`` flops.

The following table compares the run with the one before it.

==============================  ===============  ===============
Figure                          Run 3            Run 4
==============================  ===============  ===============
Cells                           22,557           22,578
Cell area (um2)                 3,424.3          3,428.0
Utilization, taps included      17.7%            17.7%
SLVT share of cells             1.5%             1.5%
Setup WNS, slow (ps)            +14.7            +45.3
Setup TNS, slow (ps)            0.0              0.0
Hold WNS, fast (ps)             +15.3            +15.3
==============================  ===============  ===============

4 Not checked
=============

Clocks are ideal at both levels, and the partition's views carry no clock tree, so every port path between the
slice and the partitions will move once the partition's tree is built and its views come from the routed
partition. The slice's early sign-off run was not repeated here. The scan hop from ``u_port_7`` to column 0 should
be shortened by the stitch order of the top's segment before routing.
