..
   ----------------------------------------------------------------------
   constraints.rst    Timing constraints of the partition and the slice
   ----------------------------------------------------------------------

===========
Constraints
===========

The partition ``llr_port`` and the slice ``llr_slice`` each have one SDC file
for the functional mode and one for scan shift, in ``constraints/``. Times are
in ps and capacitances in fF. At the slice the eight partitions are hardened
blocks, timed through their Liberty views.

1 Clocks
========

Every clock is asynchronous to every other in the functional mode. In shift
the tester drives one 100 MHz waveform onto every clock port, and each port
still gets a clock of its own, so that each interface counts from the mean
arrival of its own tree. The shift clocks are timed together, with no clock
groups, so chain hops between domains are timed as synchronous. The clocks
are listed below.

============  ===================================  =========================  ===========  =================
Mode          Clock                                Port                       Period (ps)  Setup / hold (ps)
============  ===================================  =========================  ===========  =================
func          ``core_clk``                         ``core_clk``               1000         30 / 8
func          ``tx_clk`` (``tx_clk_P``)            ``tx_clk`` (``tx_clk_P``)  1280         40 / 8
func          ``rx_clk`` (``rx_clk_P``)            ``rx_clk`` (``rx_clk_P``)  1280         40 / 8
func, slice   ``apb_clk``                          ``apb_clk``                10000        300 / 8
shift         ``scan_clk``                         ``core_clk``               10000        300 / 8
shift         ``scan_clk_tx`` (``scan_clk_tx_P``)  ``tx_clk`` (``tx_clk_P``)  10000        300 / 8
shift         ``scan_clk_rx`` (``scan_clk_rx_P``)  ``rx_clk`` (``rx_clk_P``)  10000        300 / 8
shift, slice  ``scan_clk_apb``                     ``apb_clk``                10000        300 / 8
============  ===================================  =========================  ===========  =================

The names in parentheses are those of the slice, where P runs from 0 to 7.

Cell and net delays are derated by 5% early and late in both modes. The
``fakeram7_256x256`` macros have only a typical view and take 10% on their
cell delays. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case
analysis, and in ``shift`` both are held at 1.

2 Port drivers and loads
========================

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, which stands
for the port buffer or channel repeater in front of the pin. The output loads
are given below.

==========  ================================  ==========  =====================================
Level       Ports                             Load (fF)   Reason
==========  ================================  ==========  =====================================
Partition   ``sw_*`` outputs                  20          About 105 um of wire to the north strip
Partition   ``st_*`` outputs                  20          Two macro pins of 5 fF and channel wire
Partition   ``stat_*``                        10          Wire to a repeater in the store channel
Partition   ``mac_tx_*``, ``scan_out``        5           South strip buffer or the next partition
Slice       every output                      10          Wire and a buffer beyond the slice edge
==========  ================================  ==========  =====================================

3 Port budgets
==============

Every budget counts from the mean clock arrival at the registers of its
level, through ``at_mean_arrival``. The minimum input and output delay is 0
unless stated.

The partition's ``st_rdata``, ``cfg_*`` and ``timer_tick`` inputs carry a minimum input delay of 20 ps. Each is
launched by a register at the slice whose least clock-to-output at FF is 26 ps (25 ps under the early derate).

Each boundary path has its hold repaired at one level only, the partition, beside the registers that capture it.
The partition's minimum input delays are therefore set to what the slice delivers at the partition pin, counted
from the partition's own registers, and the slice's hold repair finds nothing left to do on these paths.

On the core stream the slice's repairs on estimates nevertheless did. In release run 2, 500 of the 2,112 ``sw_*``
inputs carried slice hold buffers from the tree stage, 57.9 ps at FF and 108.1 ps at SS on the worst, while
sign-off's own extraction of that layout, read again with those buffers' delays taken out, left every such path
at least 2.2 ps of hold slack at FF (slice timing views of the partition, slack less the buffers' delays, one path
per input, record of release run 2). Flat timing then missed setup by 39.6 ps on ``sw_eop_5``, a path with 132.0
ps of the slice's hold buffers and 100.9 ps of the partition's at SS. The slice's flow therefore marks the nets
from each ``sw_*`` input port through its buffers to the partition's pin ``dont_touch`` before the tree stage's
repair (``stream_nets.tcl``), which keeps the tree and global-routing repairs off them, and its ECO opens them
only to the hold fix on the extracted parasitics, which buffers a real miss at the partition's pin. The
partition's own budget and hold repair are unchanged.

3.1 Slice
---------

The slice budgets are fixed by the specification.

Every register of a MAC clock sits in a partition, so at the slice, timed on the partitions' views, the MAC
budgets count from the clock's edge at the slice port, while the partition counts its own from its registers'
mean arrival, later by the partition's tree. Sign-off's SDC check holds the slice's written minimum delay to at
most 0 ps, so the offset is taken up in the partition's budgets (section 3.2).

==============  ==========  =========  ==========
Interface       Clock       Input      Output
==============  ==========  =========  ==========
``sw_*``        core        450        500
``mac_tx_*``    tx          576        640
``mac_rx_*``    rx          512
``apb_p*``      apb         4500       4500
``scan_*``      core        400        400
==============  ==========  =========  ==========

The ``scan_*`` budgets are 4000 in ``shift``. The other interfaces keep their
functional budgets in ``shift``, against the shift clock of their port.

3.2 Partition
-------------

A partition port sits directly under its slice pin or beside the store
channel. Its budget is the slice budget plus an allowance for the path that the
top adds between the slice pin and the partition pin. Ports that meet only the
top's own registers take a budget from the path estimate alone, with room for
the skew between the top's registers and the partition's. The allowances
assume that the top's core registers are balanced to the partition registers,
as the clock plan requires, so that both levels count from the same mean
arrival. The derivation is given below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Slice
     - Path at the top (SS, with derate)
     - Input
     - Output
   * - ``sw_*``
     - 450 / 500
     - Port buffer and about 105 um on M5 to M7 past the banks, 126 ps measured
     - 630, min 0
     - 650
   * - ``mac_tx_*``
     - 576 / 640
     - Strip buffer and up to 10 um, 25 ps, and the partition's tree, 155 ps
     - 616, min -110
     - 820
   * - ``mac_rx_*``
     - 512
     - Strip buffer and up to 10 um, 25 ps
     - 552, min -110
     -
   * - ``st_*`` outputs
     -
     - Channel wire 60 ps, macro setup 55 ps, early macro clock 30 ps, uncertainty 30 ps
     -
     - 300
   * - ``st_rdata``
     -
     - Capture register and bank select 70 ps, channel wire 60 ps
     - 250
     -
   * - ``cfg_*``, ``timer_tick``
     -
     - Centre of the slice to the far column, 200 ps
     - 500
     -
   * - ``stat_*``
     -
     - Far column to the centre of the slice, 200 ps
     -
     - 500
   * - ``scan_*``
     -
     - Abutting partition or a top register nearby
     - 400
     - 400

The ``sw_*`` input allowance is 180 ps. In the slice of run ``llr_slice_route_4`` the path from ``sw_valid_0``
to its partition pin took 126 ps at SS, 87 ps of it in the port buffer driving 34 fF, so the earlier allowance of
70 ps left flat timing 66.7 ps short at ``u_ingress.sw_ready``. With 150 ps, flat timing of release run 1 read the
path from ``sw_valid_0`` into ``u_port_0/u_replay.replay_active`` 19.3 ps short (the slice's input buffer took
78.6 ps and the partition's 83.2 ps), so 30 ps were added. The partition meets the tighter window because the
core stream reaches its registers only through a final select (specification, section 3.1). Both levels count from
the same mean arrival, since the slice balances its core registers to the partition's mean insertion, so the
minimum is the slice's least delay to the pin, about 15 ps at FF, rounded down to 0. At 0 ps the partition's hold
repair put 1,320 buffers behind these pins in run ``llr_port_route_3``, which the 20 ps used since then had moved
onto the slice's setup path instead.

The ``sw_*`` outputs take the same route back to the slice port, so their allowance is 150 ps as well.

The MAC inputs keep their 40 ps allowance for the maximum, which leaves them the partition's tree, about 155 ps at
SS, as margin. Their minimum is the slice's least delay to the pin, about 20 ps at FF, less the mean arrival of the
partition's MAC registers after the slice's strip buffer, about 15 ps and 100 ps at FF, so -95 ps, rounded down
to -110 ps. The MAC outputs must reach the slice port by 1280 - 640 - 40 ps after the port edge, and the
partition counts from its registers' mean arrival, about 155 ps after that edge at SS, so the output budget is
640 ps plus 25 ps of strip path plus those 155 ps, rounded up to 820 ps. With the slice's 0 ps
counted from the port edge, the partition's own hold repair then puts the delay beside the few registers that
capture ``mac_tx_ready`` and ``mac_rx_*``, and the slice adds none. In run ``llr_slice_route_4`` the slice put
seven hold buffers, 208 ps at SS, behind ``mac_tx_ready_6``, and flat timing missed setup by 84.2 ps into the
transmit FIFO's read register. The transmit side now captures ``mac_tx_ready`` in a skid stage of a few registers
(specification, section 3.6).

The ``st_*`` output budget leaves 125 ps beyond the 175 ps
that the top needs, because the macro clock schedule is not final. The
``st_*`` outputs also carry a minimum of -30 ps, so that the partition holds
each word 30 ps past its edge. The macros need 50 ps of hold at a clock pin
that runs at least 15 ps early, and the channel wire gives at least 5 ps at FF.
The ``st_rdata``, ``cfg_*``, ``timer_tick`` and ``stat_*`` budgets leave about
100 ps for skew between the top's registers and the partition's. In ``shift``
the ``scan_*`` budgets are 4000.

3.3 Handshake inputs
--------------------

Flat timing adds the slice's part of each input path to the partition's, and the two parts are met separately. Two
inputs failed across the hierarchy at the slow corner although both levels met their budgets: ``mac_tx_ready_P``
by -84.2 ps, behind about 180 ps of slice hold buffers and in front of about 600 register enables, and the core
stream inputs into ``sw_ready`` by -66.7 ps. Besides the budgets of section 3.2, the margin is taken in the logic,
which keeps each of these inputs one select away from a few registers (see the specification, section
3.6, Handshake inputs). The table below gives the registers that each input reaches and the logic levels to the
worst of them, from the synthesized partition netlist timed with ``llr_port.func.sdc`` at SS, with ideal clocks and
no placement. Slack is at the partition budget, before and after the change.

================  ============  ============  ===============  ===============
Input             Registers     Levels        Slack (ps)       Worst register
================  ============  ============  ===============  ===============
``mac_tx_ready``  612 / 14      7 / 6         323.7 / 386.7    ``rd_gray_q``
``sw_valid``      6 / 6         9 / 8         116.3 / 148.0    ``sw_ready``
``sw_sop``        5 / 5         10 / 7        95.0 / 191.8     ``sw_ready``
``sw_eop``        3 / 3         7 / 3         186.4 / 351.4    ``sw_ready``
``sw_bytes``      1 / 1         0 / 0         432.8 / 432.8    ``word_bytes``
``sw_data``       1 / 1         0 / 0         432.8 / 432.8    ``word_data``
================  ============  ============  ===============  ===============

Synthesis maps a select together with the logic before it, so the candidates of ``sw_ready`` are kept as nets
(specification, section 3.6). In the synthesized netlist of the current RTL at the 630 ps budget, ``sw_valid``
reaches the ``sw_ready`` register through 4 levels with 199.5 ps of slack, ``sw_sop`` with 193.7 ps, and
``replay_active`` in ``llr_replay`` with 205.1 ps. After detailed placement the ``sw_ready`` register keeps 103.6 ps
from ``sw_valid``. The ``mac_tx_ready`` figure before the change has no fanout tree yet, which placement adds for
the 612 enables. The ``mac_tx_*`` outputs now leave through the select, and their worst slack at the 680 ps budget
falls from 450.1 to 297.3 ps in the same netlists.

4 Exceptions
============

Every crossing and every asynchronous input keeps a bound, set by
``set_max_delay -ignore_clock_latency`` together with ``set_false_path
-hold``. The bound is one period of the faster clock. No clock groups and no
full false paths are used. The exceptions are listed below.

.. list-table::
   :header-rows: 1

   * - Paths
     - Mode
     - Bound (ps)
     - Reason
   * - ``core_clk`` and ``tx_clk``, both ways
     - func
     - 1000
     - Transmit FIFO Gray pointers and reset levels pass two-stage synchronizers, and FIFO words are read only behind the pointer that covers them.
   * - ``core_clk`` and ``rx_clk``, both ways
     - func
     - 1000
     - Receive control FIFO, as above.
   * - ``rx_clk`` to ``tx_clk``
     - func
     - 1280
     - No function crosses. Scan chains do, through a lockup latch, and the SI check stays in force while ``scan_en`` is 0. The chains take the smaller MAC domain (``rx_clk``) first, so no path runs from ``tx_clk`` to ``rx_clk``.
   * - ``core_clk`` and ``apb_clk``, both ways
     - func
     - 1000
     - Configuration and status handshakes at the slice and their reset levels.
   * - The functional pairs above, to D pins only
     - shift
     - as in func
     - A scan flop captures SI and not D while ``scan_en`` is 1, so the functional crossings keep their bound. SI pins are left out, so chain hops keep their setup and hold checks.
   * - Reset ports
     - func
     - one period of the port's clock
     - Assertion is asynchronous, and release passes ``llr_reset_sync``.
   * - Reset ports
     - shift
     - 10000
     - The ``test_mode`` bypass takes the port straight to the flops, and the tester changes a reset only between shifts at 100 MHz. One functional period left the slice's reset port and a partition's bypass 158 ps short in flat timing of the placed levels.

The ports ``sw_ready``, ``mac_tx_valid`` and ``mac_tx_restart`` of the
partition, and ``apb_pready`` of the slice, are gated with their domain's
synchronized reset. The path from each synchronizer's second stage to the port
is an ordinary path of that clock, held to the port's output budget, and needs
no exception. The reset port reaches the gate only through the synchronizer's
asynchronous clear and, in shift, through the ``test_mode`` bypass, and the
reset ports' bounds above cover both.

At the slice only ``core_clk`` and ``apb_clk`` reach the top's own registers.
The MAC clocks reach only the partition pins, and every crossing between them
lies inside a partition.

5 Scan chains
=============

The constraints assume that every chain, in each partition and at the top,
starts and ends on a ``core_clk`` register. The scan ports and the hops between
partitions are then timed against the core clock in both modes. Lockup latches
are clocked by the launching domain, so that a hop between domains ends on an
SI pin and never on a D pin.

6 Use in the flow
=================

The files are read again after clock tree synthesis with ``::clock_tree_built``
set to 1. Clocks are then propagated, and each port delay refers to the
register nearest the mean arrival of its clock. Timing views of the partition
are written with the drivers removed (``set_drive 0`` on every input), because
``write_timing_model`` counts the clock port's driver into every arc.
