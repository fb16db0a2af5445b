.. ----------------------------------------------------------------------
.. llr_port_synth_1.rst    First synthesis and the window depth
.. ----------------------------------------------------------------------

=====================================
llr_port synthesis, run 1
=====================================

1 Purpose
=========

The window depth sets most of the partition's area. The plan sizes the partition at about 26,000 cells with 64
descriptors and accepts 32 to 96 after the first synthesis. This run counts the cells and records the choice.

2 Runs
======

Two counts were taken on the RTL of commit ``be18ff9``. A quick ASAP7 mapping in Yosys (RVT, no scan, no clock
tree) was run at three depths. The flow's own synthesis (``make synth-port``: LVT, RVT and SLVT, an empty adder map,
``-noabc``, flat) was run at the default depth of 64.

=============  ==========================  =================  =============
Depth          Count                       Cells              Cell area
=============  ==========================  =================  =============
32             Quick mapping               23,789             not recorded
64             Quick mapping               26,964             not recorded
96             Quick mapping               30,177             not recorded
64             Flow synthesis              32,718             5,320 um2
=============  ==========================  =================  =============

At 64 the flow's netlist holds 11,047 flip-flops and 160 clock gates. The transmit FIFO alone holds 4,608 of the
flip-flops, and the descriptors about 2,000.

3 Decision
==========

The depth stays at 64. By the quick mapping, 64 is nearest 26,000 cells. By the flow's count, which maps for delay
and is 21% larger, a depth of 32 would come nearer (about 29,500 cells, scaled from the quick mapping's step), and
that choice is still open. It was not taken in this session, because the testbench's window checks are written for
64 descriptors and the store is filled by 256-byte frames only at 64. The point is listed in ``signoff/pending``
under the key ``window_depth_cells``, to be settled at RTL freeze.
