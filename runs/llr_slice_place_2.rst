.. ----------------------------------------------------------------------
.. llr_slice_place_2.rst    Slice placement with reset recovery checks
.. ----------------------------------------------------------------------

=====================================
llr_slice placement, run 2
=====================================

1 Purpose
=========

The first placement of ``llr_slice`` failed its flow check, and its timing was dominated by ``scan_en``:

.. code-block:: text

   check_setup: Warning: There are 24 unconstrained endpoints.
   check_setup:   u_port_0/core_rst_n
   check_setup:   u_port_0/rx_rst_n
   check_setup:   u_port_0/tx_rst_n
   ...
   FLOW CHECK FAILED: 1 fault(s) in llr_slice after placement

   scan_en (input)    u_port_7/scan_en (llr_port)    -1565.36

This run, on the abstract of partition run 3, checks two fixes.

2 Causes and fixes
==================

Reset pins of the partition
---------------------------

The partition's reset ports reach only the asynchronous clear of the ``llr_reset_sync`` flops, whose recovery
check ``write_timing_model`` writes into the views as ``setup_rising``. At the slice these pins are driven from
the reset ports, which carry a set_max_delay and no input delay, so their arrival has no clock. OpenSTA's
check_setup counts a setup check that no clocked arrival reaches as an unconstrained endpoint, while it accepts a
recovery check reached in the same way, as inside the partition. The rising check itself was timed against the
bound (908 ps of slack on ``u_port_0/core_rst_n``).

``flow/tcl/abstract_views.tcl`` now renames that check to ``recovery_rising`` in each view, after the views are
written (``make abstract-port``). It fails when a named pin is missing or carries any other check. With the edited
views, check_setup is clean, and the path reads:

.. code-block:: text

   1000.00 1000.00   max_delay
    -31.08  968.92   library recovery time
           908.23   slack (MET)

A false path or a bound on the macro pins was not used: the first would remove the check, and the second does not
change how check_setup judges a setup check.

Scan enable
-----------

``flow/llr_*/flow.sdc`` frees ``scan_en`` so that the flow repairs shift-path hold. Its fan-out was timed in one
core period. It now has a multicycle of ten for setup, since ``scan_en`` changes only between modes, at the 100 MHz
shift rate at most, and of nine for hold, which keeps the hold check on the launch edge.

3 Result
========

The flow check passed, and ``scan_en`` no longer leads setup. The run showed two new faults:

* The hold multicycle counted launch periods (``-start``, the default for hold), while the setup one counts capture
  periods. On ``scan_en`` paths into the MAC clocks of the partitions this moved the hold check by 2.5 ns:
  hold WNS -2,090 ps at ``u_port_3/scan_en``. The hold multicycle is now given ``-end``.
* The partition's views carried clock tree paths of 1,151 to 2,764 ps on ``core_clk`` and 358 to 478 ps on
  ``tx_clk``, measured through the unbuffered clock-gate nets of the placed partition, while their checks were
  taken with ideal clocks. The slice applied them as macro clock tree delay, which gave setup misses of -1,140 ps
  on ``sw_sop_P`` and -224 ps on ``mac_tx_ready_P``, and hold misses of -1,117 ps at the store banks' ``wd_in``.
  Views written before the partition's clock tree now leave those paths out, so that both levels have ideal
  clocks at placement (``flow/tcl/abstract_views.tcl``). The views are also written without input drivers now
  (``scripts/flow_abstract.tcl``).

The following table compares the run with the one before it.

==============================  ===============  ===============
Figure                          Run 1            Run 2
==============================  ===============  ===============
Cells                           26,009           24,960
Cell area (um2)                 3,978.9          3,796.5
Utilization, taps included      21.1%            19.5%
Setup WNS, slow (ps)            -1,565.4         -1,139.5
Setup TNS, slow (ps)            -3,371,091.5     -2,897,683.3
Hold WNS, fast (ps)             -1,108.5         -2,090.3
Unconstrained endpoints         24               0
==============================  ===============  ===============

4 Not checked
=============

The slice's own paths could not be judged in this run, since the view artefacts above hid them.
