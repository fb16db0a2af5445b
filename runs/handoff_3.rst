.. ----------------------------------------------------------------------
.. handoff_3.rst    Min views and derated reset checks of the partition
.. ----------------------------------------------------------------------

=====================================
Hand-off views, trial 3
=====================================

1 Run
=====

The partition's hand-off views were written from the routed partition of the release run (commit 171014e), copied
with its whole build folder into a build folder of this checkout. The make variable that selects the source folder
named the copy, so that no flow stage ran again::

   make handoff-port FLOW_CORES=4 NUM_CORES=4 HANDOFF_PORT_FROM=.../flow/llr_port/results/asap7/llr_port/base

Every view, SDC and check of the three corners was written, and each views session took under a minute. All six
plain-sta checks passed, and each now finds exactly one recovery and one removal check on every reset pin of both
views. The views were written once more from the committed script, outside make, and came out byte for byte the
same. The slice was not yet routed, so its views were not written (section 6).

2 Changes
=========

**Min views.** ``write_timing_model`` writes one clock-to-output arc per output and clock edge, from the longest
path. The level above takes the same arc for hold, so hold at the outputs read long. On the partition at SS the view
gave ``mac_tx_data[243]`` 500.6 ps from ``tx_clk``, where its earliest path is 234.0 ps. The views session now also
writes ``llr_port_CORNER_min.lib``, a copy of the view whose clock-to-output tables hold the early arrivals. Each
output's earliest arrival from its clock is measured with the SDC's derates in force and its input delays removed,
so that only register paths count, as in the model. The model's table runs over the output load, and the min view's
table is that table shifted to give the early arrival at the pin capacitance plus the SDC's ``set_load``. The level
above derates the view's delay arcs again, so the figure written is the early arrival divided by the early derate
of 0.95. The min view carries the same check arcs as the max view, and its library is named ``llr_port_min``.

**Reset checks.** The reset ports have no input delay and a ``set_max_delay -ignore_clock_latency`` from the port,
so their slacks gave no check and their recovery and removal arcs kept the model's nominal value. For the measure
each reset port now takes an input delay of 0 on the clock of its checks, without the bound. Its arcs are then found
from the port slacks as an input's setup and hold arcs are, and pass the same test against the model's nominal
value. The 6 arcs of the three reset pins (rising edge only) are replaced at every corner, and only the 10 arcs of
``scan_en`` that record ``handoff_2`` explains are kept:

.. code-block:: text

   Early derate of the level above: 0.9500
   Derated checks: 2256 arcs replaced, 10 kept
   Clock-to-output tables: 1326 early in the min view, 0 late
   Clock-to-output tables unlike the late arrival: 0
   Combinational tables, late in both views: 0

The partition has no combinational arc from an input to an output, which would stay late in the min view.

3 Output loads counted twice
============================

Record ``handoff_2`` found the buffered outputs about 10 ps long. The cause was confirmed on this run. The model's
table, at the pin capacitance (the output net without ``set_load``), gives the late nominal arrival that the session
measures with the ``set_load`` in force, within 0.01 ps on all 1,326 tables at every corner. The model refers its
table to the net without the load, but takes its path delay with it. Evaluated at the load that the level above sees,
the pin capacitance plus the same ``set_load``, the table then adds the driver's delay into that load a second time,
up to 47.5 ps at SS on the 20 fF outputs (46.4 ps on ``sw_ready``), and 5 to 8 ps on the 5 fF ``mac_tx_*``
outputs.

The max view's tables were shifted in the same way in a first session of this run. Every output then read 6.7 to
8.6 ps short of the level's own late arrival at SS, because the views are taken with no slew at the clock ports,
which the SDC drives through ``BUFx4_ASAP7_75t_R``, and the first tree buffer switches later at sign-off. The shift
would thus make setup at the outputs optimistic, so the max view keeps the model's tables, which err long. The min
view's 4.6 to 5.9 ps of the same origin err on the safe side for hold.

4 Comparison
============

Both sides read the hand-off SDC of the corner in func, with clock uncertainty 0. Each reset port took an input delay
of 0 on its clock, without its bound and its hold exception. The level's own timing is OpenROAD on the final
database with the hand-off SPEF. The views were read in plain OpenSTA with a wrapper netlist of one ``llr_port``
cell, every pin a port, the kit's buffers for the port drivers, and the max view with ``-max`` and the min view with
``-min``. Before is the view of the committed script, which had no min view. Every one of the 663 outputs was timed
on both edges.

The following table gives the earliest arrival of a few outputs (ps, worse edge), and the difference from the level
in parentheses. A positive difference is optimistic for hold.

=====================  ========  ======  ======  ================  ===============
Output                 Clock     Corner  Level   View, before      View, after
=====================  ========  ======  ======  ================  ===============
``sw_ready``           core_clk  SS      412.2   460.8 (+48.5)     406.3 (-5.9)
``st_wdata[0]``        core_clk  SS      340.6   388.2 (+47.6)     334.7 (-5.9)
``scan_out[0]``        core_clk  SS      366.7   388.5 (+21.8)     362.1 (-4.6)
``mac_tx_valid``       tx_clk    SS      227.2   252.2 (+25.0)     222.3 (-4.8)
``mac_tx_data[243]``   tx_clk    SS      234.0   500.6 (+266.6)    229.1 (-4.9)
``sw_ready``           core_clk  FF      229.6   257.2 (+27.7)     229.1 (-0.5)
``st_wdata[0]``        core_clk  FF      191.3   218.5 (+27.1)     190.9 (-0.5)
``scan_out[0]``        core_clk  FF      202.9   215.8 (+12.9)     203.2 (+0.2)
``mac_tx_valid``       tx_clk    FF      127.0   140.7 (+13.7)     125.5 (-1.5)
``mac_tx_data[243]``   tx_clk    FF      128.6   289.9 (+161.3)    127.1 (-1.5)
=====================  ========  ======  ======  ================  ===============

The next table gives the spread of the difference over every output, by clock and analysis (ps). For setup, a
positive difference is pessimistic.

==========  ========  ======  ================  ================
Clock       Analysis  Corner  View, before      View, after
==========  ========  ======  ================  ================
core_clk    hold      SS      +13.1 to +59.8    -5.9 to -4.6
core_clk    hold      FF      +8.9 to +30.3     -0.5 to +0.2
tx_clk      hold      SS      +25.0 to +266.7   -4.9 to -4.9
tx_clk      hold      FF      +13.7 to +180.0   -1.5 to -1.5
core_clk    setup     SS      -0.1 to +47.5     unchanged
core_clk    setup     FF      +3.1 to +24.5     unchanged
tx_clk      setup     SS      +4.9 to +8.4      unchanged
tx_clk      setup     FF      +4.1 to +5.0      unchanged
==========  ========  ======  ================  ================

The reset checks compare by the worst slack at the reset port, with the release on the rising edge (ps). The slacks
belong to the input delay of 0 set for the comparison, not to any budget. A positive difference is optimistic.

==============  ========  ======  =========  ===============  ===============
Reset           Check     Corner  Level      View, before     View, after
==============  ========  ======  =========  ===============  ===============
``core_rst_n``  recovery  SS      1,179.7    1,190.4 (+10.7)  1,179.9 (+0.2)
``core_rst_n``  removal   SS      -228.4     -214.2 (+14.2)   -225.1 (+3.3)
``tx_rst_n``    recovery  SS      1,370.5    1,375.6 (+5.1)   1,370.1 (-0.4)
``tx_rst_n``    removal   SS      -123.6     -114.8 (+8.8)    -120.6 (+3.1)
``rx_rst_n``    recovery  SS      1,374.6    1,380.9 (+6.4)   1,375.6 (+1.1)
``rx_rst_n``    removal   SS      -126.4     -118.9 (+7.5)    -124.4 (+2.0)
``core_rst_n``  recovery  FF      1,108.0    1,116.0 (+8.0)   1,109.5 (+1.5)
``core_rst_n``  removal   FF      -136.8     -130.7 (+6.1)    -137.4 (-0.6)
``tx_rst_n``    recovery  FF      1,335.1    1,338.8 (+3.6)   1,335.4 (+0.2)
``tx_rst_n``    removal   FF      -74.7      -70.5 (+4.1)     -74.0 (+0.6)
``rx_rst_n``    recovery  FF      1,337.4    1,343.7 (+6.3)   1,340.3 (+2.9)
``rx_rst_n``    removal   FF      -76.0      -74.8 (+1.3)     -78.3 (-2.3)
==============  ========  ======  =========  ===============  ===============

The recovery checks now read within 1.1 ps of the level at SS and 2.9 ps at FF, and the removal checks 2.0 to
3.3 ps optimistic at SS and within 2.3 ps at FF. The rest is the port slew that record ``handoff_2`` describes. At FF
the min view reads within 1.5 ps of the level on every output, and at SS 4.6 to 5.9 ps early, for the reason given
in section 3.

5 Check of the rewrite
======================

The rewrite was run once more on the fast corner, with one clock-to-output table of ``sw_ready`` and the removal arc
of ``core_rst_n`` raised by 1 ps in the model's text before the rewrite. Both were reported, and the removal arc kept
the model's value:

.. code-block:: text

   Derated checks: 2255 arcs replaced, 11 kept
     kept: core_rst_n hold_rising rise
   Clock-to-output tables: 1326 early in the min view, 0 late
   Clock-to-output tables unlike the late arrival: 1
     unlike: sw_ready core_clk rising_edge rise

The min view of such a table is still written from the early arrival, which does not rest on the model's figure.

6 Not done
==========

- The slice's views were not written, because its database of this run was not yet routed. Its views session now
  reads the partition's min views with ``read_liberty -min``. That read was only tried in plain OpenSTA on a small
  test design, where min paths took the min view and max paths the max view.
- The max view keeps the doubled output load (section 3), up to 47.5 ps long on setup at SS.
- The views are taken with no slew at the clock and data ports, which leaves the min view 4.6 to 5.9 ps short at
  SS and the removal arcs 2 to 3.3 ps optimistic.
- Only func was compared. The shift views were written and checked, and the typical corner was not compared.
- The min view's figures are divided by the level's own early derate, on the assumption that the level above
  derates the view's cell delays by the same 0.95. Another derate there scales the early arrivals with it.
- The partition has no clock-to-output arc on a falling clock edge, so that case of the rewrite was not tried.
- Only ``make handoff-port`` was run, on the copied database. ``make handoff`` from a clean build was not.
