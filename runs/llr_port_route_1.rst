.. ----------------------------------------------------------------------
.. llr_port_route_1.rst    Partition routed with markers, first whole sign-off
.. ----------------------------------------------------------------------

=====================================
llr_port detailed routing, run 1
=====================================

1 Run
=====

The partition of run ``llr_port_grt_2`` (per-layer reserve ``M2 0.30 M3 0.10 M4 0.10 M5 0.05 M6 0.05``) was routed
with detailed-routing passes 0 to 2 (``DETAILED_ROUTE_END_ITERATION = 2``), then taken through fill, the final
report and the GDS merge, and its views were written one corner a session. It ran at 8 threads from the flow of
commit d11c49e. The router did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24993.     (pass 0, 18 min 47 s)
   [INFO DRT-0199]   Number of violations = 10162.     (pass 1)
   [INFO DRT-0199]   Number of violations = 9512.      (pass 2)

Earlier runs of the same layout had stayed near 9,000 to 10,000 violations after passes 3 and 4.

2 Where the violations are
==========================

The router's report was binned in 5 um squares against the cell density of the tree step's database. Two
patches held half of the markers:

==========================  =======  ==================================================================
Patch                       Markers  Contents
==========================  =======  ==================================================================
x 50 to 60, y 80 to 100 um  2,622    130 BUFx24 of the clock tree, 44 clock gates, 90 to 103% density
x 0 to 10, y 120 to 132 um  2,199    ``sw_data`` pins, ``u_ingress.word_data`` and their hold buffers
==========================  =======  ==================================================================

The tree builder had been given no buffer list, so it built every level, leaves included, of BUFx24: 1,350 of
them, 590 um2 or 6% of the core. The placement at a target density of 0.70 left the west and east edges almost
empty and packed the rest. Binned by their position modulo the 5.4 um strap pitch, markers were 2.3 times as
dense over the M5 strap pairs, where the rails' via stacks rise to M5, as elsewhere.

By type, 3,821 were end-of-line keep-outs (M2 to M5), 1,905 shorts, 1,843 spacing, 853 end-of-line spacing and
690 cut spacing. The next runs took these three causes in turn (``llr_port_route_2``).

3 First whole sign-off run
==========================

``signoff run signoff/llr_port.toml -j 4 --record`` ran on this layout (output ``build/signoff/llr_port_fb``,
57 minutes). It gave ``SIGNOFF FAIL``. The items below are its results, where "pending" means the item passed
and its row in ``signoff/pending`` had to go.

===========  ======================================================================================
Group        Result
===========  ======================================================================================
timing       setup +33.0 ps, hold +4.5 ps over both modes and corners; exceptions, constrained, sdc
             pass
layout       placement, size, grid, design pass; antenna, parasitics, corners pending
logic        equivalence and RTL comparison pass (scan_en and test_mode at 0); structure pending
power        14.0 mW; static drop 2.47 mV (0.35%) with ideal supplies at the M6 pins
bench        bench, coverage and mutants pass
gatesim      fails on both netlists with random initial state (next section)
crossings    4,721 unlisted: FIFO rows into ``rd_data``, and the restart request into its
             synchronizer, whose entries matched no register
routing      9,512 markers, as above
drc          320 markers in 11 judged rules on 36 of 112 windows, all at routing markers
lvs          228 shorts, at routing markers
electrical   2 pins at 0.3345 ns of slew (limit 0.32 ns), 6 ``scan_out`` ports driven by a flop
===========  ======================================================================================

The gate-level bench passes when every flop starts at one and fails in every test with random initial state,
9 to 10 ns after the bench's reset ends:

.. code-block:: text

   synth: [109.164] ERROR port 6: error marker for sequence 520 with no frame open
   final: port 2: word sent 109.6 ns after a core reset
          port 7: error marker for sequence 2921 with no frame open
          port 1: sw_ready is 1 before the restart confirmation reached the port

The crossing entries were corrected after the run, and the partition's tree step now buffers the scan outputs
(``flow/llr_port/clock_post.tcl``). Neither has been run again on this layout.
