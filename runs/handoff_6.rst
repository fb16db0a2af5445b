.. ----------------------------------------------------------------------
.. handoff_6.rst    Port slew in the views' check arcs
.. ----------------------------------------------------------------------

=====================================
Hand-off views, trial 6
=====================================

1 Run
=====

Both levels' hand-off views were written again from release run 4's final databases (``HANDOFF_PORT_FROM`` and
``HANDOFF_SLICE_FROM``) by ``make handoff`` at commit ``d1b0119``, at one flow thread under ``make -j 2``, from
18:43 to 19:00 UTC. ``make handoff-trial`` then read the slice's views with release run 4's sign-off timing, by the
method of record ``handoff_5``, from 19:01 to 19:04 UTC at commit ``2359e04``. All twelve plain OpenSTA checks
passed, and the views reader found every views session of one corner alone.

The figures before the fix are those of the views written from the same databases with the scripts of commit
``c24a5fc`` and their trial (record ``release_4``, section 7). The trial less the session on the slice's database
with the partition's hand-off views ("stacked") is the error of the slice's views alone, as in record
``handoff_5``. A positive figure is optimistic.

2 Cause
=======

The views are written from the flow's SDC without its driving cells, so every input, the clock ports included,
switches in 0 ps while its setup and hold arcs are measured. The die drives the slice's pins with its own cells,
and adds their delay at the pin, but a scalar arc cannot carry the slew that they give. The first cell behind each
port is slower with a real edge, on the clock path and on the data path alike. The following lines are the worst
hold path of ``apb_paddr[5]`` at SS (rising data), first in the views session with ideal ports and then in the
stacked session with the hand-off SDC's ``BUFx4_ASAP7_75t_R`` drivers:

.. code-block:: text

   4.30    0.00    0.00    0.00 ^ apb_clk (in)
           0.80    0.26    0.26 ^ delaybuf_0_/A (BUFx8_ASAP7_75t_L)
   1.15   10.93   21.09   21.36 ^ delaybuf_0_/Y (BUFx8_ASAP7_75t_L)
   0.82    0.00    0.00  311.59 ^ apb_paddr[5] (in)
  25.50   91.27   34.61  346.28 ^ input32/Y (BUFx4_ASAP7_75t_L)

   4.30   26.25    9.39    9.39 ^ apb_clk (in)
          26.27    0.00    9.39 ^ delaybuf_0_/A (BUFx8_ASAP7_75t_L)
   1.15   11.29   28.83   38.23 ^ delaybuf_0_/Y (BUFx8_ASAP7_75t_L)
   0.82   13.98    1.70  349.01 ^ apb_paddr[5] (in)
  25.50   91.17   38.22  387.23 ^ input32/Y (BUFx4_ASAP7_75t_L)

The first clock buffer takes 7.7 ps longer at the 26 ps slew, and the first data buffer 3.6 ps longer at 14 ps. The
hold arc therefore lacks about 4.1 ps. The trial adds the driver's own 9.29 ps at the clock pin and 1.88 ps at the
data pin, and reads the port at 139.35 ps, 4.35 ps above the stacked session's 135.00 ps:

.. code-block:: text

   4.30   25.91    9.29    9.29 ^ apb_clk (in)
          25.91    0.00    9.29 ^ u_llr_slice/apb_clk (llr_slice)
                   8.00   17.29   clock uncertainty
                 192.54  209.83   library hold time
                         139.35   slack (MET)

The clock's slew outweighs the data's, so hold read optimistic at every input. On setup the clock's slew helps and
the data's costs, and the inputs read from 1.7 ps pessimistic to 2.8 ps optimistic. The reset pins' recovery and
removal arcs are measured in the same way and have the same fault.

A second, smaller cause is the input pins' load. The kit's input pins load less for early than for late delays, and
the model writes one capacitance, the late one. The die then took its driver's early delay at the late load. At SS
the ``core_clk`` pin carries 3.50 fF late and 2.79 fF early, and the capture clock of the setup path of
``sw_data_0[208]`` arrived 1.12 ps late in the trial:

.. code-block:: text

   3.50   23.18    6.84 1006.84 ^ core_clk (in)      trial
   2.79   20.50    5.72 1005.72 ^ core_clk (in)      stacked

The outputs' hold took the same early clock, which is the 0.3 to 1.4 ps that record ``handoff_5``, section 5, left
on them.

The following table gives the worst slack of the traced ports, trial and stacked, before and after the fix (ps).
The stacked session changes too, since the partition's views are written by the same script (section 5).

==================  ======  ======  ================================  ================================
Port                Check   Corner  Before: trial, stacked            After: trial, stacked
==================  ======  ======  ================================  ================================
``apb_paddr[5]``    hold    SS      139.35, 135.00 (+4.35)            134.77, 135.00 (-0.23)
``apb_paddr[5]``    setup   SS      3,953.76, 3,955.41 (-1.65)        3,955.52, 3,955.41 (+0.11)
``apb_paddr[5]``    hold    FF      74.16, 72.73 (+1.43)              72.52, 72.73 (-0.21)
``apb_paddr[5]``    setup   FF      4,449.60, 4,449.96 (-0.36)        4,450.08, 4,449.96 (+0.12)
``sw_data_0[208]``  hold    SS      138.32, 135.00 (+3.32)            167.14, 167.43 (-0.29)
``sw_data_0[208]``  setup   SS      196.04, 195.96 (+0.08)            155.30, 155.15 (+0.15)
``sw_data_0[208]``  hold    FF      47.15, 46.09 (+1.06)              65.24, 65.44 (-0.20)
``sw_data_0[208]``  setup   FF      353.06, 353.06 (0.00)             332.93, 332.82 (+0.11)
==================  ======  ======  ================================  ================================

3 Fix
=====

Two ways were weighed. The first measures the arcs with the SDC's driving cells in force and takes the driver's
delay back out, as the outputs' tables do. In OpenSTA the driving cell's delay lies on the port's wire edges, not
in the port pin's arrival, so the arc measured from the port pins holds the clock driver's delay less the data
driver's (``apb_paddr[5]``: 204.30 ps for 196.72 ps). An arc taken out again in this way is right only for a die
that drives the pin with that same cell at that same load. The second writes each arc as a table over the pins'
transitions, which the die looks up at the slews of its own nets, whatever cell drives them. The second was
chosen.

``scripts/handoff_views.tcl`` (commit ``d1b0119``) now measures each input's check arcs with a ramp of 5, 10, 20,
40, 80, 160 and 320 ps at the data ports and at the clock ports, 49 timing updates with the SDC's derates in force,
and writes each replaced arc as a 7 x 7 table over ``constrained_pin_transition`` and ``related_pin_transition``
(template ``check_slews``, rows by data slew as in the kit's libraries). An arc is still replaced only where the
measure with ideal edges and without derates gives the model's own value. Every slice views session replaced 9,154
arcs and kept 70 (``scan_en``), and every partition session 2,256 and 10, as before. The reset pins' arcs are among
the replaced ones and are then renamed recovery and removal by ``flow/tcl/abstract_views.tcl`` as before.

Each input pin also carries ``rise_capacitance_range`` and ``fall_capacitance_range`` with its net's early and late
load in the session. The late load equals the model's capacitance on every pin of both levels at every corner
(``Input loads unlike the model's: 0``). The partition's clock-to-output tables are unchanged, line for line, at
every corner, and so are the slice's max views. In the slice's min views the tables of the outputs that the
partitions drive start 0.25 to 0.50 ps earlier at SS (``sw_*_P``, ``mac_tx_*_P``), from the partition pins' early
load (section 5). A slice views session now takes 2.4 min at one thread instead of 1 min, and ``make handoff``
took 17 min. The trial's views reader prints each session's count of unlike loads (commit ``2359e04``), and the
integration figures read a reset pin's table at its first entry, the smallest slew at both pins.

4 Trial of the new views
========================

No port fails in the trial at any corner. The following tables give the trial less the stacked session over every
port of each interface, before and after the fix (ps), first for setup and then for hold.

======================  ==========================  ==========================  ==========================
Interface               Setup SS, before, after     Setup TT, before, after     Setup FF, before, after
======================  ==========================  ==========================  ==========================
``sw_*_P`` inputs       -0.1 to +2.8, -0.5 to +0.4  -0.3 to +1.3, -0.5 to +0.3  -0.2 to +0.7, -0.5 to +0.2
``sw_*_P`` outputs      0.0, 0.0                    0.0, 0.0                    0.0, 0.0
``mac_tx_ready_P``      +0.8 to +1.1, 0.0 to +0.1   +0.5 to +0.7, 0.0 to +0.1   +0.2 to +0.3, 0.0 to +0.1
``mac_tx_*_P`` outputs  0.0, 0.0                    0.0, 0.0                    0.0, 0.0
``mac_rx_*_P``          +0.5 to +1.1, 0.0 to +0.2   +0.3 to +0.7, 0.0 to +0.1   +0.2 to +0.6, 0.0 to +0.1
``apb_p*`` inputs       -1.7 to +0.7, -0.2 to +0.2  -1.0 to +0.9, -0.2 to +0.2  -0.7 to +0.5, -0.1 to +0.2
``apb_p*`` outputs      0.0, 0.0                    0.0, 0.0                    0.0, 0.0
``scan_in``             +0.1 to +0.4, 0.0 to +0.3   -0.1 to +0.1, +0.1          -0.1 to +0.1, +0.1
``scan_out``            0.0, 0.0                    0.0, 0.0                    0.0, 0.0
======================  ==========================  ==========================  ==========================

======================  ==========================  ==========================  ==========================
Interface               Hold SS, before, after      Hold TT, before, after      Hold FF, before, after
======================  ==========================  ==========================  ==========================
``sw_*_P`` inputs       +0.8 to +3.3, -0.6 to +0.4  +0.5 to +2.0, -0.4 to +0.3  +0.3 to +1.2, -0.3 to +0.4
``sw_*_P`` outputs      +1.4, -0.1                  +0.8, -0.1 to 0.0           +0.6, 0.0
``mac_tx_ready_P``      +2.1 to +2.4, -0.3 to -0.2  +1.2 to +1.4, -0.2          +0.6 to +0.7, -0.2 to -0.1
``mac_tx_*_P`` outputs  +1.1, -0.1                  +0.6 to +0.7, -0.1 to 0.0   +0.5, -0.1 to 0.0
``mac_rx_*_P``          +1.8 to +2.6, -0.3 to -0.2  +1.0 to +1.5, -0.3 to -0.1  +0.6 to +0.7, -0.2 to -0.1
``apb_p*`` inputs       +2.7 to +4.3, -0.3 to 0.0   +1.5 to +2.4, -0.2 to 0.0   +1.0 to +1.5, -0.3 to 0.0
``apb_p*`` outputs      +0.7 to +0.8, -0.1          +0.4, -0.1 to 0.0           +0.3, -0.1 to 0.0
``scan_in``             +3.0 to +3.1, -0.3 to -0.2  +1.7 to +1.8, -0.2          +1.0 to +1.1, -0.2
``scan_out``            +1.4, -0.1                  +0.8, 0.0                   +0.6, 0.0
======================  ==========================  ==========================  ==========================

Every port now reads within 0.6 ps of the stacked session, and no interface is optimistic by more than 0.4 ps. The
next table gives the reset checks, compared as in record ``handoff_5``, section 6: the trial less the stacked session,
worst over the ports of each kind (ps).

==============  ==================  ==================  ==================  ==================
Reset           Recovery SS,        Removal SS,         Recovery FF,        Removal FF,
                before, after       before, after       before, after       before, after
==============  ==================  ==================  ==================  ==================
``core_rst_n``  +0.9, 0.0           +3.0, -0.2          +0.4, 0.0           +1.4, -0.2
``tx_rst_n_P``  +0.4, +0.1          +2.5, -0.3          +0.2, +0.1          +1.0, -0.2
``rx_rst_n_P``  +0.8, 0.0           +2.5, -0.3          +0.3, 0.0           +0.9, -0.2
``apb_rst_n``   -1.6, +0.2          +4.3, -0.3          -0.6, +0.2          +1.6, -0.2
==============  ==================  ==================  ==================  ==================

What remains is the slew at the first cell behind each port. A ramp at the port pin reaches that cell slower than
the driver's edge on the same wire, so the tables hold a little more delay in the first cell of both paths. On
``sw_data_4[52]`` (3.80 fF of port net) at SS the trial's ``BUFx4_ASAP7_75t_R`` takes 6.96 ps at the lumped pin and
the table's ramp 1.27 ps on the wire, which gives the stacked session's 8.23 ps at the first buffer exactly. The
ramp arrives there at 27.2 ps, however, where the driven edge arrives at 24.4 ps, and the buffer takes 0.74 ps
longer. In the data path this favours hold and costs setup, most where the port wire is long. In the clock path it
delays the clock ports' first buffer, which favours setup and costs hold at every input. At SS setup therefore reads
up to 0.38 ps optimistic (1,872 of 2,279 data inputs above +0.05 ps), and hold up to 0.36 ps optimistic on 46
inputs with long port wires and 0.2 to 0.3 ps pessimistic on the rest.

To try a die with another driver, the hand-off SDC at SS was copied with ``BUFx2_ASAP7_75t_R`` in place of every
``BUFx4_ASAP7_75t_R`` and both sessions were run on it. The inputs then read -0.3 to +0.6 ps on hold and -0.5 to
+0.2 ps on setup against the stacked session, so the tables hold for a weaker driver. The outputs do not: their
clock-to-output tables take the SDC's BUFx4 slew at the clock ports, and read 1.5 to 3.5 ps optimistic on setup and
1.0 to 2.8 ps pessimistic on hold with BUFx2.

5 Partition views
=================

The partition's views are written by the same script and now carry the same check tables and load ranges. The
partition's own plain-sta checks read the same slacks as before, since they time its netlist, not its views. The
slice's timing through the partition's views moves, because the slice drives the partition's data pins through long
wires (149 to 182 ps of slew at SS on the traced ports), which the ideal edges left out. To judge which reading is
right, the slice and the eight partitions were also timed flat in two scratch sessions, at SS and FF, with both
levels' final netlists and hand-off SPEF and the hand-off func SDC. The following table gives the worst slack of four
input interfaces in the stacked session, before and after, and flat (ps).

==================  ======================  ==========================  ==========================
Interface           Check                   Stacked before, after       Flat
==================  ======================  ==========================  ==========================
``sw_*_P`` inputs   setup SS                61.5, 25.6                  25.1
``scan_in``         setup SS                242.1, 205.1                204.4
``mac_rx_*_P``      setup SS                387.8, 386.0                384.8
``mac_tx_ready_P``  setup SS                189.0, 188.1                187.9
``sw_*_P`` inputs   hold FF                 -0.1, 10.1                  10.5
``scan_in``         hold FF                 13.0, 24.3                  25.5
``mac_rx_*_P``      hold FF                 55.3, 55.3                  56.4
``mac_tx_ready_P``  hold FF                 57.6, 57.4                  57.5
==================  ======================  ==========================  ==========================

Port by port, the stacked session read the ``sw_*_P`` inputs' setup 2.4 to 52.1 ps optimistic against flat timing at
SS before the fix and -0.6 to +1.5 ps after, and their hold 43.0 ps pessimistic to 0.1 ps optimistic before and
-1.7 to +0.3 ps after. At FF setup went from +1.2 to +27.0 ps to +0.1 to +1.6 ps. The ``scan_in`` inputs moved from
+22.7 to +37.7 ps on setup at SS to -0.7 to +0.8 ps. The setup margins of 61.5 and 242.1 ps through the partition's
former views were therefore not real. The plain-sta check of the slice at FF now reads hold +8.9 ps, against -0.1 ps
before. The stacked session's worst hold at FF is now 8.93 ps at ``u_status_sync.status[83]/SI``, the endpoint and
figure of release run 4's flat timing check.

The reset checks, compared as in section 4, moved the same way. Before the fix the stacked session read the
recovery of ``core_rst_n`` 67.6 ps optimistic against flat timing at SS (961.9 against 894.3 ps), and 1.2 ps after.
Every reset check now reads within 1.6 ps of flat timing at SS and FF. The slice's own recovery arc of
``core_rst_n`` at SS, read at 5 ps at both pins, grew from 10.6 to 77.2 ps. The slice drives the partitions'
``core_rst_n`` pins through one net of 147 fF, and in flat timing the first buffer behind the pin in ``u_port_7``
takes 433 ps.

Behind the partitions' outputs, hold fell by 0.3 to 0.5 ps, since the slice's clock buffer at each partition's clock
pin now sees the pin's early load (record ``handoff_5``, section 7, gives the method). The next table gives the
worst hold slack over the 4,848 endpoints (ps).

========  ==============================  ==============================  ==============================
Corner    Stacked before, after           Flat                            Worst endpoint
========  ==============================  ==============================  ==============================
SS        54.99, 54.54                    not run                         ``u_status_sync.snapshot[348]``
TT        34.34, 34.01                    not run                         ``g_store[6].u_bank_1.u_ram``
                                                                          ``/wd_in[74]``
FF        18.61, 18.33                    17.20                           ``g_store[6].u_bank_1.u_ram``
                                                                          ``/wd_in[74]``
========  ==============================  ==============================  ==============================

At FF the snapshot registers read 24.71 ps before, 24.41 ps after and 23.47 ps flat at ``snapshot[216]``. Both
readings lie above flat timing, and the new one nearer to it. The figures into the store macros rest on the SRAM's
typical-only model and are estimates.

6 Not done
==========

- The shift views were read in their plain-sta checks only, and the trial covers func.
- The integration notes still describe release 1.2's views, with scalar check arcs.
- No test was added. The project's tests do not cover the hand-off scripts.
- The flat sessions are scratch scripts, not committed. They compared the slice's ports and reset checks at SS and FF
  and three hold endpoints behind the partitions at FF, and flat hold at SS and TT behind the partitions was not
  run.
- The integration notes' reset table (section 4) gives ``core_rst_n`` a recovery check of 11.0 ps at SS, where the
  new view holds 77.2 ps at its smallest slews.
- The other driver was tried at SS only, with one cell on every input.
- A slew beyond 320 ps at a pin is extrapolated from the tables' last two points.
- The views sessions' memory was not measured.
- The slice's outputs that the partitions drive read hold 1.8 to 7.9 ps optimistic at SS against flat timing
  (``mac_tx_*_P`` and ``sw_*_P`` outputs), in the stacked session and the trial alike and before the fix as after
  (2.3 to 9.3 ps). That lies in the partition's clock-to-output tables and was not traced.
- The clock-to-output tables have no clock slew axis and hold the SDC's BUFx4 slew at the clock ports (section 4).
- The remaining 0.4 ps of optimism could be taken out by fitting each table to a measure with the SDC's own drivers.
  That was not tried, since the table would then hold that one driver's wire effect.
- The flow's partition views, on which the slice is built and signed off, keep their ideal edges. Sign-off's session
  on them reads the ``sw_*_P`` inputs' setup 17.2 to 69.7 ps optimistic against flat timing at SS. The flat timing
  check covers these paths, and ``scripts/flow_abstract.tcl`` was not changed.
