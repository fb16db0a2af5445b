.. ----------------------------------------------------------------------
.. handoff_5.rst    Trial of release 1.2's views and their rewrite
.. ----------------------------------------------------------------------

=====================================
Hand-off views, trial 5
=====================================

1 Run
=====

The slice's hand-off views of release 1.2 (commit 4192455, release run ``release_3``) were read as chip integration
reads them, by the method of record ``handoff_4``. ``make handoff-slice`` had written them in the release clone from
the final slice database, on the partition's hand-off views (record ``release_3``, section 7). The trial found the
max view's clock-to-output tables long by the SDC's output load and 192 MAC outputs failing setup at SS where
sign-off passes them (section 3). Commit ``c24a5fc`` rewrites both views' tables (section 4), and the views were
written again with it from the same two final databases and tried again (section 5).

The trial is ``make handoff-trial`` (commit ``f614539``): nine sessions, each from an empty environment at one
thread and without an init file, and two readers that check the views and compare every port with sign-off's
timing tables. The following table gives the sessions.

=============================================  ===========  =====================================
Session                                        Tool         Duration
=============================================  ===========  =====================================
Trial at SS, TT and FF                         ``sta``      3 to 5 s a corner
Final database, flow's partition views         OpenROAD     20 to 27 s a corner
Final database, partition's hand-off views     OpenROAD     28 to 30 s a corner
=============================================  ===========  =====================================

A session peaked at 0.76 GB. Each script stops with a FAIL line and exit status 1 on a missing file, a LEF without
signal pins, a port of no known interface or a line that it cannot parse. It was run once on a func SDC path that
does not exist (``FAIL: missing file .../llr_slice_func_slowest.sdc``), and the tables reader once on a port table
line with three fields and on a slack that is not a number. The make target was run once with its sign-off folder
missing, and make stopped before any session began.

The first trial (section 3) ran at 12:25 UTC from scratch copies of the same scripts, and ``make handoff-trial``
gave the same tables and per-session files byte for byte. The views of section 5 were written by ``make handoff``
at 1 thread in a scratch clone with the script of ``c24a5fc``, from release run 3's final databases
(``HANDOFF_PORT_FROM`` and ``HANDOFF_SLICE_FROM``), and tried at 13:34 UTC. Sign-off's figures are those of the
slice's sign-off of release run 3.

2 Views
=======

The slice's LEF is 611.712 x 228.960 um, with 4,895 signal pins (2,333 inputs and 2,562 outputs), 3,503 of them on
M3 and 1,392 on M5. VDD and VSS are on M1, M2, M6, M8 and M9. The obstructions cover the whole outline on M1 to M9
and on the six threshold implant layers. Each of the six Liberty views carries 4,897 pins (77 buses), the LEF's
signal pins and the two supplies, and no other.

Each corner's views were written in a session that loaded that corner alone. In every log of the slice's views
sessions, each of the 17 ``read_liberty`` lines names the session's corner and reads a kit library of that corner,
the macro's one view or the partition's view of the same corner. No other corner is named. The partition's min view
is read by the script itself and is not echoed in the log. The views bear this out, since their clock-to-output
arcs fall from corner to corner as the kit's cells do. Every slice views log reads ``Derated checks: 9154 arcs
replaced, 70 kept``, all 70 on ``scan_en``, and every partition views log 2,256 replaced and 10 kept.

The netlist fault of record ``handoff_4``, section 2, is gone. ``llr_slice.v`` equals the flow's ``6_final.v`` byte
for byte. In it, ``scan_out[1]`` to ``scan_out[7]`` are each connected to the output of one buffer and to no cell
input, and ``scan_out[0]`` is assigned from ``_04746_``, which only ``scan_out_buffer_0`` drives. The six plain-sta
checks of ``make handoff`` report no combinational loop, and each ends in PASS.

3 Trial of release 1.2's views
==============================

3.1 Sessions
------------

The trial read, at each corner, the kit's ``INVBUF_RVT`` Liberty of the corner for the port drivers, the slice's
max view with ``read_liberty -max`` and its min view with ``-min``, a wrapper netlist written from the LEF with one
``llr_slice`` cell and every signal pin a port, and the hand-off func SDC of the corner. It then took the worst
setup and hold slack at each of the 4,877 ports that are not clock ports. Reading the SDC gave the three warnings
of record ``handoff_1`` (the ``current_design`` line and two derates of the ``fakeram7_256x256`` library, which lies
inside the view). 26 ports have no slack: the 10 ``apb_prdata`` bits that the register block ties to 0 and the 16
``apb_pwdata`` bits that no register stores.

Two OpenROAD sessions read ``6_final.odb`` with the kit's libraries of the corner, the macro view, the hand-off SPEF
and the hand-off func SDC. The first took the partition's views of the flow, which sign-off reads. Its worst slack
over the design equals sign-off's at every corner (SS +12.5 / +27.7 ps, TT +135.4 / +17.0 ps, FF +200.9 / +8.9 ps,
setup / hold), and every port but two is within 0.05 ps of sign-off's figure for it. The two (``apb_paddr[4]`` on
setup and ``apb_pwdata[2]`` on hold at FF) differ because sign-off's table lists only each endpoint's worst path.
The second session took the partition's hand-off views, max and min, on which the slice's views are written
("stacked"). The trial less the stacked session is the error of the slice's views alone.

3.2 Results
-----------

The following table gives the worst slack of each interface (ps): sign-off, the stacked session and the trial.

======================  =======================  ============================  ============================
Interface               Worst ports              Setup at SS: sign-off,        Hold at FF: sign-off,
                                                 stacked, trial                stacked, trial
======================  =======================  ============================  ============================
``sw_*_P`` inputs       ``sw_valid_2``,          83.1, 62.0, 62.1              9.1, 0.5, 1.5
                        ``sw_data_4[35]``
``sw_*_P`` outputs      ``sw_ready_2``,          49.7, 49.7, 26.4              102.2, 73.5, 71.9
                        ``sw_credit_valid_6``
``mac_tx_ready_P``      ``mac_tx_ready_2``,      219.9, 189.0, 190.0           68.9, 57.6, 58.3
                        ``mac_tx_ready_0``
``mac_tx_*_P`` outputs  ``mac_tx_data_7[204]``,  12.5, 12.5, -9.5              175.2, 141.9, 140.5
                        ``mac_tx_valid_1``
``mac_rx_*_P``          ``mac_rx_valid_2``,      411.4, 387.8, 388.8           65.6, 55.3, 56.0
                        ``mac_rx_nak_4``
``apb_p*`` inputs       ``apb_paddr[2]``,        3,769.3, 3,769.3, 3,769.2     30.1, 30.1, 31.1
                        ``apb_pwdata[14]``
``apb_p*`` outputs      ``apb_pready``,          5,014.6, 5,014.6, 4,994.2     30.8, 30.8, 28.6
                        ``apb_pslverr``
``scan_in``             ``scan_in[0]``,          257.9, 242.5, 242.7           20.2, 12.7, 13.8
                        ``scan_in[2]``
``scan_out``            ``scan_out[2]``,         346.5, 346.5, 348.7           58.5, 58.5, 56.9
                        ``scan_out[6]``
======================  =======================  ============================  ============================

At SS the trial fails setup on 192 ports where sign-off and both sessions on the database pass: 21 bits of
``mac_tx_data_P`` and 3 of ``mac_tx_bytes_P`` of every port, worst ``mac_tx_data_7[204]`` at -9.5 ps against
+12.5 ps at sign-off. TT and FF pass. Over every port the outputs read 17 to 23 ps long on setup at SS and 10 to
11 ps at FF against the stacked session, and 3.7 to 5.8 ps early on hold at SS. With the SDC's 10 fF load set to 0
on ``mac_tx_data_7[204]`` alone, the trial gives +18.5 ps:

.. code-block:: text

   10.64   65.62  603.75  609.53 ^ u_llr_slice/mac_tx_data_7[204] (llr_slice)
                          -9.53   slack (VIOLATED)
    0.64    9.76  575.76  581.55 ^ u_llr_slice/mac_tx_data_7[204] (llr_slice)
                          18.45   slack (MET)

The 28.0 ps between the two is the load counted a second time, the fault that record ``handoff_3``, section 3,
found in the max view and left. Without it the view reads 5.9 ps early, the slew at the clock ports, which the
views left out.

4 Cause and fix
===============

``write_timing_model`` gives each clock-to-output table over the output load, and its value at the pin capacitance
is the arrival that the session measures with the SDC's ``set_load``. The level above adds its own load to that, so
the load is counted twice. The min view's tables were already shifted to the early arrival at the pin capacitance
plus the SDC's load (record ``handoff_3``). The max view kept the model's tables, since shifted alike they read
7 to 9 ps short of sign-off at SS: the views are taken without the SDC's driving cells, so their clock ports switch
ideally, and the tables have no clock slew axis through which the level above could add the slew.

Commit ``c24a5fc`` shifts both views' tables to the arrival at the pin capacitance plus the SDC's load, measured
with the SDC's driving cells and derates and divided by the derate, as the min view's already was. The driver's own
delay is taken out again, since the level above adds the delay of its own driver at the pin. It is measured as the
change of arrival at the clock port's loads when the driving cell is set:

.. code-block:: text

   Clock driver core_clk: 7.6 ps late, 5.5 ps early         (llr_slice, slow)
   Clock driver apb_clk: 9.3 ps late, 7.7 ps early
   Clock driver tx_clk_0: 5.8 ps late, 4.1 ps early
   Clock-to-output tables: 5104 shifted in both views, 0 left as the model's
   Clock-to-output tables unlike the late arrival: 0

A first version without that step read the outputs 5.7 to 9.3 ps long on setup and 5.2 to 8.4 ps optimistic on
hold at SS against the stacked session, the trial's BUFx4 delay at the clock pin of the view (9.29 ps late and
8.41 ps early on ``apb_clk`` at SS) counted a second time.

5 Trial of the rewritten views
==============================

The following table gives the worst slack of each interface on the views of ``c24a5fc`` (ps), in the form of
section 3.2. The stacked session reads the partition's rewritten views too.

======================  =======================  ============================  ============================
Interface               Worst ports              Setup at SS: sign-off,        Hold at FF: sign-off,
                                                 stacked, trial                stacked, trial
======================  =======================  ============================  ============================
``sw_*_P`` inputs       ``sw_valid_2``,          83.1, 62.0, 62.1              9.1, 0.5, 1.5
                        ``sw_data_4[35]``
``sw_*_P`` outputs      ``sw_ready_2``,          49.7, 95.9, 95.9              102.2, 75.8, 76.4
                        ``sw_credit_valid_6``
``mac_tx_ready_P``      ``mac_tx_ready_2``,      219.9, 189.0, 190.0           68.9, 57.6, 58.3
                        ``mac_tx_ready_0``
``mac_tx_*_P`` outputs  ``mac_tx_data_7[204]``,  12.5, 20.4, 20.5              175.2, 143.9, 144.3
                        ``mac_tx_valid_1``
``mac_rx_*_P``          ``mac_rx_valid_2``,      411.4, 387.8, 388.8           65.6, 55.3, 56.0
                        ``mac_rx_nak_4``
``apb_p*`` inputs       ``apb_paddr[2]``,        3,769.3, 3,769.3, 3,769.2     30.1, 30.1, 31.1
                        ``apb_pwdata[14]``
``apb_p*`` outputs      ``apb_pready``,          5,014.6, 5,014.6, 5,014.6     30.8, 30.8, 31.1
                        ``apb_pslverr``
``scan_in``             ``scan_in[0]``,          257.9, 242.5, 242.7           20.2, 12.7, 13.8
                        ``scan_in[2]``
``scan_out``            ``scan_out[2]``,         346.5, 346.5, 346.5           58.5, 58.5, 59.1
                        ``scan_out[6]``
======================  =======================  ============================  ============================

No port fails at any corner. The next table gives the trial less the stacked session over every port of each
interface, before and after the rewrite (ps). A positive figure is optimistic.

======================  ===================  ===================  ===================  ===================
Interface               Setup SS, before,    Hold SS, before,     Setup FF, before,    Hold FF, before,
                        after                after                after                after
======================  ===================  ===================  ===================  ===================
``sw_*_P`` inputs       -0.1 to +2.8,        +0.8 to +3.3,        -0.2 to +0.7,        +0.3 to +1.2,
                        same                 same                 same                 same
``sw_*_P`` outputs      -23.3 to -21.5,      -4.1, +1.4           -11.0 to -9.9,       -1.6 to -1.5, +0.6
                        0.0                                       0.0
``mac_tx_ready_P``      +0.8 to +1.1, same   +2.1 to +2.4, same   +0.2 to +0.3, same   +0.6 to +0.7, same
``mac_tx_*_P`` outputs  -22.5 to -16.8, 0.0  -3.8 to -3.7, +1.1   -10.9 to -9.7, 0.0   -1.5 to -1.4, +0.5
``mac_rx_*_P``          +0.5 to +1.1, same   +1.8 to +2.6, same   +0.2 to +0.6, same   +0.6 to +0.7, same
``apb_p*`` inputs       -1.7 to +0.7, same   +2.7 to +4.3, same   -0.7 to +0.5, same   +1.0 to +1.5, same
``apb_p*`` outputs      -21.1 to -18.4, 0.0  -5.8, +0.7 to +0.8   -10.3 to -9.5, 0.0   -2.2, +0.3
``scan_in``             +0.1 to +0.4, same   +3.0, same           -0.1 to +0.1, same   +1.0 to +1.1, same
``scan_out``            -10.2 to +2.2, 0.0   -4.1, +1.4           -5.3 to +0.2, 0.0    -1.6 to -1.5, +0.6
======================  ===================  ===================  ===================  ===================

On the outputs the trial now reads the stacked session within 0.05 ps on setup and 0.3 to 1.4 ps optimistic on
hold. The inputs are unchanged: their setup and hold arcs read within 2.8 ps on setup and up to 4.3 ps optimistic
on hold at SS (APB inputs), the port slew that record ``handoff_2`` leaves open, which was not traced here.

The rewritten views also move the stacked session, since the partition's max view lost its doubled 20 fF load on
``sw_ready`` and the credit and NAK outputs. ``sw_ready_2`` reads +95.9 ps at SS there, and +49.7 ps at sign-off,
which times the partition by the flow's views. Flat timing of release run 3's netlists and SPEF at SS (the project's
flat timing script, with a report of each output interface added, in a scratch session) reads:

=====================  ==================  ===============  ===============  ===============
Output interface, SS   Setup: flat,        Setup: sign-off  Hold: flat,      Hold: sign-off
                       trial after                          trial after
=====================  ==================  ===============  ===============  ===============
``sw_*_P`` outputs     102.6, 95.9         49.7             138.5, 139.3     183.9
``apb_p*`` outputs     5,014.6, 5,014.6    5,014.6          83.6, 84.3       83.6
``scan_out``           348.9, 346.5        346.5            109.7, 105.6     104.2
=====================  ==================  ===============  ===============  ===============

Against flat timing the rewritten views read 6.7 ps pessimistic on setup at the ``sw_*`` outputs and 0.8 ps
optimistic on hold, and 0.7 ps optimistic on hold at the APB outputs. Sign-off reads the ``sw_*`` outputs 52.9 ps
pessimistic on setup and 45.4 ps optimistic on hold, because the flow's partition views keep the doubled load and
have no early clock-to-output arc. Flat timing, a project check, covers that hold. The MAC outputs were not compared
with flat timing, whose MAC budgets count from a partition register's clock arrival and not from the slice pin.

6 Resets
========

The reset pins were compared as in record ``handoff_3``, each with an input delay of 0 on its clock and without its
bound and its hold exception, so the slacks belong to the comparison and not to a budget. The following table gives
the worst slack over the ports of each kind with the release on the rising edge (ps), stacked session and trial, on
the views of section 3. The rewrite of section 4 changes no check arc, and the views of section 5 give the same
figures.

==============  ========  ===================  ===================
Reset           Check     SS: stacked, trial   FF: stacked, trial
==============  ========  ===================  ===================
``core_rst_n``  recovery  961.5, 962.4         880.0, 880.4
``core_rst_n``  removal   -506.6, -503.6       -297.4, -296.1
``tx_rst_n_P``  recovery  1,330.2, 1,330.6     1,298.6, 1,298.7
``tx_rst_n_P``  removal   -138.3, -135.8       -92.3, -91.3
``rx_rst_n_P``  recovery  1,316.4, 1,317.2     1,292.8, 1,293.1
``rx_rst_n_P``  removal   -122.1, -119.6       -83.9, -83.0
``apb_rst_n``   recovery  10,009.4, 10,007.8   9,882.1, 9,881.5
``apb_rst_n``   removal   -375.0, -370.7       -222.8, -221.2
==============  ========  ===================  ===================

Every reset check reads within 4.3 ps of the stacked session. The removal checks read 2.5 to 4.3 ps optimistic at
SS and up to 1.6 ps at FF, and recovery within 1.6 ps. The flow's partition views have no removal check on
``tx_rst_n_P`` and ``rx_rst_n_P``, so the session on them compared no reset.

7 Hold behind the partitions' outputs
=====================================

On the partition's hand-off views no path from a partition's output misses hold at any corner, before or after the
rewrite. The miss that record ``handoff_4`` found on the ``u_status_sync.snapshot`` registers at SS does not recur.
The partitions' outputs reach 4,848 endpoints that hold a check: 4,256 pins of the store macros, 514 snapshot
registers, 22 other registers of the store and the 56 ``scan_in`` pins of the next partition. The following table
gives the worst hold slack over them (ps).

========  ===============  ===============  ===============  ==============================================
Corner    Flow views       Stacked,         Stacked,         Worst endpoint, stacked after
                           before           after
========  ===============  ===============  ===============  ==============================================
SS        84.0             46.9             55.1             ``u_status_sync.snapshot[348]`` from
                                                             ``u_port_5/stat_replays[12]``
TT        59.9             30.0             34.3             ``g_store[6].u_bank_1.u_ram/wd_in[74]``
FF        43.1             16.3             18.6             ``g_store[6].u_bank_1.u_ram/wd_in[74]``
========  ===============  ===============  ===============  ==============================================

The figures into the store macros rest on the SRAM's typical-only model and are estimates. Over the whole design
the stacked session's worst hold equals sign-off's at SS and TT (+27.7 and +17.0 ps, inside the slice) and is
+0.5 ps at FF, at ``sw_data_4[35]`` into ``u_port_4``. Sign-off reads that input +9.1 ps, since the flow's
partition view holds the nominal hold check (75.83 ps for the falling edge of ``sw_data[35]`` at FF) and the
hand-off view the derated one (84.39 ps). The die sees 1.5 ps of hold margin there through the views.

8 Not done
==========

- The views of release run 4 were not tried in this record.
- Only func was tried. The shift views were read in their plain-sta checks only.
- The inputs' port slew (up to 4.3 ps of hold at SS, optimistic) was not traced.
- The flat comparison of section 5 covers three output interfaces at SS only, from a scratch session that is not
  committed.
- Sign-off gives figures only for ports whose path is some endpoint's worst, so the port-by-port comparison with
  sign-off covers 4,803 of the data ports on setup and 4,819 on hold at SS.
- The GDS and LEF were not checked beyond the LEF's pins, outline and obstructions. No DRC or LVS was run on the
  hand-off files.
