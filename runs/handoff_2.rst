.. ----------------------------------------------------------------------
.. handoff_2.rst    Hold optimism of the Liberty views traced
.. ----------------------------------------------------------------------

=====================================
Hand-off views, trial 2
=====================================

1 Comparison
============

The integration trial of record ``handoff_1`` timed the slice's run 4 views about 14 ps better at FF hold than the
slice's sign-off on the ``sw_sop_P`` and ``sw_eop_P`` inputs. The path from ``sw_sop_7`` to ``u_port_7`` was taken
apart arc by arc in three sessions at FF: sign-off's own report, a session that reads the final database, SPEF and
SDC as ``scripts/handoff_views.tcl`` does, and the trial, which reads the view, the kit's cells and the hand-off
SDC. The hand-off SDC gives the same input delay as sign-off (302.7 ps, the early arrival at the reference
register), and both drive the ports with ``BUFx4_ASAP7_75t_R``. The difference lies in the view's hold arc.

The following table gives the parts of that arc (``sw_sop_7`` falling, against ``core_clk``, ps). The clock
insertion runs from the ``core_clk`` pin to ``u_port_7/core_clk`` (late), the data path from the ``sw_sop_7`` pin to
``u_port_7/sw_sop`` (early), and the check is the partition view's hold time.

===================================  =========  =========  ======  ==========
Session                              Insertion  Data path  Check   Hold arc
===================================  =========  =========  ======  ==========
Sign-off, ports driven               202.3      39.5       137.8   300.6
Views session, derated, no driver    199.1      38.2       137.8   298.7
Views session, no derate             189.6      40.2       137.8   287.2
View of run 4                                                      287.2
===================================  =========  =========  ======  ==========

2 Cause
=======

``write_timing_model`` sets the SDC's timing derates aside while it builds the model, together with the port
delays, port loads and clock insertion. Every arc of the views is therefore written at nominal delay, although the
views session reads the SDC with its 5% derates. At the level above, the hand-off SDC's ``set_timing_derate`` acts
on the view's delay arcs but not on its setup and hold arcs, which OpenSTA derates only under ``-cell_check``. An
input's hold arc thus lacks 5% of its clock insertion and 5% of its data path, 11.5 ps on ``sw_sop_7``. Its setup
arc lacks the same, so setup at the inputs reads long as well.

This was confirmed over every input of the slice at FF. The arcs were computed again from the slack at each port
pin, with uncertainty set to zero (hold is the port arrival less the hold slack, setup the period less the setup
slack and the port arrival). Without derates this gives the view's value within 0.01 ps for 9,118 of the 9,188
setup and hold values of the inputs. The other 70 are arcs of ``scan_en`` against clocks other than the one that
sets the slack at its pin. With the derates in force the hold arcs grow by 4.9 to 19.9 ps and the setup arcs by
5.0 to 48.3 ps (``apb_paddr[3]``).

The remaining 1.9 ps on ``sw_sop_7`` is the port slew. The views are written with no driving cell, so every port,
the clock ports included, switches in 0 ps, where ``BUFx4_ASAP7_75t_R`` gives 18.4 ps at ``core_clk`` and 6.9 ps at
``sw_sop_7``. A scalar check arc cannot carry that, and it is left as a known difference.

3 Fix
=====

``scripts/handoff_views.tcl`` now rewrites the setup and hold arcs of the inputs after ``write_timing_model``. The
same session sets the derates aside, computes each arc from the port slacks, and compares it with the model's
value. It then applies the SDC's derates again and writes the derated figure into every arc whose nominal figure
matched within 0.01 ps. The other arcs keep the model's value and are listed in the log. At FF, 9,118 arcs of the
slice were replaced and 106 kept: the 70 arcs of ``scan_en`` above, and the recovery and removal arcs of the 18
reset pins, whose paths carry ``set_max_delay -ignore_clock_latency``. The partition's view at FF had 2,250 arcs
replaced and 16 kept, on the same kinds of pin.

The run 4 views of the slice at FF and SS were written again into a build folder with the new script, on the
partition's hand-off views of record ``handoff_1``, so that they compare with the slice's sign-off, which was timed on
views with nominal checks. The plain-sta check of the func SDC at FF read the new view and passed. The trial was
repeated at FF and SS with the new views and the hand-off SDCs of record ``handoff_1``.

The following table gives the worst slack of three input ports before and after the fix (ps).

=====================  ======  ======  ========  ============  ===========
Port                   Check   Corner  Sign-off  View, before  View, after
=====================  ======  ======  ========  ============  ===========
``sw_sop_7``           hold    FF      -12.5     1.1           -10.3
``sw_eop_6``           hold    FF      -8.4      4.8           -6.5
``apb_pwdata[11]``     hold    FF      11.1      26.7          12.2
``sw_sop_7``           hold    SS      19.0      42.5          26.1
``sw_sop_7``           setup   SS      49.1      61.3          44.7
=====================  ======  ======  ========  ============  ===========

The next table gives the worst slack of each interface, trial less sign-off (ps). The inputs now read within
3.3 ps of sign-off for setup at SS and 2.2 ps for hold at FF (7.1 ps at SS). The outputs did not change.

======================  ===============  ==============  ==============  =============
Interface               Setup SS before  Setup SS after  Hold FF before  Hold FF after
======================  ===============  ==============  ==============  =============
``sw_*_P`` inputs       +14.8            -3.3            +13.6           +2.2
``mac_tx_ready_P``      +12.4            +1.6            +5.4            +0.5
``mac_rx_*_P``          +15.3            +1.8            +6.6            +0.4
``apb_p*`` inputs       +75.9            -3.0            +15.6           +1.1
``scan_in``             +20.8            -3.0            +15.1           +1.8
``sw_*_P`` outputs      -19.8            -19.8           +13.0           +13.0
``mac_tx_*_P`` outputs  -22.3            -22.3           +9.8            +9.8
``apb_p*`` outputs      -18.1            -18.1           +29.4           +29.4
``scan_out``            +6.4             +6.4            +10.4           +10.4
======================  ===============  ==============  ==============  =============

4 Outputs
=========

The outputs have two causes of their own, neither fixed here. First, ``write_timing_model`` writes one
clock-to-output arc per output, from the late path only. The level above takes the same arc, early-derated, for
hold, so hold reads long where an output has a shorter path than its longest, by 34.8 ps on ``apb_pready`` (87.2
against 52.4 ps). OpenSTA's model has no early arc, and this is a limit of the model.

Second, the clock-to-output of a buffered output reads long. On ``sw_ready_0`` at FF the view gives 553.4 ps at
10 fF, and sign-off 543.2 ps from the clock pin. Written without ``set_load`` in the views session, the views brought
the ``sw_*`` and ``mac_tx_*`` outputs within 4 ps of sign-off, so the 10 fF load is counted twice there: once in the
output net's delay, found with the load, and once more in the model's load table. Without ``set_load``, however, the
clock-to-output of the ``scan_out`` ports, which repeaters drive through long wires, came out 37 to 49 ps short,
since the table has no term for the wire. That change was therefore not kept.

5 Partition views
=================

The partition's views have the same nominal checks. At FF the derated hold arcs of the partition are 5.8 to
12.4 ps larger and its setup arcs 6.4 to 16.8 ps, with 9.6 ps of hold on ``sw_sop``. The slice's flow and sign-off
time the partitions through the views written by ``scripts/flow_abstract.tcl``. Their inputs, however, are also
modelled with ideal transitions, where the slice drives ``u_port_7/sw_sop`` through a long wire at 84 ps, which
delays the data inside the partition and favours hold.

The flat timing check of run 4 at FF (``flat_func-fast``) gives the same path +5.9 ps, against a reference register
inside ``u_port_6`` whose early arrival is 322.4 ps. Taken to sign-off's reference (302.7 ps) that is -13.9 ps,
1.4 ps below sign-off's -12.5 ps. The two effects in the partition's view thus nearly cancel on this path, and
derated checks alone in the partition's views would leave the slice's sign-off about 8 ps pessimistic here. Only
this one path was compared with flat timing.

``make handoff`` writes the slice's views on the partition's hand-off views, which now have derated checks too. A
slice view at FF written that way gives ``sw_sop_7`` -20.0 ps in the trial, 6 ps below the flat figure, and hold
on the ``sw_*``, ``mac_*`` and ``scan_in`` inputs reads 5 to 9 ps below sign-off. The stacked views thus err on the
safe side at the partition pins.

6 Not done
==========

- Only the slice's views at FF and SS and the partition's view at FF were written again. The TT views, the SDCs and
  the shift mode were not, and ``make handoff`` was not run from a clean build.
- The partition's views still take their inputs with ideal transitions, which the slice's long wires to the
  partition pins do not give. The stacked views were tried at FF only.
- The port slew (about 2 ps at FF and up to 7 ps at SS on hold) and the output arcs of section 4 remain between the
  views and sign-off.
- The reset pins' recovery and removal arcs keep the model's nominal value.
