.. ----------------------------------------------------------------------
.. llr_slice_grt_5.rst    Slice trial on run 5's partition views
.. ----------------------------------------------------------------------

=====================================
llr_slice global routing, trial 5
=====================================

1 Purpose
=========

This trial took the slice through global routing at 4 threads, from the checkout of commit ``73033af``, on the
views of partition run ``llr_port_route_5`` (written from its final database, one corner a session). It judges the
slice's new scripts before a routed run: the partitions' hold repair of the boundary paths (constraints document,
section 3), the tree step's hold repair with early net delays at 0.80 (record ``llr_slice_eco_1``), and the scan
stitch that sweeps the slice's own flip-flops back from ``u_port_7`` (record ``llr_slice_route_4_faults``). It was
not routed in detail, and no sign-off ran on it.

2 Results
=========

The partition's smaller outline gives the slice an outline of 611.712 x 228.960 um (140,057 um2, against 146,665
um2 at window depth 64):

.. code-block:: text

   [INFO FLW-0941] Slice outline 611.712 x 228.960 um: 8 partitions of 76.464 x 123.120 um, south strip 8.640,
   store channel 6.480, north strip 6.720, bank channel 9.964 um.

The following table compares the trial with run ``llr_slice_route_4`` at the same stages.

===================================  ==============  ==============
Figure                               Run 4           Trial 5
===================================  ==============  ==============
Hold buffers after the tree          1,749           423
Hold buffers at global routing       1,276           208
Setup slack after global routing     +12.5 ps        +0.2 ps
Scan chains, lockup latches          8, 16           8 of up to 709 flops, 64
Longest scan hop                     463.1 um        186.8 um
===================================  ==============  ==============

With the boundary paths' hold repaired in the partitions, the slice's hold buffers fell from 3,025 to 631 through
global routing. Setup after global routing is only 0.2 ps above 0, and the paths were not read.

The scan hop check (``scripts/scan_hops.tcl``, limit 175 um) fails on the trial by one hop:

.. code-block:: text

   chain 0    726 hops  longest  186.8 um  u_status_sync.status\[374\]$_SDFF_PN0_ -> u_config_sync.config_hold\[96\]$_DFF_P_/SI
   SCAN HOPS FAIL: longest 186.8 um, 1 hops over 175.0 um

The seven other chains' longest hops are 112.9 to 167.2 um. The one hop over the limit runs between the status and
configuration registers in the north strip and is not yet traced.

The bank clock pins took seven delay buffers each to reach their target of about 475 ps at SS, 20 ps ahead of the
columns. Whether fewer would serve, with the partition's core insertion down from 248.7 to 220.7 ps, was not
looked at.
