.. ----------------------------------------------------------------------
.. llr_port_route_5.rst    Partition at window depth 32 with gate copies
.. ----------------------------------------------------------------------

=====================================
llr_port detailed routing, run 5
=====================================

1 Purpose
=========

The partition went through the whole flow by ``make gds-port`` at 8 threads from commit ``73033af``: window depth
32, the transmit skid select and the ingress's final select, the restart count, sequence span and oversize rules,
the port budgets split from the slice's (constraints document, section 3), the clock gates copied beside their
registers (record ``llr_port_cts_4``), and detailed routing to the router's own end in place of the cut after
pass 1. The whole sign-off run was made from a second checkout of the same commit, with the four partition rows of
``signoff/pending`` that run 4 had left (routing, DRC, LVS, clocks) taken out so that they were judged afresh.

2 Flow
======

The router converged in seven passes and 33 minutes at 8 threads, with a peak of 14.3 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14170.
   [INFO DRT-0199]   Number of violations = 2056.
   [INFO DRT-0199]   Number of violations = 1419.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 0.

The timing ECO found one hold miss at SS and 30 slew misses, added 59 cells and routed them in one round:

.. code-block:: text

   ECO before slow: setup worst 12.2 ps, total 0.0 ps, 0 failing; hold worst -5.7 ps, total -5.7 ps, 1 failing; slew 30
   ECO after slow: setup worst 11.8 ps, total 0.0 ps, 0 failing; hold worst 8.9 ps, total 0.0 ps, 0 failing; slew 0
   ECO: routing round 1 ends with no marker

The following table compares the run with run 4 (window depth 64, tree builder's own gated trees).


===================================  ==============  ==============
Figure                               Run 4           Run 5
===================================  ==============  ==============
Cells at synthesis                   32,883          31,673
Outline (um)                         76.464 x 132.3  76.464 x 123.12
Hold buffers after the tree          2,650           2,585
Hold buffers at global routing       not recorded    62
Violations after pass 0              20,997          14,170
Violations after pass 1              6,464           2,056
Violations at the end of routing     6,977           0
Final cell area (um2), utilization   6,706, 67%      6,320, 68.2%
Setup, hold at sign-off (ps)         +10.3, +10.0    +11.8, +9.0
Core skew (ps)                       80.1            28.7
Worst clock slew at TT (ps)          80.964          35.782
Core insertion at SS (mean)          248.7 ps        220.7 ps
Static drop on VDD                   0.35%           0.37%
===================================  ==============  ==============

The core skew of run 4 is the clock budget script's figure at SS, that of run 5 sign-off's ``clock_skew`` figure.

3 Sign-off
==========

``signoff run signoff/llr_port.toml -j 8 --record`` took 32 minutes:

.. code-block:: text

   SIGNOFF FAIL llr_port (not signed off): 23 passed; failed: coverage, gatesim; open: bench, mutants;
   not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every layout and timing group passes: placement, grid, structure, crossings, LVS, equivalence, parasitics,
electrical, slack (36 items over both modes and three corners), clocks (22 items), constrained, exceptions, SDC,
power, IR, routing (no router marker) and DRC (no judged marker; 15,656 markers in 15 rules that stock blocks break
too). The failures are all in function and come from the RTL of commit ``73033af``: the ``protocol`` run stops on
the RTL assertion ``live_word_room`` for a live oversize frame, which fails coverage and the gate-level runs of that
run, and leaves bench and mutants open under their rows in ``signoff/pending``. The fault was fixed in the RTL
after this run (commit ``5ef8c1e``: no live sop right behind word 289 of a live frame until its marker is
written), which changes the ingress, so the layout is one RTL change behind ``main``.

4 Project checks
================

The clock budget script passes in the partition's scope at both corners, the core skew within its 40 ps share of
the hierarchy's limit:

.. code-block:: text

   slow skew core_clk, share of the hierarchy            28.7 ps   at most 40.0 ps    PASS
   slow skew tx_clk                                      11.9 ps   at most 80.0 ps    PASS
   slow skew rx_clk                                      18.2 ps   at most 80.0 ps    PASS
   fast skew core_clk, share of the hierarchy            16.1 ps   at most 40.0 ps    PASS

The scan shift simulation passes all 8 chains (1,268 to 1,282 flops, 2 or 3 lockup latches each):

.. code-block:: text

   SCAN SHIFT PASS

The cell budget and flat timing need a slice routed on this partition and were not run. The partition's views were
written from this run for the slice trial ``llr_slice_grt_5`` only.
