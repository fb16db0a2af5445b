.. ----------------------------------------------------------------------
.. llr_port_synth_2.rst    Window depth by the sizing rule
.. ----------------------------------------------------------------------

=====================================
llr_port synthesis, run 2
=====================================

1 Purpose
=========

The requirements plan the partition at about 26,000 placed cells and accept a window depth of 32 to 96, to be set
after trial synthesis so that the partition comes nearest that size. Run 1 kept 64 on a quick mapping. This run
counts the flow's own synthesis (``make synth-port``) at each end of the range and at 64, and sets the depth.

2 Counts
========

Each count is the flow's synthesis of the partition (LVT, RVT and SLVT, an empty adder map, ``-noabc``, flat), read
from ``synth_stat.txt``, with only the default of ``WINDOW_DEPTH`` in ``rtl/llr_port.sv`` changed. The first two rows
are the RTL as frozen before the last batch of changes (commit ``caf1850``), the others the RTL with that batch
(commit ``73033af``): the transmit skid select adds about 280 flip-flops, and the restart count, the sequence span
and the oversize frame add the rest.

=============  ===========  ==========  ===============
RTL            Depth        Cells       Cell area (um2)
=============  ===========  ==========  ===============
``caf1850``    32           29,535      4,711.5
``caf1850``    64           32,883      5,320.5
``73033af``    32           31,673      4,943.2
``73033af``    64           34,828      5,523.2
``73033af``    96           38,012      6,143.9
=============  ===========  ==========  ===============

3 Decision
==========

The count rises with the depth at every point, so 32 comes nearest 26,000 cells, and ``WINDOW_DEPTH`` is 32. The
specification's planned size is corrected to the measured 31,673 cells. Neither function was added nor taken away
to reach a count. The floorplan script then gives the partition an outline of 76.464 x 123.120 um at 62% (9,414
um2, against 10,116 um2 at depth 64). The testbench measures the depth at the ports and was run at 32, 64 and 96
(verification document, section on window depth).
