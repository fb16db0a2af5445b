.. ----------------------------------------------------------------------
.. flat_timing_1.rst    Partition port coupling in the flat timing check
.. ----------------------------------------------------------------------

=====================================
Flat timing, run 1
=====================================

1 Run
=====

The project's flat timing check links the slice's netlist with the partition's and reads the partition's SPEF once
for each of the eight instances with ``read_spef -path``. That session kept the ground capacitance of the
partition's port nodes but not their coupling capacitance, so the nets at the partition's outputs were timed
under-loaded. This run traces the loss in OpenSTA, fixes it in the check (commits ``5787f88`` and ``5975cda``) and
compares the boundary slacks before and after.

The figures come from the baseline build of commit ``b1fdb66`` (build folder ``bld_base``), copied into a build
folder of this checkout: the partition's final layout and the slice's final layout (``6_final.v`` and
``6_final.spef`` of each). The check was tried first on the slice's detailed-routed layout ahead of its ECO
(``5_2_route_base.odb``, with the SPEF that the ECO step extracts from it and a netlist written from it without
physical cells), while the final one was being built. The count of section 2, section 4 and the clock figures
come from that layout. The old reading is the same check on the partition's SPEF as
the flow wrote it. Each session ran in ``sta`` at 2 threads, at most two at a time, and took 7 to 10 min.

The following table lists the sessions.

===================================  ==============================  ===============================
Session                              Slice layout, mode, corners     Partition SPEF
===================================  ==============================  ===============================
Flat timing, new and old             final, func, SS and FF          loaded copy, and as written
``make flat-timing-shift-*``         final, shift, SS and FF         loaded copy
``make check-flat-loads-fails``      final and before ECO, func, SS  as written, then loaded copy
``make check-flat-timing`` targets   before ECO, both modes, SS, FF  loaded copy
Old reading                          before ECO, func, SS and FF     as written by the flow
``make clock-budget-flat-*``         before ECO, SS and FF           loaded copy
Loads of named nets (section 4)      before ECO, no timing           both, and the partition alone
===================================  ==============================  ===============================

2 Cause
=======

The partition's SPEF names a port node by the port alone (``*P mac_tx_data[48]``). In a flat session OpenSTA finds
that node as the instance's hierarchical pin (``u_port_0/mac_tx_data[48]``), whose net is the slice's net. A ground
capacitor on the node is added to it as written. A coupling capacitor is grounded on whichever of its two nodes
belongs to the net being read, and the reader takes a node's net from its pin. For the port node that net is the
slice's, not the partition net of the ``*D_NET`` section, so neither end matches and the capacitor is dropped. In the
partition's own session the port is a top-level port, whose net is the partition net, and the same capacitor is
grounded. The first lines of the section of ``mac_tx_data[48]`` show both kinds (pF):

.. code-block:: text

   *D_NET *25774 0.0016133
   *CONN
   *P mac_tx_data[48] O
   *I *52955:Y O *D BUFx2_ASAP7_75t_L
   *CAP
   1 mac_tx_data[48] 0.000192824
   2 *52955:Y 6.85881e-06
   3 *25774:8 0.000199683
   5 mac_tx_data[48] *30175:16 1.20338e-05
   15 *67209:D mac_tx_data[48] 6.16962e-05

Capacitors 1 to 3 are ground capacitors and are kept. Capacitors 5 and 15 couple the port node to other nets, and
are dropped whichever end is written first. A coupling capacitor at an inner node of the net (``*25774:8``) is
grounded as usual.

The partition's SPEF holds 3,188 coupling capacitors at port nodes of their own nets, 2,783 of them above 0 fF,
with 52.663 fF in all. Every one is on an output port. The input ports' coupling lies at the inner nodes of their
nets, so the ``sw_*`` inputs are not affected. The following table gives the share of each output group.

=====================  =====  ================
Ports                  Nets   Coupling (fF)
=====================  =====  ================
``mac_tx_data``        253    23.026
``st_wdata``           253    15.316
``stat_*``             64     9.246
``scan_out``           8      1.407
other ``mac_tx_*``     32     1.642
``sw_*`` outputs       25     0.961
other ``st_*``         19     1.067
=====================  =====  ================

The loss was confirmed by counting. In the old reading the load check finds 3,429 of the 9,790 slice nets at
partition pins short of their SPEF totals, by 421.304 fF in all, which is 8 x 52.663 fF to within rounding. The
largest loss is 1.209 fF, at every instance's ``mac_tx_data[48]``:

.. code-block:: text

   loads at partition pins                          3429 of 9790   SPEF totals        FAIL
       largest gap -1.209 fF, sum of gaps -421.304 fF
       u_port_1/stat_timeouts[4] 3.162 fF of 3.192

3 Fix
=====

``scripts/boundary_spef.py`` writes a copy of the partition's SPEF in the budget folder in which each such
capacitor becomes a ground capacitor on the port node, with its own value, as the partition's own session grounds
it. Nothing else in the file changes. The script checks that the capacitors of every net's section add up to its
``*D_NET`` total, which they do within 0.00005 fF, and stops on any line that it cannot parse. It also writes a
table of the wire capacitance that each slice net at a partition pin must read: the slice net's total plus the
totals of the partition nets joined to it. The flat timing check and the flat clock budget read the copy, and
judge every net of the table in the session (``loads at partition pins``), within 0.01 fF and 0.5%. The partition's
own session reads the same loads from the copy as from the original (2,405.850 fF over its 1,233 port nets, each
equal to its ``*D_NET`` total).

The check also reports the worst path through the partition's ``mac_tx_*`` outputs, ``sw_*`` inputs and ``sw_*``
outputs, and times setup at FF as well as at SS.

4 Loads
=======

The following table gives the wire capacitance of five nets of ``u_port_0`` (fF): the ``*D_NET`` totals of the two
SPEFs, the partition's own session, and the flat session before and after the fix. Each flat figure is the joined
net's, slice share included.

==============================  ===========  ============  ============  ==========  ==========  ==========
Partition pin                   Slice SPEF   Partition     Sum of        Partition   Flat, old   Flat, new
                                total        SPEF total    totals        alone
==============================  ===========  ============  ============  ==========  ==========  ==========
``mac_tx_data[48]`` (output)    0.812        1.613         2.426         1.613       1.217       2.426
``st_wdata[136]`` (output)      20.257       5.027         25.284        5.027       24.545      25.284
``sw_nak_seq[1]`` (output)      10.623       0.317         10.940        0.317       10.852      10.940
``sw_data[0]`` (input)          19.180       2.655         21.834        2.655       21.835      21.835
``core_clk`` (input)            0.776        6.425         7.200         6.425       7.200       7.200
==============================  ===========  ============  ============  ==========  ==========  ==========

The new session reads every one of the 9,790 nets at its totals (``largest gap +0.000 fF, sum of gaps +0.002
fF``). The old session lost 1.209 fF of the 1.613 fF of ``mac_tx_data[48]``'s partition net, the capacitors that
the partition's SPEF couples to its port node. The inputs read the same in both, since none of their coupling is
at the port node.

5 Boundary slack
================

The following table gives the worst slack in func mode on the final layouts, through each group of partition pins
and over the whole slice, before and after the fix (ps). The old reading finds 3,428 of the 9,790 nets short, the
new one none.

========================================  ================  ================  ================  ================
Paths                                     Setup SS,         Hold SS,          Setup FF,         Hold FF,
                                          old, new          old, new          old, new          old, new
========================================  ================  ================  ================  ================
Through ``u_port_*/mac_tx_*`` outputs     +170.0, +170.0    +136.1, +136.3    +298.7, +298.7    +64.8, +64.9
Through ``u_port_0/mac_tx_data[48]``      +205.5, +200.4    +158.2, +162.8    +369.2, +366.6    +75.4, +77.8
Through ``u_port_*/sw_*`` inputs          +37.3, +37.3      +80.1, +80.1      +233.7, +233.7    +15.5, +15.5
Through ``u_port_*/sw_*`` outputs         +116.0, +115.9    +143.9, +144.1    +276.5, +276.4    +75.9, +76.0
Whole slice                               +10.7, +10.7      +26.7, +26.7      +233.7, +233.7    +8.1, +8.1
========================================  ================  ================  ================  ================

The loaded nets slow their paths by up to 5.1 ps on setup at SS and make hold up to 4.6 ps easier, at the most
coupled output (2.6 ps and 2.4 ps at FF). The worst path of each group is not on such a net, so the group figures
move by 0.2 ps at most, and the slice's worst paths do not move. The ``sw_*`` inputs are unaffected, as section 2
gives. The new check passes on the final layouts in func mode:

.. code-block:: text

   func slow setup                                      +10.7 ps   at least 0 ps      PASS
       worst endpoint u_port_0/u_window.g_slot[25].u_start_gate.u_icg/ENA
   func slow hold                                       +26.7 ps   at least 0 ps      PASS
       worst endpoint u_port_0/u_replay.g_entry[1].data[18]$_DFF_P_/SI
   func fast hold                                        +8.1 ps   at least 0 ps      PASS
       worst endpoint u_status_sync.status[139]$_SDFF_PN0_/SI

In shift mode it passes with setup +741.3 ps and hold +31.4 ps at SS, and hold +10.8 ps at FF. On the slice before
its ECO the hold at FF in func mode fails inside the slice (-10.7 ps at
``g_store[3].u_capture.capture_1[137]$_DFF_P_/SI``), which the ECO repairs, and its boundary figures differ from
the final ones by at most 4.0 ps.

6 Failing case
==============

``make check-flat-loads-fails`` runs the check twice at SS in func mode. The first run reads the partition's SPEF
as the flow wrote it and must fail the load check. The mac_tx pin with the most grounded coupling
(``mac_tx_data[48]``, first in the script's list) is then timed on its own in that run, and a setup margin 1 ps
under its slack is set for the second run, which reads the loaded SPEF and must fail that margin. The old reading
thus passes a path that the loaded one fails:

.. code-block:: text

   loads at partition pins                          3428 of 9790   SPEF totals        FAIL
   func slow setup through u_port_0/mac_tx_data[48]    +205.5 ps   at least 0 ps      PASS
   loads at partition pins                             0 of 9790   SPEF totals        PASS
   func slow setup through u_port_0/mac_tx_data[48]    +200.4 ps   at least 204.5 ps  FAIL
   flat timing rejects the under-loaded partition SPEF, and the loaded path at the old reading's slack less 1 ps

The lines are those of the final layouts. The margin applies to every judged slack in the second run, so its other
lines fail too. The target took 18.5 min. On the slice before its ECO the case read the same two slacks with 3,429
nets short, and on the placed slice +212.6 ps and +207.6 ps.

7 Not done
==========

- The clock budget was run on the slice before its ECO only, and ``make check-flat-timing`` and
  ``make project-checks`` were not run as whole targets on the final layout. Its four flat timing sessions were run
  one by one, and each passes.
- ``make check-budgets-fails`` and ``make check-cell-budget`` were not run, since they need both levels' sign-off
  reports, and the clock budget's partition scope was not run. The partition scope reads the partition alone, where
  the copy and the original give the same loads (section 3).
- None of the grounded capacitors is on a clock port, so the flat clock budget cannot change from the fix. It was
  run on the loaded copy only: at SS it passes with core insertion 485.5 ps and core skew across the hierarchy
  87.2 ps, and at FF with 319.8 ps and 64.5 ps, every net at its totals.
- The old reading was not run in shift mode.
- The named-net loads of section 4 are those of the slice before its ECO. The final SPEF's totals at those five
  pins differ from them by at most 0.011 fF (``sw_nak_seq[1]``), and the load check passes on it.
- Neither level's SPEF holds the coupling between the slice's wires and the partition's inner wires, since the
  partition is extracted alone and the slice with the partitions as blocks. That coupling is in no timing session
  of the project.
- The README, the integration notes and record ``release_5`` still give the under-load of release run 5 as open.
- The drop is OpenSTA's own behaviour under ``read_spef -path`` (section 2), found in its reader and confirmed by
  the counts above. The fix works around it in the project's sessions, and any other session that reads a
  partition's SPEF with ``-path`` needs the same copy.
