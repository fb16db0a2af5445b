.. ----------------------------------------------------------------------
.. boundary_1.rst    Partition boundary, views against flat timing
.. ----------------------------------------------------------------------

=====================================
Partition boundary table, run 1
=====================================

1 Run
=====

The slice is signed off on the partition's Liberty views, which ``scripts/timing_views.tcl`` writes since commit
``fdcc32a`` (clock-to-output tables over the clock pin's slew and the load, late and early arcs in one view). This
run holds those views to flat timing at every data pin of the eight partitions. It used the baseline build of commit
``b1fdb66`` (build folder ``bld_base``): the partition's views and routed database of 09:48 UTC and the slice's
final database of 12:31 UTC. ``signoff run signoff/llr_slice.toml --only timing -j 4`` timed that slice on those
views from 12:43 UTC, and ``make boundary-table BOUNDARY_SIGNOFF=build/signoff_slice`` compared it with flat
timing from 12:32 to 13:18 UTC, at four threads. The table and its failing cases are those of commit ``424525f``;
the func flat sessions ran at commit ``754b016``, whose session scripts are the same. The flat sessions read the
partition's SPEF as the flow wrote it, ahead of the flat check's grounded copy of record ``flat_timing_1``.

2 Method
========

Each mode (func, shift) is timed at SS and FF in two sessions. The views session opens the slice's final database
in OpenROAD with the partition's view of the corner, sign-off's own extraction of the slice and the committed SDC,
as sign-off does. The flat session is the flat timing check's own (``scripts/flat_session.tcl``): both final
netlists in OpenSTA, the slice's SPEF and each partition's SPEF by ``read_spef -path``, the committed SDC and the
partition's crossing exceptions. The slack of a partition pin is its vertex slack in the views session. In the flat
session the pin is hierarchical, and its slack is the worst vertex slack of its net's loads on the far side of the
driver: inside the partition for an input, in the slice for an output.

Each SDC budget counts from a register near its clock's mean arrival (``at_mean_arrival``). The views session sees
only the slice's own registers, the flat session also the partitions'. Both sessions print the reference register of
each clock with its early and late arrival, and the table takes the share that the two references give out of each
port-facing pin (section 5.1). A third flat session at func SS and FF reads the partition's SPEF with the coupling
on its port nodes written as ground (``scripts/spef_ground_ports.py``), which measures the flat check's own
under-load (section 5.2). Every figure below is views less flat, in ps, so that a positive figure is optimistic in
sign-off.

3 Views session against sign-off
================================

The views session must give sign-off's own slacks, or the table would judge another timing than the one signed
off. Sign-off's ``sta.tsv`` lists the worst path of each endpoint, and every endpoint at a partition pin or a slice
port was compared. The following table gives the largest difference over those endpoints, and sign-off's worst
slack of the mode and corner against the views session's (ps).

==========  ======  ===========================  ===========================  ===================  ===================
Mode        Corner  Setup endpoints, largest     Hold endpoints, largest      Worst setup:         Worst hold:
                    difference                   difference                   sign-off, views      sign-off, views
==========  ======  ===========================  ===========================  ===================  ===================
func        SS      7,072, 0.0006                7,048, 0.0005                23.20, 23.20         26.95, 26.95
func        FF      7,072, 0.0007                7,048, 0.0005                205.89, 205.89       8.14, 8.14
shift       SS      7,072, 0.0010                7,048, 0.0005                760.31, 760.31       26.95, 26.95
shift       FF      7,072, 0.0010                7,048, 0.0005                877.15, 877.15       8.14, 8.14
==========  ======  ===========================  ===========================  ===================  ===================

The first shift sessions read the kit's sequential libraries and missed sign-off at 7,026 endpoints, for example:

.. code-block:: text

   worst setup 760.31 against 842.04, worst hold 26.95 against 34.73
   scan_out[1] max: sign-off 5521.7590, views INF
   FAIL: shift_slow: 7026 figures differ from sign-off by more than 0.05 ps

The kit's ``ICGx1`` clock arcs carry ``when : "(ENA) + (!ENA * SE)"``. In shift ``scan_en`` holds SE at 1, and
OpenSTA then passes no edge through the gate, so every register behind a clock gate went untimed. Sign-off times
these registers from copies of the sequential libraries without that condition. The shift sessions of both kinds
now read such copies, which ``mk/boundary.mk`` writes into the build folder, and each copy equals sign-off's line
for line. In func the condition is not constant, and the func sessions above read the kit's files.

4 Results
=========

No mode or corner meets the aim of 2 ps at every pin. The following table gives, for each mode, corner and check,
the partition pins timed in both sessions (no pin was timed in one only), the largest difference and the pins
beyond 2 ps, first as measured and then with the port budget references' share taken out (ps).

======  ======  =====  =====  =====================================  =====  ===================================  =====
Mode    Corner  Check  Pins   Largest, at pin                        Over   Largest less references, at pin      Over
======  ======  =====  =====  =====================================  =====  ===================================  =====
func    SS      setup  9,824  223.29, ``u_port_0/core_rst_n``        3,492  223.29, ``u_port_0/core_rst_n``      1,172
func    SS      hold   9,800  127.95, ``u_port_6/mac_tx_data[48]``   2,989  5.46, ``u_port_4/mac_tx_data[48]``   637
func    FF      setup  9,824  185.50, ``u_port_0/core_rst_n``        5,443  185.50, ``u_port_0/core_rst_n``      722
func    FF      hold   9,800  81.28, ``u_port_5/mac_tx_data[48]``    5,163  4.21, ``u_port_3/st_rdata[17]``      426
shift   SS      setup  9,824  998.04, ``u_port_0/core_rst_n``        3,351  998.04, ``u_port_0/core_rst_n``      1,031
shift   SS      hold   9,800  127.95, ``u_port_6/mac_tx_data[48]``   2,989  5.46, ``u_port_4/mac_tx_data[48]``   637
shift   FF      setup  9,824  627.76, ``u_port_0/core_rst_n``        5,297  627.76, ``u_port_0/core_rst_n``      576
shift   FF      hold   9,800  81.28, ``u_port_5/mac_tx_data[48]``    5,163  4.21, ``u_port_3/st_rdata[17]``      426
======  ======  =====  =====  =====================================  =====  ===================================  =====

The next table gives views less flat over each interface's partition pins in func, as measured, and with the
references' share and the ports' coupling taken out (ps). Shift reads within 0.1 ps of func at every interface but
the resets (499.8 to 998.0 ps at SS) and ``cfg_*`` (within 0.9 ps, section 5.4).

======================  ==================  ==================  ==================  ==================
Interface               Setup SS            Hold SS             Setup FF            Hold FF
======================  ==================  ==================  ==================  ==================
``sw_*`` in             -1.2 to -0.0,       -0.1 to +1.1,       +12.3 to +13.5,     -8.1 to -6.9,
                        -0.1 to +1.1        -1.4 to -0.2        +0.2 to +1.5        -1.4 to -0.3
``sw_*`` out            -1.0 to +1.1,       -2.8 to +0.3,       -13.5 to -8.5,      +5.2 to +8.1,
                        -2.0 to +0.0        -1.6 to +1.5        -1.4 to +3.6        -1.6 to +1.4
``st_*`` out            -6.8 to -0.7,       -2.8 to +4.6,       -4.5 to +8.5,       -3.7 to +4.2,
                        -6.3 to -0.6        -4.7 to +4.2        -4.4 to +9.9        -4.9 to +3.9
``st_rdata``            -3.0 to +1.0,       -1.7 to +4.2,       -3.8 to +1.3,       -1.3 to +4.2,
                        same                same                same                same
``timer_tick``,         -52.4 to +0.5,      -1.2 to -0.7,       -34.4 to -15.4,     -0.9 to -0.4,
``cfg_*``               same                same                same                same
``stat_*``              -5.3 to -0.8,       +0.6 to +4.0,       -3.0 to -0.6,       +0.1 to +2.4,
                        -2.6 to -0.6        +0.5 to +2.2        -2.2 to -0.5        -0.0 to +1.6
``mac_tx_ready``        +146.2 to +146.5,   -122.8 to -122.6,   +92.3 to +92.5,     -78.6 to -78.5,
                        +0.2 to +0.3        -0.3                +0.1                -0.2
``mac_tx_*`` out        -151.8 to -146.3,   +122.6 to +127.9,   -95.6 to -92.5,     +78.5 to +81.3,
                        -0.9 to -0.3        +0.3 to +1.1        -0.8 to -0.2        +0.1 to +0.6
``mac_rx_*``            +150.4 to +150.9,   -126.2 to -125.8,   +90.8 to +91.1,     -77.6 to -77.4,
                        +1.1 to +1.2        -1.6                +0.8 to +0.9        -1.1
resets                  +106.1 to +223.3,   not timed           +66.0 to +185.5,    not timed
                        same                                    same
``scan_in``             -1.8 to +3.7,       -4.2 to +1.0,       +0.4 to +13.1,      -7.9 to -0.6,
                        -0.7 to +3.8        -4.3 to -0.4        +0.3 to +4.1        -4.0 to -0.5
``scan_out``            -1.7 to +3.7,       -4.2 to +1.5,       -1.2 to +4.1,       -4.0 to +0.9,
                        -1.3 to +3.8        -4.3 to +1.0        -1.0 to +4.1        -4.0 to +0.8
======================  ==================  ==================  ==================  ==================

Of the pins beyond 2 ps at func SS setup, the table names the references for 2,336, the flat check's under-load for
411, both for 112 and the reset arcs for 24, and leaves 422 under the clock-to-output arc and 184 under the check arc (the store
interface, ``cfg_*`` and scan). ``scan_en`` and ``test_mode`` are constant in both modes and untimed in both
sessions.

5 Causes
========

5.1 Port budget references
--------------------------

The slice has no register on ``tx_clk_P`` or ``rx_clk_P``, so ``at_mean_arrival`` names no reference in the views
session, as in sign-off, and the MAC budgets count from the ideal clock edge. The flat session averages over the
partitions' MAC registers and names one of them. The following lines are the two sessions' references at func SS:

.. code-block:: text

   core_clk: views g_store[5].u_capture.capture_0[149]$_DFF_P_/CLK 425.77, 488.31;
             flat u_port_2/u_tx_mux.fifo_data[67]$_SDFF_PP0_/CLK 424.45, 487.18
   tx_clk_0: views - ; flat u_port_0/u_tx_fifo.rd_data_q[286]$_DFFE_PP_/CLK 122.49, 146.19
   rx_clk_0: views - ; flat u_port_0/u_rx_fifo.g_row[0].row_data[0]$_DFF_P_/CLK 124.26, 149.44

Sign-off therefore reads the setup of ``mac_tx_ready_P`` and ``mac_rx_*_P`` and the hold of the ``mac_tx_*_P``
outputs optimistic by the partition's MAC register latency (146.2 and 122.5 ps at SS, 92.4 and 78.5 ps at FF), and
the other check of each pessimistic by the same amount. Flat timing holds these ports to the specification's budgets
from the mean arrival at the MAC registers, and sign-off of the slice, which sees no such register, cannot. The
``core_clk`` references differ by the partitions' registers in the flat mean, by 1.1 to 1.3 ps at SS and by 6.7 ps
early and 12.1 ps late at FF. At FF the ``sw_*_P`` inputs read setup 12.3 to 13.5 ps optimistic and hold 6.9 to 8.1
ps pessimistic in sign-off (``sw_valid_0`` hold 8.46 ps against 15.53 ps flat). Once the references' share is taken
out, every pin of these interfaces lies within 1.6 ps at both corners, but for the ``mac_tx_*`` outputs of section
5.2.

5.2 Flat check's under-load at the port nodes
---------------------------------------------

The flat check reads each partition's SPEF with ``read_spef -path``, which keeps the ground capacitance of the
partition's port nodes and drops their coupling (3,188 couplings, 52.7 fF on the 1,233 port nets of one partition).
The flat session then under-loads the boundary nets, which makes the partition's outputs fast, so that flat timing
reads their setup optimistic and their hold pessimistic. The flat sessions with that coupling as ground take it out.
The following table gives the remainder after the references' share, without and with the coupling, for the
interfaces that it moves (ps).

==================  ==============================  ==============================
Interface           Setup at SS: flat check,        Hold at FF: flat check,
                    with the ports' coupling        with the ports' coupling
==================  ==============================  ==============================
``mac_tx_*`` out    -5.7 to -0.3, -0.9 to -0.3      +0.2 to +2.8, +0.1 to +0.6
``stat_*``          -5.3 to -0.8, -2.6 to -0.6      +0.1 to +2.4, -0.0 to +1.6
``st_*`` out        -6.8 to -0.7, -6.3 to -0.6      -3.7 to +4.2, -4.9 to +3.9
``sw_*`` out        -2.1 to -0.1, -2.0 to +0.0      -1.5 to +1.5, -1.6 to +1.4
==================  ==============================  ==============================

At ``u_port_0/mac_tx_data[48]`` the remainder falls from -5.61 to -0.50 ps on setup at SS and from +5.32 to +0.73 ps
on hold. Every ``mac_tx_*`` output then lies within 1.1 ps at both corners, and the views are right there. The
store interface keeps its spread with the coupling (section 5.5).

5.3 Reset bounds
----------------

The reset ports are bounded by ``set_max_delay -ignore_clock_latency``. In flat timing the bound runs to the
synchronizer inside the partition with its clock latency ignored. In the views session it ends at the partition's
recovery arc, whose value holds the partition's own clock latency to that synchronizer, which the option cannot
remove. The following lines are the end of ``u_port_0/core_rst_n`` in a views session at func SS on the slice
before its ECO, which gives the final database's 631.33 ps:

.. code-block:: text

   71.88  291.86   50.60  149.09 ^ place11162/Y (BUFx3_ASAP7_75t_L)
         966.51  322.31  471.40 ^ u_port_0/core_rst_n (llr_port)
                 1000.00 1000.00   max_delay
                  102.73 1102.73   library recovery time
                         631.33   slack (MET)

Flat timing gives the same path 408.04 ps. Sign-off therefore reads the recovery bound of ``core_rst_n``,
``tx_rst_n_P`` and ``rx_rst_n_P`` 66.0 to 223.3 ps optimistic. The bound is a reset release of one period, and the
flat check passes it with 408.04 ps to spare, so this was left as found.

5.4 Vertex slack on the configuration pins
------------------------------------------

The ``cfg_*`` inputs read setup 15.4 to 52.4 ps pessimistic in sign-off. Path reports show that the flat figure,
not the view, is wrong there. On the slice before its ECO, through ``u_port_0/cfg_timeout[15]`` at func SS, the
views session reports 415.30 ps and a flat path report 414.70 ps, but the flat vertex slack of the load
``u_port_0/hold6060/A`` is 450.05 ps (416.95 and 451.69 ps on the final database). The
launching registers are behind the clock gates of ``u_config_sync``. The flat figures of 534 pins of ``u_port_0``
(every interface) were checked against ``find_timing_paths -through`` in a scratch session on the slice before its
ECO, and only the 17 ``cfg_*`` setup figures differed, each by 35.35 ps, or 39.61 ps at ``cfg_enable``. A path
search took about 1 s a pin in the flat session, too long for all 9,840 pins. These pins are listed under the
check arc, and their remainder is the flat session's error.

5.5 Remainder
-------------

What stays beyond 2 ps once the references, the coupling and the reset bounds are accounted for lies at the store
interface and on the scan pins. The ``st_*`` outputs read setup up to 6.3 ps pessimistic at SS and hold up to 4.2
ps optimistic at SS and FF with the coupling as ground, and ``st_rdata`` reads hold up to 4.2 ps optimistic. The
worst of them, ``u_port_0/st_wdata[132]`` at SS, reads 639.08 ps setup and 124.78 ps hold in the views session
against 645.80 and 120.19 ps flat. Its path runs from the partition's ``u_store_ctrl.st_wdata[132]`` register
through ``output920`` and the slice's ``place10977`` (21.9 fF) into the macro. The scan pins read up to 4.3 ps apart
on chains between partitions. Neither was traced further, and both are listed under the views' arc that times the
pin. Paths into and out of the store macros rest on the SRAM's typical-only model.

6 Failing cases
===============

``make boundary-table-fails`` passed. A views session without its view stops before it starts, and a view whose
two late clock-to-output tables of ``sw_ready`` are 20 ps longer (``tests/cases/shift_view_arc.py``) fails the
table at all eight ``sw_ready`` pins at func SS, by 20.9 to 21.3 ps once derated:

.. code-block:: text

   FAIL: missing file build/boundary/bad/absent/llr_port_slow.lib
     u_port_0/sw_ready  116.55  137.52  -20.98  +1.13  -22.11  port budget reference and clock-to-output arc
   BOUNDARY AIM FAIL: 0 of 8 checks with every partition pin within 2 ps

The early arcs were left as they were, and the same pins' hold stays within 1 ps.

7 Not done
==========

- The port budgets of the MAC clocks (section 5.1) and the reset bounds (section 5.3) were not changed. Both are
  constraint matters of the slice, and sign-off's optimism there is covered by the flat timing check.
- The project's flat timing check still reads the kit's sequential libraries, so in shift it leaves every register
  behind a clock gate untimed (section 3). Only this table's shift sessions read the copies.
- The flat check's under-load (section 5.2) was measured, not fixed in ``scripts/flat_session.tcl``.
- Flat figures rest on vertex slacks. Their error on the ``cfg_*`` pins was found by path reports on one partition
  before the ECO (section 5.4), and the other partitions and the final database were not checked path by path.
- The flat sessions with the ports' coupling as ground ran in func at SS and FF only.
- Figures into and out of the store macros rest on the SRAM's typical-only model and are estimates.
- Sign-off's timing groups on the baseline slice ended ``SIGNOFF FAIL``, with slack passing (setup +23.2 ps, hold
  +8.1 ps) and two clock slew items failing: ``clock_slew_copy_37/A`` at 0.3238 ns against 0.32 ns at SS
  (electrical) and ``u_config_sync.config_hold[90]$_DFF_P_/CLK`` at 60.965 ps against 60 ps at TT (clocks, 4 of
  5,726 pins). Both are the baseline slice's own and do not touch the table.
