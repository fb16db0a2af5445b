.. ----------------------------------------------------------------------
.. llr_slice_cts_5.rst    Store branches without a tree, then padded whole
.. ----------------------------------------------------------------------

=====================================
llr_slice clock tree, run 5
=====================================

1 Purpose
=========

The clock budget script read 100.0 ps of core skew across the hierarchy at SS in release run 5, against the
specification's 100 ps, from the store SRAM clock pins at 423.3 ps to the ``g_store[0]`` capture registers at
523.3 ps. This run found why the capture leaves come late and rebuilt the store branches of the slice's tree. Every
trial started from the placement of the baseline build at commit ``b1fdb66`` (partition views from that build's routed
partition, mean core latency 191.2 ps at SS and 114.8 ps at FF) and ran the tree step and global routing at 4 threads,
in build folder ``h4_build`` under variants ``base`` (the flow as committed) and ``fix1`` to ``fix4``. Trial ``fix4``
is the flow of commit ``af82e86``, and the reference is variant ``base``. Its tree database is the same as the
baseline build's at 8 threads (the same SHA-1), and its global routing differs from it only in the router's thread
count.

Figures come from the project's clock budget script (``scripts/clock_budget.tcl``, flat, with the partition's final
netlist and SPEF in every copy), run on a netlist and SPEF that an openroad session wrote from the slice's database
with the flow's own estimate of that stage: placement parasitics with clock wires at the M5 figures after the tree
step, and the global-routing estimate after global routing. Spans of single leaf groups, which the script does not
print, come from the same sinks timed in openroad on the databases. All are estimates before detailed routing.

2 Cause
=======

Each column's capture registers hang on one store branch, a ``BUFx4`` driven from the column's tap in the north strip,
whose sinks are the two capture clock gates, the column's copies of the status and configuration gates and the three
capture control registers. The flow listed that branch among the tree builder's nets. The builder took the clock gates
for macro sinks and built an H-tree of two ``BUFx8`` levels for those three or four pins, the two capture gates 6 um
apart in the bank channel among them, and another of two levels for the three registers, whose average sink wire is
2.5 um:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clock_store_0_net" for macros has 3 sinks.
   [INFO CTS-0011]  Clock net "core_clock_store_0_net_regs" for registers has 3 sinks.
   [INFO CTS-0098] Clock net "core_clock_store_0_net"
   [INFO CTS-0102]  Path depth 2 - 2

Below the gate, each capture tree has three more levels for its 256 registers. The latest capture register of column 0
is reached as follows (late path with the 5% derate at SS, tree database of ``base``):

.. code-block:: text

        233.3 ^ core_clock_trunk_0_0_0/Y (BUFx24_ASAP7_75t_L)
   64.8 298.1 ^ core_clock_store_0/Y (BUFx4_ASAP7_75t_L)
   37.5 335.6 ^ clkbuf_0_core_clock_store_0_net/Y (BUFx8_ASAP7_75t_L)
   30.5 366.1 ^ clkbuf_1_0__f_core_clock_store_0_net/Y (BUFx8_ASAP7_75t_L)
   29.8 395.8 ^ g_store[0].u_capture.u_capture_gate_0.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   32.7 428.6 ^ clkbuf_0_g_store[0].u_capture.capture_clk_0/Y (BUFx8_ASAP7_75t_L)
   39.4 468.0 ^ clkbuf_1_0__f_g_store[0].u_capture.capture_clk_0/Y (BUFx8_ASAP7_75t_L)
   50.9 518.9 ^ clkbuf_leaf_15_g_store[0].u_capture.capture_clk_0/Y (BUFx8_ASAP7_75t_L)
   17.6 536.5 ^ g_store[0].u_capture.capture_0[230]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The column's partition flops see the same tap through one ``BUFx24`` and the partition's own tree (about 191 ps), so
the column's target, the arrival at the partition pin plus that latency, lies near 462 ps at SS. The two ``BUFx8``
levels on the branch (about 65 ps) put the capture leaves past that target before any pad, and ``clock_balance.tcl``
only adds delay, so a late leaf stays late. The tree step's summary shows it in every column:

.. code-block:: text

   [INFO FLW-0961] core_clock_store_0: 41 leaves, 19 pads, leaves at 458.2 to 488.8 ps against 462.7 ps, latest clkbuf_leaf_15_g_store\[0\].u_capture.capture_clk_0
   [INFO FLW-0961] core_clock_store_6: 51 leaves, 14 pads, leaves at 452.4 to 521.3 ps against 461.2 ps, latest clock_part_0

In column 6 the latest leaf is one that the long-leaf split had put behind one stage more. The latest capture leaf of
column 0, ``clkbuf_leaf_15`` of ``g_store[0]``, drives 16 registers from the store channel up into the bank channel
(22.9 fF, 42 ps of slew at SS), so it is also the slowest leaf of its tree. The bank clock pins meet their own target,
20 ps ahead of the columns' targets, as planned (440.0 ps against 442.7 ps in column 0), so the rest of the figure is
the spread of the partition flops and the store channel's leaves.

3 Fix
=====

``flow/llr_slice/clock_tree.tcl`` no longer gives the store branches to the tree builder, only the gated nets below
them. Each branch driver is a ``BUFx12f`` (``LLR_STORE_BUFFER``) at the centre of its sinks. A ``BUFx4`` left in the
store channel drove them at 97 to 156 ps of clock slew at SS (trial ``fix1``), and the long-leaf split then put every
branch behind one stage more.

With neither the two levels nor the weak driver, the latest leaf of a branch comes 13 to 55 ps early and the rest
earlier still, and padding each leaf on its own took 1,411 pads (trial ``fix2``). ``clock_balance.tcl`` therefore pads
a store branch first as a whole, ahead of its driver, until its latest leaf is within one pad of the target, and then
pads each leaf as before. One pad ahead of a branch driver took 28 ps, so seven branches took one and column 6 none:

.. code-block:: text

   [INFO FLW-0964] core_clock_store_0: 1 pads ahead of the branch, latest leaf at 447.7 ps (419.7 ps unpadded) against 464.0 ps
   [INFO FLW-0964] core_clock_store_6: 0 pads ahead of the branch, latest leaf at 448.4 ps (448.4 ps unpadded) against 461.7 ps

The leaf padding measured a pad's step across the split of shared leaves in the same round. A split unloads the net
above, which speeds up the leaves beside it, so the first pad's measured step fell short of a pad's delay, and with
early leaves the snapshot leaves of columns 1, 3 and 5 took up to 7 pads and came 48 to 93 ps past their targets
(trial ``fix3``). Shared leaves are now split and measured before the first pad. With both changes every store leaf
lies from 13.5 ps before to 10.7 ps after its column's target (trial ``fix4``):

.. code-block:: text

   [INFO FLW-0961] core_clock_store_0: 39 leaves, 70 pads, leaves at 450.8 to 474.5 ps against 464.0 ps, latest clkbuf_leaf_4_g_store\[0\].u_capture.capture_clk_1
   [INFO FLW-0961] core_clock_store_6: 50 leaves, 154 pads, leaves at 448.5 to 471.7 ps against 461.7 ps, latest clkbuf_leaf_11_g_store\[6\].u_capture.capture_clk_0

4 Results
=========

The following table gives the core clock across the hierarchy for the reference and trial ``fix4``. The latest sink is
now a partition flop at both stages and corners. The earliest are the SRAM clock pins, but for the tree step at FF,
where the north strip's reset synchronizer is 8 ps ahead of them.

==================================  ============================================  ============================================
Figure                              ``base`` (commit ``b1fdb66``)                 ``fix4``
==================================  ============================================  ============================================
Skew, tree step, SS                 81.5 ps, ``g_store[7].u_bank_1`` 439.4 to     44.4 ps, ``g_store[7].u_bank_1`` 439.5 to
                                    ``g_store[6]`` capture 520.9                  ``u_port_0`` flop 483.9
Skew, tree step, FF                 59.0 ps, ``u_core_reset_sync`` 269.4 to       48.5 ps, ``u_core_reset_sync`` 269.4 to
                                    ``g_store[6]`` capture 328.5                  ``u_port_0`` flop 318.0
Skew, global routing, SS            91.3 ps, ``g_store[0].u_bank_1`` 433.0 to     50.8 ps, ``g_store[7].u_bank_1`` 431.8 to
                                    ``g_store[6]`` capture 524.3                  ``u_port_1`` flop 482.6
Skew, global routing, FF            57.7 ps, ``u_core_reset_sync`` 271.0 to       45.6 ps, ``g_store[7].u_bank_1`` 270.3 to
                                    ``g_store[6]`` capture 328.8                  ``u_port_1`` flop 315.9
Insertion, global routing           483.6 ps SS, 316.8 ps FF                      482.6 ps SS, 315.9 ps FF
==================================  ============================================  ============================================

Timed in openroad on the global-routing databases, the capture registers span 464.1 to 527.5 ps at SS in ``base`` and
444.2 to 478.7 ps in ``fix4``.

The following table gives the cost. Cell area is the slice's own standard cells without taps and fill, after global
routing. Slack is read in a session of one corner on the global-routing estimate.

==================================  ==================  ==================
Figure                              ``base``            ``fix4``
==================================  ==================  ==================
Hold buffers, tree step             412                 523
Hold buffers, global routing        17                  20
Hold-buffer area                    31.3 um2            39.6 um2
Clock pads                          223 (22.8 um2)      914 (93.3 um2)
Cells                               23,953              24,683
Cell area                           3,644.7 um2         3,712.6 um2
Setup at SS                         +19.1 ps            +19.1 ps
Hold at FF                          +10.0 ps            +10.1 ps
Global-routing overflow             0                   0
==================================  ==================  ==================

Nearly all of the extra hold buffers sit on scan inputs: 227 against 160 at capture registers, 74 against 51 at the
status registers, 13 against 7 at the configuration registers, and 175 against 158 in chains of hold buffers. The
hold-buffer area stays at 1.07% of the cell area, against the specification's 10%. The pads grow because each branch
now comes early as a whole, so every leaf takes pads up to its target, where before the late capture leaves took none.

5 Not run
=========

The trials were not routed in detail, and neither the ECO nor sign-off ran on them. The baseline build itself, routed
and through its two ECO rounds at commit ``b1fdb66``, reads 87.6 ps at SS (``g_store[6].u_bank_1`` at 411.5 ps to a
``g_store[6]`` capture register at 499.1 ps, insertion 485.5 ps) and 64.5 ps at FF (SRAM clock pins at 255.2 ps to a
partition flop at 319.8 ps) with the same script on its final netlist and SPEF. Against ``base`` at global routing,
routing moved the SRAM clock pins 21.5 ps earlier at SS and about 17 ps earlier at FF, and the latest partition flop
1.9 ps and 3.0 ps later. The same shifts on ``fix4`` would give about 74 ps at SS and 66 ps at FF after routing, which
has not been measured. The SRAM clock pins then set the early end: the bank branch is padded on the placement estimate
to 20 ps ahead of its column, and the routed layout moves the pins about 20 ps further ahead.

The ECO's clock-slew split, which clones a leaf's driver, was not tried on the new branches. At TT on the
global-routing estimate no pin that a branch driver drives is over 55 ps, and 67 clock pins lie over 55 ps against 55
in ``base`` (worst 70.5 ps at ``u_config_sync`` in both). The extra ones are mostly status registers, whose leaves the
ECO splits on the routed tree.
