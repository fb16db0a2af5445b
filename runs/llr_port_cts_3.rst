.. ----------------------------------------------------------------------
.. llr_port_cts_3.rst    Partition clock tree and shift-path hold
.. ----------------------------------------------------------------------

=====================================
llr_port clock tree, runs 1 to 3
=====================================

1 Purpose
=========

These runs took the placed partition of run ``llr_port_place_4`` through the clock tree with timing repair in the
tree step's POST hook, after the SDC had been read again on the built tree. Three problems came up in turn. Each run
used 8 threads except where stated.

2 Run 1: scan enable held to one core period
============================================

Setup repair after the stock tree started from 787 failing endpoints, every one an SE pin of a MAC-clock flop:

.. code-block:: text

   [INFO RSZ-0094] Found 787 endpoints with setup violations.
        0* |  ... | -285.333 |  -285.3 | -192166.1 |  787 | u_tx_side.mac_tx_data\[178\]$_SDFFCE_PN0P_/SE

The flow SDC freed ``scan_en`` with a multicycle of ten core periods, but from the enable to a ``tx_clk`` or
``rx_clk`` flop the crossing bound of the functional SDC (``set_max_delay 1000 -ignore_clock_latency`` between the
clocks) takes precedence over a multicycle. Once the port delay counted from the mean clock arrival, the enable's
fan-out tree no longer fitted in one period. The flow SDC of both levels now bounds the enable by a
``set_max_delay 5000`` from the port, which is more specific than the clock-to-clock bound, and keeps the default
hold check. The run was stopped.

3 Run 2: hold repair ran out of buffers
=======================================

With the enable fixed, setup was clean after the tree, and hold repair stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 9983 endpoints with hold violations.
       final |  0 |  7280 |  0 | +7.7% | -27.627 | -10434.854 | u_store_ctrl.st_wdata[78]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Nearly every failing endpoint was a scan input. A fast-corner path from a store entry flop to the next flop of its
chain showed the cause: the entry flops hang below their clock gate (154.7 ps), the next flop on the free tree, which
the tree builder had delayed by four buffers at its root and still reached at 209.3 ps. Against a clock-to-QN of
29.5 ps, that skew of 55 ps and the derate on the unshared clock path gave -38.7 ps. The chains had been stitched by
location before any tree existed, so 9,414 of their links joined flops on different leaf nets.

4 Probes of the tree builder
============================

Three trees were built from the same placement in scratch sessions (4 threads) and measured with the SDC's own
latency procedure, to find the one with the least spread between gated and free branches. Latency is the mean of
early and late arrival at the registers' clock pins. Hold buffers are those that ``repair_timing -hold`` inserted
with a 10 ps margin and a raised buffer limit.

The following table lists the probes.

=======================================  =================  =================  ============
Tree builder options                     core_clk SS (ps)   core_clk FF (ps)   Hold buffers
=======================================  =================  =================  ============
stock, ``-balance_levels``               278.7 to 333.7     165.5 to 195.9     13,291
``-balance_levels``, clusters of 10      257.2 to 337.7     153.3 to 194.5     not run
``-balance_levels -no_insertion_delay``  167.1 to 343.3     101.4 to 207.0     not run
=======================================  =================  =================  ============

Levels balanced across the clock gates gave the smallest spread (55 ps at SS, 30 ps at FF), but hold repair still
needed 13,291 buffers, since the chain order was left as stitched.

5 Run 3: chains reordered by clock leaf
=======================================

The tree step now builds with ``-balance_levels``, and its POST hook runs ``flow/tcl/scan_reorder.tcl`` before the
SDC is read again and timing is repaired. Within each run of one domain's flops between lockups, the script puts
flops of one leaf net next to each other, leaves in nearest-neighbour order from the run's entry. Chain membership,
length, domains and lockups are unchanged, and no chain ends on a synchronizer's first stage.

.. code-block:: text

   [INFO FLW-0970] scan reorder: links between clock leaves 9414 before, 1948 after
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 3631 endpoints with hold violations.
       final |  0 |  4540 |  0 | +4.8% | 10.001 | 0.000 | u_ingress.word_data[162]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4540 hold buffers.

The following table compares the runs.

===========================  ==============  ==============  ==============
Figure                       Run 2           Run 3           Change
===========================  ==============  ==============  ==============
Links between clock leaves   9,414           1,948           -79%
Hold endpoints before repair 9,983           3,631           -64%
Hold buffers                 7,280 (limit)   4,540           done
Hold buffer area             +7.7%           +4.8%
Worst hold after repair      -27.6 ps        +10.0 ps
===========================  ==============  ==============  ==============

6 Open
======

The insertion delay inside the partition is about 280 to 335 ps at SS, above the 250 ps that the plan allots to
the partition's tree out of the 595 ps from the slice's root. The hold endpoints left after the reorder are both
scan inputs across leaves and functional inputs next to ports (``u_ingress.word_data``), whose registers the tree
does not hold near the mean arrival that the port delays count from.
