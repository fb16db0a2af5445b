.. ----------------------------------------------------------------------
.. handoff_4.rst    Hand-off views of the release run and their trial
.. ----------------------------------------------------------------------

=====================================
Hand-off views, trial 4
=====================================

1 Run
=====

The slice's hand-off views were written from the final database of the release run ``release_1`` (commit 342d476), on
the partition's hand-off views, which ``make handoff-port`` had written from the same run's partition. The release
run's slice folder was copied into a build folder of this checkout once its GDS was written, and the make variables
that select the source folders named the copies, so that no flow stage ran again::

   make handoff-slice FLOW_CORES=4 NUM_CORES=4 HANDOFF_PORT_FROM=.../flow/llr_port/results/asap7/llr_port/base \
       HANDOFF_SLICE_FROM=.../flow/llr_slice/results/asap7/llr_slice/base

A dry run listed only the hand-off sessions, and no file of the copied flow folders changed. The first run stopped on
the first plain-sta check (section 2). ``make -k`` then wrote the other SDCs and ran the other checks. The following
table gives the steps and their times (UTC, 4 threads).

=============================================  ===============  ============
Step                                           Time             Duration
=============================================  ===============  ============
Slice GDS of the release run written           20:41:57
Copy of the slice's flow folder (1.2 GB)       20:46:26         2 s
GDS, netlist, LEF and three SPEF files         20:46:36         16 to 20 s a corner
Liberty views, max and min                     from 20:46:57    31 to 34 s a corner
Func SDC at SS and its check                   20:49:11         31 s and 13 s, check failed
``make -k``: five SDCs and six checks          20:55:07         5 min 55 s, every check failed
=============================================  ===============  ============

Each func SDC took about 31 s and each shift SDC about 70 s, and each check 13 to 14 s. The whole slice took about
9 minutes of sessions, against 25 minutes for the partition's views.

2 Netlist fault
===============

Every plain-sta check of the slice failed, as it should, on a warning while the SDC was read:

.. code-block:: text

   Warning: There are 2 combinational loops in the design.
     scan_out_buffer_7/A
     scan_out_buffer_7/Y
     | loop cut point

The netlist ``llr_slice.v`` is the flow's ``6_final.v``, and in it two buffers drive their own inputs:

.. code-block:: text

   BUFx16f_ASAP7_75t_R wire11409 (.A(_04519_), .Y(scan_out[7]));
   BUFx4_ASAP7_75t_L scan_out_buffer_7 (.A(scan_out[7]), .Y(scan_out_port_7));
   assign scan_out[7] = scan_out_port_7;

``flow/tcl/port_repair.tcl`` puts a buffer at each ``scan_out`` port that logic drives. It moves the port onto a new
net ``scan_out_port_N`` and leaves the logic side on the old net, which keeps the port's name. In the database the
two nets are apart. In the netlist, however, the old net is written under the port's name, so the port, the buffer's
input and the repair buffer's output become one net. A session on ``6_final.odb`` finds three ports on a net of
another name, and for ``scan_out[6]`` and ``scan_out[7]`` a net named as the port:

.. code-block:: text

   PORT scan_out[0] on net scan_out_port_0; net named scan_out[0]: -
   PORT scan_out[6] on net scan_out_port_6; net named scan_out[6]: scan_out_buffer_6/A load_slew11410/A wire11411/Y
   PORT scan_out[7] on net scan_out_port_7; net named scan_out[7]: scan_out_buffer_7/A load_slew11408/A wire11409/Y

The net ahead of the ``scan_out[0]`` buffer carries another name (``_00046_``), so that port is sound. With the
loops, plain sta gave no usable setup slack at SS and TT in either mode (``worst slack max -inf`` in func at SS),
while hold read as sign-off's. The flat timing check of the project stops on the same netlist before it times
anything, first on the output net of ``scan_out_buffer_6``:

.. code-block:: text

   FAIL: 14 loaded nets have no parasitics, first scan_out_buffer_6/Y

The fix belongs in ``port_repair.tcl``, so that no chain's net keeps a port's name. It was made after the release
(commit ``60f078f``, which keeps each port on its own net and moves the chain's pins), and no layout has been built
with it. The database,
GDS, SPEF, Liberty views and SDCs do not depend on the netlist, and the trial below takes only the port list from it.
The partition's netlist has no such net, and its checks passed.

3 Views
=======

The slice's LEF is 611.712 x 228.960 um, with 4,895 signal pins on M3 and M5, VDD and VSS on M1, M2, M6, M8 and M9,
and obstructions over the whole outline on M1 to M9. The Liberty views carry the same 4,897 pins. At each corner the
views session replaced 9,154 check arcs with their derated figures and kept 70, all of them arcs of ``scan_en``, as in
record ``handoff_2``. The reset pins' arcs were among those replaced. The min view holds 5,104 early clock-to-output
tables, and no table differed from the late arrival of its session.

4 Trial
=======

4.1 Sessions
------------

The slice's Liberty views and func SDCs were copied to a scratch folder. A fresh ``sta`` at each corner read the
kit's ``INVBUF`` Liberty of the corner (for the port drivers), the max view with ``read_liberty -max`` and the min
view with ``-min``, a wrapper netlist with one ``llr_slice`` cell and every pin a port, and the hand-off SDC. It then
read the worst setup and hold slack at every port. Reading the SDC gave the warnings of record ``handoff_1`` (the
``current_design`` line, two derates of the ``fakeram7_256x256`` library that lies inside the view, and 10
``apb_prdata`` bits tied to 0). Each session took under 2 s.

The slice's own side is its sign-off. The slice's sign-off of ``release_1`` had written its timing by the time of
the trial, and its figures were read from its ``sta.tsv``. An OpenROAD session on ``6_final.odb`` with the hand-off
SPEF and SDC and the partition views of the flow, which sign-off reads, gave the same worst slack as sign-off on
every interface at SS and FF and the same worst slack over the design at each corner. A second such session read the
partition's hand-off views, max and min, on which the slice's views are written. The difference between that session
and the trial is the error of the slice's views alone.

4.2 Results
-----------

The following table gives the worst slack of each interface (ps): sign-off, the session on the partition's hand-off
views ("stacked"), and the trial. The ports named are those of the worst sign-off figures, for setup and then for hold.

======================  =======================  ============================  ============================
Interface               Worst port               Setup at SS: sign-off,        Hold at FF: sign-off,
                                                 stacked, trial                stacked, trial
======================  =======================  ============================  ============================
``sw_*_P`` inputs       ``sw_valid_0``,          33.5, 11.4, 4.9               10.3, 1.7, 1.0
                        ``sw_data_4[35]``
``sw_*_P`` outputs      ``sw_ready_3``,          65.0, 65.0, 48.7              110.3, 81.6, 81.4
                        ``sw_nak_valid_0``
``mac_tx_ready_P``      ``mac_tx_ready_1``,      213.8, 182.4, 183.3           72.6, 61.6, 62.3
                        ``mac_tx_ready_6``
``mac_tx_*_P`` outputs  ``mac_tx_data_6[243]``,  3.2, 3.2, -17.2               163.7, 140.7, 139.3
                        ``mac_tx_valid_7``
``mac_rx_*_P``          ``mac_rx_valid_6``,      414.3, 390.9, 391.4           68.5, 57.8, 58.5
                        ``mac_rx_seq_4[4]``
``apb_p*`` inputs       ``apb_paddr[2]``,        3,799.3, 3,799.3, 3,799.9     25.9, 25.9, 27.2
                        ``apb_pwdata[5]``
``apb_p*`` outputs      ``apb_pready``,          4,999.0, 4,999.0, 4,978.3     40.5, 40.5, 38.4
                        ``apb_prdata[12]``
``scan_in``             ``scan_in[0]``,          284.1, 271.5, 265.1           25.5, 17.3, 16.7
                        ``scan_in[7]``
``scan_out``            ``scan_out[2]``,         362.4, 362.4, 371.1           53.7, 53.7, 53.5
                        ``scan_out[3]``
======================  =======================  ============================  ============================

The next table gives the trial less the stacked session over every port of each interface, at the three corners
(ps). A positive figure is optimistic.

======================  ================  ================  ================  ================
Interface               Setup, SS         Setup, FF         Hold, SS          Hold, FF
======================  ================  ================  ================  ================
``sw_*_P`` inputs       -6.7 to -3.4      +1.2 to +2.1      +7.2 to +9.9      -1.3 to -0.4
``sw_*_P`` outputs      -16.7 to -15.0    -12.6 to -11.6    -10.7 to -10.6    -0.2 to -0.2
``mac_tx_ready_P``      +0.8 to +1.0      +0.5 to +0.5      +2.2 to +2.4      +0.6 to +0.7
``mac_tx_*_P`` outputs  -22.4 to +0.8     -10.9 to -0.6     -3.8 to -3.7      -1.5 to -1.4
``mac_rx_*_P``          +0.5 to +1.2      +0.2 to +0.6      +1.9 to +2.6      +0.6 to +0.7
``apb_p*`` inputs       -1.3 to +0.6      -0.5 to +0.5      +2.6 to +3.9      +0.8 to +1.4
``apb_p*`` outputs      -21.5 to -20.2    -10.4 to -9.8     -5.4 to -5.4      -2.1 to -2.1
``scan_in``             -6.4 to -6.2      +1.3 to +1.6      +9.5 to +9.8      -0.6 to -0.6
``scan_out``            -3.0 to +8.8      -6.7 to -1.4      -10.7 to -10.7    -0.2 to -0.2
======================  ================  ================  ================  ================

The outputs read up to 22 ps long on setup at SS and 13 ps at FF, the doubled load of the max view that record
``handoff_3`` describes, and the ``mac_tx_*_P`` outputs miss by 17.2 ps at SS in the trial where sign-off passes by
3.2 ps. The min view reads 4 to 11 ps early on hold at SS and within 2.1 ps at FF. The inputs read within 3.9 ps on
the MAC and APB pins at every corner. On the ``sw_*`` and ``scan_in`` inputs at SS, setup reads up to 6.7 ps long and
hold up to 9.9 ps optimistic, the port slew that record ``handoff_2`` leaves open, and at FF both are within 2.1 ps.
``scan_out[2]`` reads 8.8 ps optimistic on setup at SS, the only optimistic output.

Against sign-off, the trial reads 4 to 31 ps pessimistic at the ``sw_*``, ``mac_*`` and ``scan_in`` inputs and 24 to
65 ps on hold at the ``sw_*`` and ``mac_tx_*`` outputs. Most of it lies in the partition's views: sign-off reads the
flow's views, whose checks are nominal and whose clock-to-output arcs are late only, and the stacked session moves by
nearly the same amounts.

4.3 Resets
----------

The reset pins were compared as in record ``handoff_3``, each with an input delay of 0 on its clock and without its
bound and its hold exception, so the slacks belong to the comparison and not to a budget. The following table gives
the worst slack over the ports of each kind with the release on the rising edge (ps), stacked session and trial.

==============  ========  ===================  ===================
Reset           Check     SS: stacked, trial   FF: stacked, trial
==============  ========  ===================  ===================
``core_rst_n``  recovery  975.3, 969.7         878.3, 880.0
``core_rst_n``  removal   -553.8, -548.5       -321.7, -324.0
``tx_rst_n_P``  recovery  1,328.4, 1,328.9     1,296.7, 1,296.9
``tx_rst_n_P``  removal   -133.8, -131.3       -87.0, -86.1
``rx_rst_n_P``  recovery  1,319.8, 1,320.5     1,295.5, 1,295.8
``rx_rst_n_P``  removal   -125.1, -122.7       -86.3, -85.3
``apb_rst_n``   recovery  10,010.2, 10,009.0   9,882.6, 9,882.2
``apb_rst_n``   removal   -376.0, -372.2       -223.7, -222.2
==============  ========  ===================  ===================

Every reset check reads within 5.7 ps of the stacked session, the removal checks up to 5.3 ps optimistic at SS.
Timed on the flow's partition views, as sign-off does, ``tx_rst_n_P`` and ``rx_rst_n_P`` have no removal check.

4.4 Hold behind the partitions' outputs
---------------------------------------

On the partition's hand-off views the slice itself misses hold at SS, where sign-off's worst hold slack is 13.6 ps:

.. code-block:: text

   Startpoint: u_port_3 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_status_sync.snapshot[221]$_DFF_P_
    277.99  277.99   clock network delay (propagated)
    310.94  588.93 v u_port_3/stat_replays[13] (llr_port)
    594.74  594.74   clock network delay (propagated)
             -14.58   slack (VIOLATED)

The partition's early clock-to-output of ``stat_replays`` is 310.9 ps, and the snapshot register is clocked 316.8 ps
after the partition pin. Sign-off times the path on the late arc of the flow's partition view, which has no early one.
Record ``handoff_3`` measured the partition's min view 4.6 to 5.9 ps early at SS, so flat timing would be about -9 ps
on this path. The three worst hold paths of ``core_clk`` all end on snapshot registers (-14.6 to -9.9 ps). At TT the
stacked session's worst hold is +3.7 ps and at FF -2.6 ps, the scan path inside ``u_status_sync`` that sign-off also
reports at FF.

4.5 Flat timing on a renamed netlist
------------------------------------

To time the slice flat despite section 2, a scratch netlist was written from ``6_final.odb`` after the nets
``scan_out[6]`` and ``scan_out[7]`` had been renamed ``scan_out_core_6`` and ``scan_out_core_7``, and the slice was
extracted again from that database. The netlist differs from ``6_final.v`` in those two names only. The project's
flat timing check then read every loaded net's parasitics and timed the slice with both partitions' netlists and
SPEF. At SS it fails setup and hold:

.. code-block:: text

   func slow setup                                      -19.3 ps   at least 0 ps      FAIL
       worst endpoint u_port_0/u_replay.replay_active$_SDFF_PN0_/D
   func slow hold                                       -11.0 ps   at least 0 ps      FAIL
       worst endpoint u_status_sync.snapshot[221]$_DFF_P_/D

Hold misses on 9 snapshot registers, from -11.0 to -1.4 ps, the path of section 4.4. Flat timing reads it 3.6 ps
better than the partition's min view, a little less than the 4.6 to 5.9 ps by which record ``handoff_3`` found that
view early at SS. Setup misses on two registers of ``u_port_0``, both from ``sw_valid_0`` through the 450 ps core
stream budget: ``replay_active`` by 19.3 ps and ``u_ingress.sw_ready`` by 11.3 ps. Sign-off passes ``sw_valid_0`` by
33.5 ps at the partition pin, and the partition's own sign-off passes ``sw_valid`` by 16.4 ps, each on its own
budget. The trial reads ``sw_valid_0`` at +4.9 ps and the stacked session at +11.4 ps, so the views are 24.2 ps
optimistic on this input against flat timing. The partition's views take their inputs with ideal transitions, while
the slice drives the partition pins through long wires (record ``handoff_2``). That is the likely cause, and it was
not traced.

At FF, flat timing misses hold by 2.6 ps on four scan shift endpoints inside ``u_status_sync`` on ``apb_clk``
(``u_status_sync.status[277]`` SI and three others, -2.6 to -0.0 ps), as sign-off does, and ``core_clk`` holds by
9.6 ps. Setup is timed flat at SS only.

The project's flat clock check on the same netlist passes the insertion and the skew inside the partitions and
fails the core skew across the hierarchy:

.. code-block:: text

   slow insertion core_clk, partition registers         518.5 ps   at most 595.0 ps   PASS
   slow insertion tx_clk_P, partition registers         137.9 ps   at most 350.0 ps   PASS
   slow insertion rx_clk_P, partition registers         145.4 ps   at most 350.0 ps   PASS
   slow skew core_clk across the hierarchy              135.5 ps   at most 100.0 ps   FAIL
       78372 sinks (16 store clock pins), 444.5 ps at g_store[0].u_bank_1.u_ram/clk to 580.0 ps at
       u_status_sync.snapshot[306]$_DFF_P_/CLK

The snapshot registers that miss hold are among the latest ``core_clk`` sinks of the slice.

5 Not done
==========

- The slice's netlist is faulty (section 2), so every plain-sta check of the slice failed and the flat timing check
  could not run on it. The fix of ``port_repair.tcl`` (commit ``60f078f``) has not been built into a layout, and
  flat timing ran on a scratch netlist only (section 4.5).
- The setup optimism of the views on ``sw_valid_0`` against flat timing (section 4.5) was not traced, and no other
  port was compared with flat timing.
- Only func was tried. The shift views were written and read in the checks only.
- The slice's sign-off had written its timing, but its report was not complete at the time of the trial, so no other
  sign-off figure was compared. The report that followed (SIGNOFF FAIL) names the same two loops, and its equivalence
  checks find two inputs of ``u_port_0`` (``st_rdata[171]`` and ``st_rdata[191]``) that differ from the RTL. This
  record did not look into them.
- The GDS and LEF were not checked beyond the LEF's pins and outline. No DRC or LVS was run on the hand-off files.
- ``make handoff`` from a clean build was not run.
