.. ----------------------------------------------------------------------
.. integration.rst    Notes for integrating the slice on the die
.. ----------------------------------------------------------------------

=======================================
MURRE-LLR Integration Notes
=======================================

The slice ``llr_slice`` is a hard block that serves eight 200G ports, and the die carries 32 of them. Each slice
holds eight copies of the port partition ``llr_port`` (``u_port_0`` to ``u_port_7``, west to east), sixteen store
SRAMs, the shared timeout timer and the APB3 register block. Both levels are hardened and delivered with their own
views, the partition so that the die can time the slice flat. Ports and behaviour are given in the interface
specification, and the design in the design specification.

Release 1.5 (commit d60914f, record ``release_8``) was made by release run 8, whose last steps were started by hand
in the same clone, and both levels pass sign-off. Every project check of the run passes on its layouts but the
scan hop check, which finds one hop of 226.9 um in the slice against 175 um (section 7). Every table gives release
run 8's figures, from its final layouts, its sign-off, its project checks and the hand-off views written from them.
The views of section 9 are those of ``make handoff`` in a clean clone of commit ``d60914f``, from release run 8's
final databases, and their trial is record ``release_8``, section 6. ``scripts/integration_figures.py`` prints
every run figure of these tables from a build folder. Figures that rest on the SRAM's typical-only model are
estimates and are marked so.

Release 1.5 mends a defect of release 1.4. During a replay the first NAK of the frame that the replay's start cut, or
of an earlier frame, after the edge that follows the start is the peer's answer to that cut, and only one that names
the cut frame holds the replay (interface specification, section 4.4). With release 1.4 a port could wait for good when the peer answered the cut
with a NAK of an earlier frame and ``TIMEOUT_P`` was 0. The partition's views carry the kit's 320 ps transition
limit on every input, so the slice drives every partition input within it. The outlines are those of release 1.4,
but most pins have moved within their groups and the scan chains have changed (sections 2.2 and 7).

1 Levels
========

The following table gives the two levels as delivered (run ``release_8``).

===============  ==========  ===================  ===============  =============  ========================
Level            Copies      Outline (um)         Own cells        Signal layers  Supply pins
===============  ==========  ===================  ===============  =============  ========================
``llr_port``     8 a slice   76.464 x 123.120     36,929           M2 to M6       M6 straps
``llr_slice``    32 a die    611.712 x 228.960    24,942           M2 to M7       M9 straps
===============  ==========  ===================  ===============  =============  ========================

Cell counts leave out taps and fill. The slice's count leaves out the partitions and the 16 ``fakeram7_256x256``
macros, which lie in one row above the partitions.

The following table gives each level's figures from its signed-off netlist and sign-off (run ``release_8``). The
hold-buffer area and SLVT share come from the project's cell budget check, the rest from sign-off. Figures marked
estimate rest on the SRAM's typical-only model.

=========================  ============================  ============================  ==========================
Figure                     ``llr_port``                  ``llr_slice``                 Limit
=========================  ============================  ============================  ==========================
Cell area                  6,389.1 um2                   3,740.3 um2                   none
Hold-buffer area           3.17% (2,779 buffers)         1.15% (591 buffers)           under 8% and under 10%
SLVT share                 3.75% of the cells            1.50% of the cells            at most 35%
Setup at SS (func)         +2.2 ps                       +24.2 ps                      no violation
Hold at FF                 +8.0 ps                       +6.4 ps                       no violation
Clock slew at TT           33.2 ps                       54.9 ps                       at most 60 ps
Static IR drop             0.32%                         1.95% (estimate)              0.5% and 2.5%
Power at TT (workload)     10.95 mW                      205.8 mW (estimate)           reported
=========================  ============================  ============================  ==========================

2 Physical
==========

2.1 Outline and blockages
-------------------------

The slice is a rectangle with its origin at the south-west corner. North is up, as in the floorplan, and the slice
must be placed unrotated or mirrored about the y axis only, so that its MAC pins face the SerDes on the south. Its
LEF obstructs M1 to M9 over the whole outline. The die may route no signal across the slice and may place no cell
in it. Columns of the partitions repeat every 76.464 um from the west edge, and column P holds the pins of port P.

2.2 Pins
--------

Every signal pin is on M3 or M5 and lies on the north or south edge. The following table gives the pins by
interface, with x measured from the west edge of column P (76.464 P um from the slice's west edge) for per-port
pins, and from the slice's west edge for the others (hand-off LEF of run ``release_8``).

============================================  =====  ========  ==================  ==========
Pins                                          Edge   Layers    x (um)              Count
============================================  =====  ========  ==================  ==========
``sw_*_P`` stream in and ``sw_ready_P``       North  M3, M5    3.39 to 31.98       265 a port
``sw_credit_*_P``, ``sw_nak_*_P``             North  M3, M5    53.29 to 59.96      24 a port
``mac_tx_*_P``                                South  M3, M5    34.64 to 74.82      291 a port
``mac_rx_*_P``, ``rx_rst_n_P``                South  M3        4.04 to 5.12        16 a port
``tx_clk_P``                                  South  M3, M5    35.29               1 a port
``rx_clk_P``                                  South  M3, M5    40.26 to 40.28      1 a port
``tx_rst_n_P``                                South  M5        31.26 to 31.31      1 a port
``core_clk``                                  North  M3        306.15              1
``apb_clk``                                   North  M3        318.03              1
``apb_p*``, ``core_rst_n``, ``apb_rst_n``     North  M3        290.89 to 320.84    83
``test_mode``, ``scan_en``                    North  M3        315.44 to 315.51    2
``scan_in``, ``scan_out``                     North  M3        70.86 to 71.94      16
============================================  =====  ========  ==================  ==========

The exact positions are those of the hand-off LEF, and x is the centre of each pin. Against release 1.4, the
stream inputs' span starts 2.86 um further west and ``tx_rst_n_P`` lies 0.86 um further east, and most pins inside
the spans have moved, by their pin placement, within the same edges and layers. The die must take every position
from release 1.5's LEF. The layer of a pin alternates between M3 and M5 along a dense row, so the die must reach
both.

3 Clocks
========

Every clock is asynchronous to every other, and the slice needs no phase relation between them. Each clock's tree
starts at its slice pin, and the slice's Liberty views carry the insertion delay inside their arcs, so the die treats
each clock pin as one sink. The die's own tree must balance the 32 slices' pins against each other and against its
own registers. The following table gives each clock's entry and insertion (run ``release_8``).

==============  ===========  ========================  ================  ===================  =====================
Clock           Period (ns)  Entry                     Insertion limit   Insertion, SS        Mean arrival at slice
                                                                                              registers, SS/TT/FF
==============  ===========  ========================  ================  ===================  =====================
``core_clk``    1.000        North, centre             595 ps to a       478.1 ps to the      445.5 / 341.3 /
                                                       partition flop    latest partition     280.7 ps
                                                                         flop
``tx_clk_P``    1.280        South, under column P     350 ps            151.4 ps             no top register
``rx_clk_P``    1.280        South, under column P     350 ps            143.1 ps             no top register
``apb_clk``     10.000       North, beside the APB     none              470.1 ps to the      361.7 / 268.6 /
                             pins                                        latest register      216.4 ps
==============  ===========  ========================  ================  ===================  =====================

The mean arrivals are those of the slice's sign-off over its own registers (4,844 on ``core_clk`` and 882 on
``apb_clk``), at which the port budgets of section 6 count. The insertion of ``core_clk`` and of the MAC clocks
comes from the project's flat clock check at SS, which times the final netlists and parasitics of both levels
together and passes. The insertion of ``apb_clk`` is its latest register in the slice's sign-off at SS,
the scan lockup latch ``scan_lockup_3_7``. Core skew across the hierarchy is 77.1 ps in the flat check, from the
store SRAM clock pins (410.6 ps) to a capture register of ``g_store[7]`` (487.7 ps), against a limit of 100 ps, which
leaves 22.9 ps of the limit at SS. At FF the core insertion is 313.2 ps and the core skew across the hierarchy
59.0 ps. Skew inside a partition is 31.1 ps on ``core_clk``, 15.3 ps on ``tx_clk`` and 16.2 ps on ``rx_clk`` at SS. The MAC clocks reach only the partitions, whose own mean arrivals in the partition's sign-off are
123.2 / 91.4 / 74.0 ps (tx) and 127.7 / 91.3 / 72.0 ps (rx) at SS, TT and FF from the partition pin.

4 Resets
========

Each clock domain has its own active-low reset, which may be asserted at any time, asynchronously, and is released
through a reset synchronizer at the top and in every partition. Every clock must run while a reset is asserted.
Resets may overlap and be released in any order. The following table gives the minimum lengths of the interface
specification, section 2, and the reset pins' checks in the hand-off Liberty at SS, the largest over the eight
ports (run ``release_8``).

==================  ==============  ====================  ==================  ==================
Reset               Minimum length  Clock of its checks   Recovery, SS (ps)   Removal, SS (ps)
==================  ==============  ====================  ==================  ==================
``core_rst_n``      100 ns          ``core_clk``          -6.3                491.4
``tx_rst_n_P``      50 ns           ``tx_clk_P``          -95.2               132.2
``rx_rst_n_P``      50 ns           ``rx_clk_P``          -77.6               112.9
``apb_rst_n``       200 ns          ``apb_clk``           -300.4              355.1
==================  ==============  ====================  ==================  ==================

The recovery and removal checks matter only where the die releases a reset on the slice's clock. A reset released
asynchronously needs no timing, because every reset pin reaches only the asynchronous clear of a synchronizer's
first stages. After a core reset, each port waits for the restart handshake of the interface specification,
section 4.6, before it admits a frame. In test mode (``test_mode`` at 1) the synchronizers pass each reset pin
straight to the flip-flops.

5 Supplies
==========

The slice has one supply, VDD, and one ground, VSS, at 0.7 V nominal (0.63 V at SS). Its supply pins are the M9
straps, 1.6 um wide in VDD and VSS pairs every 21.6 um, and the die must feed them from bumps directly above. The
sign-off of the slice assumed the bump plan below, fed at three points along each bump's strap, 6 um apart.

===============================  ==========================================================
Item                             Plan
===============================  ==========================================================
Bump rows                        4, every 48.0 um, at y = 47.88 to 191.88 um
Bumps a row                      28, one over each M9 strap pair
Rail of a bump                   VDD and VSS alternating along a row and from row to row
===============================  ==========================================================

The specification allows 3% of static drop on each rail, and it is shared between the levels. The die's grid and
bumps are outside that share, so the bumps must hold the nominal supply. The following table gives the shares and
the measured drops, each with its run.

=============  ==========  ===================  ===========================================  ======================
Level          Share       Measured, VDD        Power at TT                                  Run
=============  ==========  ===================  ===========================================  ======================
``llr_port``   0.5%        0.32%                11.0 mW a copy                               ``release_8``
``llr_slice``  2.5%        1.95%                205.8 mW (estimate), 197.4 mW of it in the   ``release_8``
                                                store macros' typical-only model
Both           3.0%        2.27%                                                             ``release_8``
=============  ==========  ===================  ===========================================  ======================

On VSS the drops of run ``release_8`` are 0.37%, 1.62% and 1.98%. The bump rows are centred on the height of run
``llr_slice_route_4`` (239.760 um), and the sign-off of run ``release_8`` uses them unchanged.

6 Port budgets
==============

Every budget counts from the mean arrival of its clock at the slice's registers, so the die has the rest of the
period from the arrival at its own registers. Minimum delays are 0 ps. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output is loaded with 10 fF. The hand-off SDC states each budget as a number at each
corner, the budget plus the reference register's clock arrival. The following table gives the budgets in ps.

==============================  ==========  =========  ==========  ===============================
Interface                       Clock       Input      Output      In shift
==============================  ==========  =========  ==========  ===============================
``sw_*_P``                      core        450        500         as in func, on ``scan_clk``
``mac_tx_*_P``                  tx          576        640         as in func, on ``scan_clk_tx_P``
``mac_rx_*_P``                  rx          512                    as in func, on ``scan_clk_rx_P``
``apb_p*``                      apb         4500       4500        as in func, on ``scan_clk_apb``
``scan_in``, ``scan_out``       core        400        400         4000
==============================  ==========  =========  ==========  ===============================

The MAC clocks reach no register of the top, so their budgets count from the clock's edge at the slice pin. Each
reset input is bounded by one period of its clock from the pin and has no input delay.

7 Shift mode
============

In shift, the tester drives one 100 MHz clock onto every clock pin, with ``test_mode`` and ``scan_en`` at 1. Both
are 0 in functional mode. Scan flip-flops are ``SDFH`` cells with only QN, so each inverts the shifted bit, and a
``DLLx1_ASAP7_75t_R`` lockup latch sits at each change of clock domain. Chain i enters at ``scan_in[i]`` and runs
through chain i of ``u_port_0`` to ``u_port_7`` and then through the top's own flip-flops to ``scan_out[i]``. The
reset synchronizers are not scanned. The following table gives the chains, from the stitch order of both levels
(run ``release_8``).

=======  ===========  ========  =====================
Chain    Flip-flops   Lockups   ``scan_out`` carries
=======  ===========  ========  =====================
0        10,998       24        ``scan_in``, true
1        10,993       32        ``scan_in``, inverted
2        10,997       24        ``scan_in``, inverted
3        10,991       24        ``scan_in``, inverted
4        11,000       24        ``scan_in``, true
5        10,992       24        ``scan_in``, true
6        10,995       24        ``scan_in``, inverted
7        10,860       24        ``scan_in``, true
=======  ===========  ========  =====================

Each partition holds 1,286 flip-flops of chains 0 to 6 and 1,269 of chain 7, with two lockups in each chain and
three in chain 1. The top adds 703 to 712 flip-flops and eight lockups to each chain, since its part alternates
between ``core_clk`` and ``apb_clk``. Each chain starts and ends on a ``core_clk`` register. The shift path lasts
11,000 cycles, 110.0 us at 100 MHz. The top's counts are those of the floorplan check on the slice's final
database, and the scan shift simulation of both levels passes through every chain. Against release 1.4 the
lengths of chains 0, 1, 3, 6 and 7 have changed, and the polarity at ``scan_out`` of chains 0, 1, 6 and 7, so test
patterns of release 1.4 do not apply. Chain 3 hops 226.9 um in the slice, from ``u_config_sync.config_hold[0]`` to
``u_status_sync.status[99]``, beyond the 175 um of the scan hop target, and shift timing passes at sign-off.

8 Link and core obligations
===========================

The retry protocol needs a peer that behaves as the interface specification, section 4.7, assumes. The MAC must
carry ``mac_tx_seq_P``, ``mac_tx_first_seq_P``, the error marker (section 4.3) and the restart request to the peer,
and return the peer's ACK, NAK and restart confirmation on ``mac_rx_*_P`` (section 4.4 and 4.6). The peer must
ignore a frame whose sequence precedes its expected sequence, move its expected sequence forward to
``mac_tx_first_seq_P``, and send NAK(e) for a gap, an error marker or a damaged frame.

The switch core starts with 512 words of credit per port after a core reset, spends one for each word and never
sends without credit (section 4.1). It must accept ``sw_credit_*_P`` and ``sw_nak_*_P`` in every cycle, since they
have no ready. A ``sw_nak_valid_P`` tells the core that the frame with that sequence was given up by the timeout walk
(section 4.5). The core may receive it for a frame that it is still sending, and must still finish that frame. A
given-up frame may still have been delivered when its ACK was late or lost, or when all its words were in the
transmit FIFO at the walk's start edge. A frame must not exceed 288 words. A longer one is given up at its word 289
(interface specification, section 4.9).

9 Views
=======

9.1 Files
---------

``make handoff`` writes the views of both levels into ``build/handoff/llr_port`` and ``build/handoff/llr_slice``
from each level's final database. The partition's views are the same files that the slice's flow and sign-off read,
so that the project times the partition on one model. The following table lists the files of a level, where CORNER
is ``slow``, ``typical`` or ``fast`` (SS, TT and FF) and MODE is ``func`` or ``shift``.

==========================  ==============================================================================
File                        Contents
==========================  ==============================================================================
``LEVEL.gds``               Layout, with the partitions' and macros' cells at the slice
``LEVEL.lef``               Abstract: outline, signal pins, supply pins and obstructions of every
                            occupied layer
``LEVEL.v``                 Netlist without physical-only cells
``LEVEL_CORNER.lib``        Timing view, with the clock insertion inside its arcs
``LEVEL_CORNER.spef``       Parasitics of the routed layout
``LEVEL_MODE_CORNER.sdc``   Constraints of the mode, with the port budgets as numbers for the corner
==========================  ==============================================================================

Each clock-to-output arc is written twice in the same timing view: with the late arrival under ``when`` set to
the clock pin high, and with the early arrival under ``when`` set to the clock pin low. A timing run with no case
analysis on the clock keeps both arcs, and max analysis takes the late arc and min analysis the early one, so one
``read_liberty`` per corner serves setup and hold. A reader that drops conditional arcs, or that sets the clock
pin by case analysis, loses one of them. Every check arc and combinational arc is written once.

For a flat timing run, the slice's netlist is linked with the partition's netlist and each level's SPEF is read at
its corner, the partition's once for each instance with ``-path``. The store macros are timed by the kit's
``fakeram7_256x256`` Liberty, which has a typical view only.

9.2 How the views are made
--------------------------

Each corner is written in a session of its own, since with several corners loaded every view takes the slow corner's
clock-to-output. Parasitics are extracted with the flow's rule set, which the kit provides for one corner only, so
the three SPEF files of a level hold the same values, as do sign-off's. The Liberty views are written from the flow's
SDC without ``set_driving_cell``, because the timing model would count the driver into every arc. The hold exceptions
of the reset pins are removed for the views, and each reset pin's checks are renamed recovery and removal, as section
4 gives them.

Every check arc, the reset pins' included, is taken again from the level's own slacks with its derates in force,
since the derates of the level above do not act on check arcs. Each is measured with ramps of 5 to 320 ps at the data
ports and at the clock ports and written as a table over the constrained and related pins' transitions, so that the
die looks it up at the slews that its own drivers give. Each input pin carries its net's early and late load as a
capacitance range, because the kit's pins load less for early delays.

The clock-to-output arcs are measured the same way, with a ramp of each slew at the clock ports, and written as
tables over the clock pin's transition and the output load. A level's first clock buffers are slower behind a slow
edge, so a table taken at one driver's edge holds that driver's slew in every arc. The timing model's table gives at
the pin capacitance the arrival with the SDC's output load, so the level above would count that load twice (28 ps on
a 10 fF slice output at SS). Each row is therefore shifted to give the measured arrival at the pin capacitance plus
the SDC's load, late in the arc for max analysis and early in the arc for min analysis. The arrivals are measured
with the SDC's derates and divided by them again, since the level above derates the view's delays. The slice's
views are written on the partition's views.

The committed SDCs take their budgets from the sign-off installation's mean arrival helper, which names a reference
register. The hand-off SDC carries that register's arrival at the corner instead, late for maximum and early for
minimum delays, as OpenSTA applies a reference pin. The references are taken with ``scan_en`` free, because
OpenSTA clocks no register behind a clock gate whose test enable is held at 1, and they are then those of sign-off
in both modes. Each SDC is then read with the netlist and SPEF in plain OpenSTA, which must report no warning and no
unconstrained endpoint in func.

9.3 Trial
---------

The views of release 1.5, written by ``make handoff`` from release run 8's final databases, were read as the die
would read them (record ``release_8``, ``make handoff-trial``; the method is record ``handoff_5``). A fresh OpenSTA
session with no project file read the kit's buffers for the port drivers, the slice's view of the corner, a wrapper
netlist with one ``llr_slice`` cell, and the hand-off func SDC, and the slice's ports were timed at SS, TT and FF,
one corner a session. The following table compares the worst port of each interface with the slice's sign-off.

======================  ==========================  ==========================
Interface               Setup at SS (ps):           Hold at FF (ps):
                        sign-off, trial             sign-off, trial
======================  ==========================  ==========================
``sw_*_P`` inputs       51.1, 51.2                  11.4, 11.1
``sw_*_P`` outputs      134.3, 134.0                99.6, 99.8
``mac_tx_ready_P``      180.3, 180.4                53.6, 53.4
``mac_tx_*_P`` outputs  24.2, 23.9                  149.0, 149.1
``mac_rx_*_P``          382.3, 382.4                59.8, 59.6
``apb_p*`` inputs       3,852.7, 3,852.4            21.8, 21.4
``apb_p*`` outputs      4,946.7, 4,946.5            40.3, 40.6
``scan_in``             256.4, 256.6                20.8, 20.5
``scan_out``            325.2, 324.9                52.0, 52.2
======================  ==========================  ==========================

No port fails at any corner. The 26 APB data ports that the trial leaves unconstrained are the write-data bits that
no register stores and the read-data bits that read as 0 (interface specification, APB section). Sign-off now times
the slice on the same partition views as the slice's views are written on, and a session on the slice's layout with
those views reads every port's slack within 0.05 ps of sign-off, but for two APB address ports in each setup check,
which are not their interface's worst. Against that session the trial reads every port within -0.6 and +0.4 ps at
SS, TT and FF.

Against flat timing of both levels' netlists on release 1.4's layouts (record ``boundary_2``), with the port
budgets' references and the flat session's under-load taken out, the slice's ports read as follows in sign-off,
whose timing the views carry. The MAC ports read within 1.8 ps on setup and hold. The ``sw_*_P`` inputs read up to
4.0 ps optimistic on hold and 1.9 ps on setup, and the ``sw_*_P`` outputs up to 1.6 ps optimistic on hold, but the
``sw_ready_P`` outputs up to 18.6 ps optimistic on setup at SS and 13.3 ps at FF, from release 1.4's slow
``test_mode`` net, which release 1.5 buffers. The comparison has not been made on release 1.5's layouts, so the die
should keep 5 ps of hold margin at the ``sw_*_P`` inputs, 2 ps at the outputs, and 20 ps of setup margin at
``sw_ready_P``, or time the slice flat. The project's flat timing check passes on release 1.5's layouts, with
+142.7 ps of setup at the ``sw_*_P`` outputs at SS and hold at FF of +6.4 ps over the whole slice.

10 Known weaknesses
===================

Both levels pass sign-off. The following items bear on integration. Each comes from release run 8 (release 1.5,
record ``release_8``) unless another run is named.

- Chain 3 hops 226.9 um in the slice against the scan hop target of 175 um (section 7). Shift timing passes at
  sign-off, and the project's scan hop check fails.
- The partition's setup at SS is +2.2 ps after its ECO, on clock-gate copies of the transmit FIFO behind the core
  reset synchronizer.
- Core skew across the hierarchy is 77.1 ps at SS and 59.0 ps at FF against 100 ps (section 3).
- The slice's core stream inputs carry no hold buffer of the slice's own repairs, only those of the ECO's fix on
  the extraction. Their hold rests on the partition's own repair. Flat timing reads hold at FF +6.4 ps over the
  whole slice.
- The views read the ``sw_ready_P`` outputs' setup up to 18.6 ps optimistic and the ``sw_*_P`` inputs' hold up to
  4.0 ps optimistic against flat timing on release 1.4's layouts (section 9.3, record ``boundary_2``). The first
  comes from release 1.4's slow ``test_mode`` edge, which flat timing carries into the reset path to ``sw_ready``.
  The second was not traced. Neither has been measured on release 1.5's layouts.
  Neither level's SPEF holds the coupling between the slice's wires and the partition's inner wires, so no flat
  session sees it.
- The store macros have a typical view only, so every figure through them is an estimate, and sign-off derates
  them by 10%.
- OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so plain OpenSTA leaves the
  registers behind the clock gates untimed in shift (7,862 endpoints in the partition and 6,227 in the slice, in the
  shift checks at SS of ``make handoff`` on release 1.4's views, as on release 1.3's). Sign-off times them.
