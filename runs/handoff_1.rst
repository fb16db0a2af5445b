.. ----------------------------------------------------------------------
.. handoff_1.rst    Hand-off views of run 4 and their first trial
.. ----------------------------------------------------------------------

=====================================
Hand-off views, trial 1
=====================================

1 Run
=====

``make handoff`` wrote the views of both levels from the final databases of runs ``llr_port_route_4`` and
``llr_slice_route_4``, with the flow of commit 648e33f at 4 threads. The run's results were read from a read-only
copy, named by the make variables that select the source folders::

   make handoff FLOW_CORES=4 HANDOFF_PORT_FROM=.../flow_llr_port/results/asap7/llr_port/base \
       HANDOFF_SLICE_FROM=.../flow_llr_slice/results/asap7/llr_slice/base

Without them, ``make handoff`` takes the flow's own results in ``build/flow``. Each of the 36 sessions (extraction,
Liberty and two SDCs at each corner of each level, and a plain-sta check of each SDC) took 30 to 70 s. The views
were made over several runs of make as the faults below were fixed. The last, which wrote every SDC and check of
both levels again, took 24 minutes beside other jobs on the machine. A later run rewrote the slice's views, SDCs and
checks once more after a change of the make rules, and every file came out byte for byte the same.

2 Faults found on the way
=========================

**Clock-to-output 14 ps short.** The first partition view at SS gave ``mac_tx_eop`` 251.1 ps from ``tx_clk`` at
1.44 fF, where the view that the slice was built on gave 265.4 ps and the routed path reads 276.5 ps at its load.
The views that the flow writes measure the clock latency first, which updates timing. Written straight after
``read_spef``, ``write_timing_model`` gave the short figures. The session now reports the worst slack first, and the
view then equals the slice's one line for line. A view written in a session that had also run the extraction
differed from it again (48 lines of diff, among them an arc related to ``core_clk`` in place of ``tx_clk``), so the
extraction keeps a session of its own.

**No removal checks.** The check failed on the first partition view, as it should:

.. code-block:: text

   FAULT: core_rst_n in .../llr_port_slow.lib has no single removal_rising check
   FAULT: tx_rst_n in .../llr_port_slow.lib has no single removal_rising check
   FAULT: rx_rst_n in .../llr_port_slow.lib has no single removal_rising check
   HANDOFF CHECK FAIL llr_port func slow: 3 fault(s)

The SDCs drop the hold check of every reset port, so ``write_timing_model`` wrote none. The views session now lifts
that exception with ``unset_path_exceptions -hold``. The partition's SS view then differs from the one the slice
was built on by exactly three arcs, removal of 253.6 ps (``core_rst_n``), 124.2 ps (``tx_rst_n``) and 156.1 ps
(``rx_rst_n``). The slice's ``tx_rst_n_P`` and ``rx_rst_n_P`` still had none (16 faults), because they reach only
the partitions' pins, and the partition views of run 4 carry no removal. The slice's views are now written on the
partition's hand-off views.

**Shift references.** In shift, ``scan_en`` holds every clock gate's SE at 1, and OpenSTA then passes no rising
edge through the gate. The mean arrival in the SDC session left out the gated registers and named other reference
registers: the slice's ``scan_clk`` budgets at SS sat 16 ps later than sign-off's (500.1 against 484.1 ps early).
The references are now taken again with ``scan_en`` free and match sign-off's at every corner of both levels, for
example ``g_store[2].u_capture.capture_1[5]`` for ``scan_clk`` at SS, and in func they are unchanged. The same
gates leave 8,884 endpoints of the partition and 6,227 of the slice untimed in plain sta in shift, as the committed
SDC does in OpenROAD. The check reports the count there and fails on it only in func.

3 Views
=======

The SPEF of each level at SS is identical to sign-off's extraction apart from its header, and the three corners'
files hold the same values, since the kit has one rule set. The partition's LEF equals the one that the slice was
built on. The slice's LEF is 611.712 x 239.760 um, with 4,895 signal pins on M3 and M5, VDD and VSS on M1, M2, M6,
M8 and M9, and obstructions over the whole outline on M1 to M9.

Each hand-off SDC was read with the level's netlist and SPEF in plain sta. The following table compares the worst
slack with sign-off's figures of runs ``llr_port_route_4`` and ``llr_slice_route_4`` (setup / hold, ps).

===========  =====  ===============  ==================  ==================
Level        Mode   Corner           Hand-off SDC, sta   Sign-off
===========  =====  ===============  ==================  ==================
llr_port     func   SS               10.3 / 13.4         10.3 / 13.4
llr_port     func   TT               155.5 / 13.8        155.5 / 13.8
llr_port     func   FF               231.3 / 10.0        231.3 / 10.0
llr_port     shift  SS               801.5 / 21.1        582.9 / 13.4
llr_port     shift  FF               900.5 / 10.4        798.7 / 10.0
llr_slice    func   SS               5.2 / 13.9          5.2 / 13.9
llr_slice    func   TT               171.6 / -1.5        171.6 / -1.5
llr_slice    func   FF               238.9 / -12.5       238.9 / -12.5
llr_slice    shift  SS               845.1 / 19.0        614.7 / 13.9
llr_slice    shift  FF               921.9 / -12.5       785.9 / -12.5
===========  =====  ===============  ==================  ==================

In func the hand-off SDC gives sign-off's slack at every corner of both levels. In shift the gated registers are
untimed in plain sta, so its figures are not sign-off's.

4 Integration trial
===================

The slice's LEF, Liberty views and func SDCs were copied to a scratch folder outside the checkout. An OpenROAD
session read the kit's technology LEF and the slice's LEF and Liberty, and found the same 4,895 signal pins in both.
A wrapper netlist with one ``llr_slice`` cell and every pin a port was written from the LEF, and a fresh ``sta``
session at each corner read the kit's standard-cell Liberty (for the port drivers), the slice's view, the wrapper
and the hand-off SDC, then reported the worst setup and hold path from or to every port. Reading the SDC gave three
warnings, none of them a fault of the views:

.. code-block:: text

   Warning 347: llr_slice_func_slow.sdc line 5, current_design for other than top cell not supported.
   Warning 353: llr_slice_func_slow.sdc line 14749, library 'fakeram7_256x256' not found.
   Warning: There are 10 unconstrained endpoints.

The macros' derate names a library that lies inside the view, and the 10 endpoints are ``apb_prdata`` bits that the
register block ties to 0, which have no arc in the view. The reset ports have no input delay by design.

The following table compares the worst slack per interface with the slice's sign-off (ps).

======================  ============================  ============================
Interface               Setup at SS:                  Hold at FF:
                        sign-off / trial              sign-off / trial
======================  ============================  ============================
``sw_*_P`` inputs       5.2 / 20.0                    -12.5 / 1.1
``sw_*_P`` outputs      85.3 / 65.5                   127.0 / 140.0
``mac_tx_ready_P``      105.3 / 117.7                 14.7 / 20.1
``mac_tx_*_P`` outputs  170.6 / 148.3                 160.4 / 170.2
``mac_rx_*_P``          477.8 / 493.1                 10.8 / 17.4
``apb_p*`` inputs       3,812.1 / 3,888.0             11.1 / 26.7
``apb_p*`` outputs      4,984.3 / 4,966.2             52.4 / 81.8
``scan_in``             95.5 / 116.3                  68.8 / 83.9
``scan_out``            227.8 / 234.2                 54.2 / 64.6
======================  ============================  ============================

Over the three corners, setup through the view reads 10 to 22 ps short on the ``sw_*``, ``mac_tx_*`` and APB outputs
and 6 to 76 ps long on the inputs, and every hold check reads 5 to 31 ps long. The sign-off hold misses on
``sw_sop_P`` and ``sw_eop_P`` (-12.5 ps at FF) read +1.1 ps. The output differences scale with the corner (22 ps
at SS, 10 ps at FF), about 5% of the path inside the slice, which points at the SDC's derate acting a second time on
arcs written under it. With the derate set to 1.0 on the slice instance, ``mac_tx_*`` setup came within 6 ps of
sign-off at SS but its hold read 38 ps long and ``sw_ready_P`` setup 25 ps long, so the derate alone does not explain
them. The reset bounds differ too: recovery on ``core_rst_n`` and ``apb_rst_n`` read 285 and 304 ps long, since the
view refers the check to the clock pin where the SDC bounds the path from the port.

5 Not done
==========

- The cause of the view's hold optimism has not been traced. The integration notes ask the die for 35 ps of further
  hold margin at the slice's pins, or flat timing from the netlists and SPEF.
- The hand-off GDS files are the flow's, copied. No DRC or LVS was run on them here, and sign-off's open items of
  both runs stand.
- The shift views were only read and checked. The trial timed func alone.
- ``make handoff`` from a fresh checkout, which builds both levels first, was only traced with ``make -n``.
- The partition's views were not tried on their own, only through the slice.
