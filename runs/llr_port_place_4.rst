.. ----------------------------------------------------------------------
.. llr_port_place_4.rst    Partition placement after the exception fix
.. ----------------------------------------------------------------------

=====================================
llr_port placement, run 4
=====================================

1 Purpose
=========

The partition's early sign-off run on the database of run 3 failed one check:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 79 s
           fail paths: 2 of 32 exceptions match no path in any mode: set_max_delay at
           constraints/llr_port.func.sdc:176, set_false_path at constraints/llr_port.func.sdc:178

Both exceptions bound the scan hop from ``tx_clk`` to ``rx_clk``. The stitcher orders the MAC domains by size,
smaller first, so every chain passes from ``rx_clk`` to ``tx_clk`` and none the other way. The functional SDC now
keeps only the pair for that direction. The run also checks that the partition still meets its target from a
clean rebuild, and writes the views for slice runs 3 and 4.

2 Result
========

The rebuild gave the same netlist, placement and figures as run 3. The early run on its database
(``signoff run signoff/llr_port.toml --early ... --out build/signoff/llr_port.early_f``) reported:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rx_rst_n, tx_rst_n
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   SIGNOFF PARTIAL llr_port (not signed off): 5 passed

The following table compares the run with the one before it.

==============================  ===========  ===========
Figure                          Run 3        Run 4
==============================  ===========  ===========
Cells                           32,563       32,563
Cell area (um2)                 6,125.9      6,125.9
Setup WNS, slow (ps)            +52.3        +52.3
Hold WNS, fast (ps)             -0.1         -0.1
Early exceptions check          FAIL         PASS
==============================  ===========  ===========

2.1 ACK resolution path
-----------------------

The one-cycle ACK and NAK resolution, from the receive FIFO's core-side register through the descriptor compare to
the reader's address register, was reported on this database at the slow corner with placement parasitics. It has
215.7 ps of slack (``u_rx_fifo.rd_data[0]`` to ``u_replay.read_addr[1]``, nine stages, 731 ps of arrival). Their
placement was left to the placer, and their positions were not read.

3 Views
=======

The views are now written by ``scripts/flow_abstract.tcl``, one corner a session, from a copy of the placed SDC
without ``set_driving_cell``, because ``write_timing_model`` would count the port's driver into every arc. That
lowered the setup of ``sw_valid`` in the slow view from 336 to 308 ps (rise) and from 358 to 331 ps (fall). ``flow/tcl/abstract_views.tcl`` then marks
the reset pins' checks as recovery checks and leaves the pre-tree clock tree paths out (slice run 2 gives the
reasons).

4 Not checked
=============

The run stops at placement. The shift-mode SDC has no scan hop exceptions between the MAC clocks and was not
changed.
