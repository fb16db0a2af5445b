.. ----------------------------------------------------------------------
.. llr_slice_route_2.rst    Slice on the routed partition's views
.. ----------------------------------------------------------------------

=====================================
llr_slice detailed routing, run 2
=====================================

1 Run
=====

The slice was built on the views of partition run ``llr_port_route_3``, at 8 threads, from the flow of commit
294a091. To save time, synthesis, floorplan and placement took the partition's views from its tree step, whose pins
are those of the routed block; the tree, routing and final steps took the views of the routed partition. A build
from a clean checkout takes the routed views at every step. The ECO stage was not run.

The tree step balanced the column drops to the routed partition's mean core latency of 259.5 ps at SS (283.1 ps
from the tree step's views), and the store branches landed 4 to 13 ps late of their targets:

.. code-block:: text

   [INFO FLW-0961] core_clock_north: 20 pads, sinks at 592.4 ps against 596.2 ps
   [INFO FLW-0961] core_clock_store_4: 0 pads, sinks at 609.9 ps against 596.7 ps
   [INFO RSZ-0032] Inserted 3184 hold buffers.

Detailed routing converged in 44 minutes:

.. code-block:: text

   violations after passes 0 to 7: 10231, 1507, 1067, 32, 2, 1, 1, 0

2 Sign-off
==========

``signoff run signoff/llr_slice.toml -j 8 --record`` ran on the GDS (output ``build/signoff/llr_slice``). Routing,
equivalence, parasitics, corners, placement, size and grid pass, and setup passes in both modes at every corner.
Hold misses by 7.8 ps at SS on one scan path (``u_config_sync.cfg_tick[5]`` to ``u_timer.count[10]/SI``) and by
13.7 ps at FF on 24 scan inputs between capture registers. Slew is over 0.32 ns on 85 pins at SS, the worst 0.418 ns
at ``u_config_sync.cfg_timeout[45]/D``. Both are what the ECO stage is for. The reset entry of the crossings named
the MAC reset ports a second time, and was corrected after the run.

3 Project checks
================

The scan shift simulation passed every chain of both routed netlists. Flat timing of both final netlists, with each
partition copy's parasitics, passed shift at SS (setup +776.5 ps, hold +32.5 ps) and missed in func at SS: setup
-67.5 ps on 101 endpoints, into the partitions' ingress registers (``u_port_4/u_ingress.word_data[155]``,
``u_port_5/u_ingress.sw_ready``), and hold -7.8 ps. The fast-corner runs had not finished when this record was
written, and the startpoints of the setup misses were not read. The sign-off command, which times the slice against
the partition's views and the partition against its port budgets, saw no setup miss.
