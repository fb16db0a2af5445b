.. ----------------------------------------------------------------------
.. llr_slice_route_7.rst    Slice with the centre-driven capture tree, routed
.. ----------------------------------------------------------------------

=====================================================
llr_slice with the centre-driven capture tree, routed
=====================================================

1 Run
=====

The slice of commit ``4889583`` was built from an empty build folder (``make gds-port abstract-port``, then
``make gds-slice``, 8 flow threads) beside other runs on the machine. Its RTL is the one before the replay and
reset mends, and its tree is that of commit ``af82e86``: the capture branches are driven from their centre by a
``BUFx12f`` and padded whole (record ``llr_slice_cts_5``). The partition of the same build repeated release run 5's
partition exactly (ECO after: setup +4.2 ps, hold +10.8 ps at SS and +10.0 ps at FF).

2 Result
========

Detailed routing converged in eight passes to no marker, in 1 h 41 min:

.. code-block:: text

   Number of violations = 10660, 1880, 1077, 55, 11, 8, 8, 0
   [INFO DRT-0198] Complete detail routing.

The ECO's first round read the routed base as follows (SS and FF on the extraction, clock-pin slew at TT):

.. code-block:: text

   CLOCK SLEW before: worst 66.23 ps at g_store[2].u_capture.capture_0[72]$_DFF_P_/CLK, 17 of 5758 clock pins over 60 ps
   ECO before slow: setup worst 22.7 ps, total 0.0 ps, 0 failing; hold worst -1.9 ps, total -1.9 ps, 1 failing; slew 2
   ECO before fast: setup worst 205.9 ps, total 0.0 ps, 0 failing; hold worst 0.2 ps, total 0.0 ps, 0 failing; slew 14

The table below compares the routed base with the tree's global-route estimate.

===================================  ==========================  ==========================
Figure                               Global route                Routed base
===================================  ==========================  ==========================
Setup at SS                          +18.5 ps                    +22.7 ps
Hold at SS / FF                      not recorded                -1.9 ps (1 endpoint) / +0.2 ps
Clock pins over 60 ps at TT          not measured                17 of 5,758, worst 66.23 ps
Routing markers                      not run                     0
===================================  ==========================  ==========================

The clock pins over 60 ps sit on three capture leaves of ``g_store[0]`` to ``g_store[2]`` (up to 66.23 ps) and on
eight leaves of ``u_status_sync.status_clk`` (up to 63.83 ps). The ECO split all eleven nets with a pin over 55 ps,
into 2 to 6 places each, and no net was left as it was (no FLW-0970). The ``u_config_sync`` hold clock, whose
leaves read 60.97 ps on the build of commit ``b1fdb66``, stayed under 55 ps here.

3 Not checked
=============

- The ECO's routing, fill, final report and sign-off had not ended when this record was written, so the clock-pin
  slew after the split, the SS slew of the split buffers' inputs and the core skew across the hierarchy on the
  routed tree are not known. The skew estimate of about 74 ps after routing (record ``llr_slice_cts_5``) is not
  confirmed.
