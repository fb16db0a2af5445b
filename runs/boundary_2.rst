.. ----------------------------------------------------------------------
.. boundary_2.rst    Partition boundary of release 1.4
.. ----------------------------------------------------------------------

=====================================
Partition boundary table, run 2
=====================================

1 Run
=====

``make boundary-table`` ran in the clone of release run 7, moved on to commit ``5620196`` after the run, on the run's
final databases, the partition's views that the slice's flow and sign-off read, and the slice's sign-off (record
``release_7``). It started at 21:40 UTC and took 14 min 38 s at four sessions of one thread. The method is that of
record ``boundary_1``: each mode at SS and FF is timed on the slice's final database with the partition's views,
as sign-off times it, and flat with both levels' netlists and SPEF, and every figure is views less flat in ps, so
that a positive figure is optimistic in sign-off.

2 Views session against sign-off
================================

The views session gives sign-off's own slacks. At every endpoint at a partition pin or a slice port (7,072 for
setup and 7,048 for hold), it reads within 0.0010 ps of sign-off in both modes at both corners, and its worst setup
and hold equal sign-off's (func SS 27.70 and 29.49 ps, func FF 248.79 and 8.53 ps).

3 Results
=========

As on the build of commit ``b1fdb66``, no mode or corner meets the aim of 2 ps at every partition pin:

.. code-block:: text

   func   SS  setup  9824 pins  227.67 at u_port_0/core_rst_n  6161 over 2 ps;  less ref. 227.67  1488 over
   func   SS  hold   9800 pins  127.51 at u_port_5/mac_tx_data[238]  3128;   less ref.  60.17 at u_port_5/scan_in[1]  669
   func   FF  setup  9824 pins  179.30 at u_port_0/core_rst_n  5404;         less ref. 179.30  690
   func   FF  hold   9800 pins   79.99 at u_port_5/mac_tx_data[238]  5029;   less ref.  52.12 at u_port_5/scan_in[1]  273
   BOUNDARY AIM FAIL: 0 of 8 checks with every partition pin within 2 ps

The following table gives views less flat at the slice's ports in func, with the port budgets' references and the
flat session's under-load on the partition's port nodes taken out (ps). The ports of the APB and the slice's scan
ports read within 0.0 and 1.1 ps in both.

==================  ==============  ==============  ==============  ==============  ================
Ports               Setup SS        Hold SS         Setup FF        Hold FF         B1FDB66, SS
==================  ==============  ==============  ==============  ==============  ================
``sw_*_P`` in       -4.0 to +1.3    -1.7 to +4.0    -3.8 to +1.9    -2.0 to +3.7    -0.1 to +1.1,
                                                                                    -1.4 to -0.2
``sw_*_P`` out      -3.2 to +18.6   -4.7 to +1.5    -1.4 to +13.3   -5.0 to +1.6    -2.0 to +0.0,
                                                                                    -1.6 to +1.5
``mac_tx_ready_P``  +0.2 to +0.3    -0.4 to -0.3    +0.1            -0.3 to -0.2    +0.2 to +0.3,
                                                                                    -0.3
``mac_tx_*_P`` out  -1.1 to +1.8    +0.3 to +1.1    -0.9 to +0.3    +0.2 to +0.7    -0.9 to -0.3,
                                                                                    +0.3 to +1.1
``mac_rx_*_P``      +0.8            -1.3 to -1.2    +0.6 to +0.7    -1.0 to -0.9    +1.1 to +1.2,
                                                                                    -1.6
==================  ==============  ==============  ==============  ==============  ================

4 Findings
==========

- The ``sw_ready`` outputs read up to 10.4 ps optimistic on setup at SS as measured (``u_port_7/sw_ready``: views
  177.32, flat 166.93 ps), and 18.6 ps once the core reference's share is taken out. On the build of commit
  ``b1fdb66`` these outputs read within 0.0 ps. Their worst setup is +150.4 ps in sign-off and +143.0 ps flat, so
  neither check is near its limit. Release 1.4's ``sw_ready`` is the ready register gated by the core reset's
  synchronized level (``rtl/llr_ingress.sv``), and the worst path starts at the synchronizer's second stage in
  both sessions. Section 5 traces the difference.
- The ``sw_*_P`` inputs read up to 4.0 ps optimistic on hold at SS (3.5 ps as measured, at ``u_port_4/sw_sop``),
  against 1.1 ps on the build of commit ``b1fdb66``. The worst input hold is +79.7 ps in sign-off and +81.2 ps flat
  at SS, and +8.5 and +19.2 ps at FF.
- The partitions' ``scan_in`` pins, where the chains pass from one partition to the next, read up to 64.2 ps
  optimistic on setup and 60.2 ps pessimistic on hold (``u_port_5/scan_in[1]``), against 3.7 and 4.2 ps on the
  build of commit ``b1fdb66``. The worst such pin agrees within 8 ps in both sessions (hold 71.38 views, 72.84 ps
  flat at SS), and the slice's own ``scan_in`` ports read within 1.1 ps. The cause was not traced.
- The reset pins and the MAC budgets' references differ as in record ``boundary_1``. The partition's inner pins
  differ by amounts close to that record's: the ``st_*`` outputs up to 11.5 ps optimistic on setup at FF (9.9 ps
  in that record) and 7.5 ps pessimistic on hold at SS (4.7 ps).

5 Trace of ``sw_ready``
=======================

Scratch sessions after the table (views and flat at func SS, on the same inputs, not committed) reported the path
through ``u_port_7/sw_ready``. Flat, the path from ``u_core_reset.stage_second`` passes the AOI21 that joins the
synchronized reset with the inverted ``test_mode``, and takes that gate's worst output slew:

.. code-block:: text

   1.71   37.75   75.19  566.00 v u_port_7/u_core_reset.stage_second$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
   1.24  163.32   16.99  583.00 ^ u_port_7/_30120_/Y (AOI21x1_ASAP7_75t_SL)
   9.06   81.59   88.37  671.37 ^ u_port_7/_51500_/Y (AND2x2_ASAP7_75t_R)
   pin u_port_7/_30120_/A1 net u_port_7/_11999_ slew_max_rise 587.641663 slew_max_fall 536.004089
   pin u_port_7/_30120_/A2 net u_port_7/_10009_ slew_max_rise 36.543507 slew_max_fall 37.748104

``_11999_`` is the inverter output of the partition's ``test_mode`` input. OpenSTA keeps one worst slew at a pin,
so the slow ``test_mode`` edge sets the gate's output slew for the reset path too, and the AND2 after it sees a
163 ps input edge. The view's arc was measured with the partition's own input drive. The views session arrives at
``u_port_7/sw_ready`` at 713.14 ps, the flat session at 730.47 ps. That led to the slew at every
partition input pin in the views session: the slice drives ``test_mode`` with up to 1,435.7 ps at SS,
``core_rst_n`` with up to 855.4 ps and ``timer_tick`` with up to 524.5 ps, beyond the kit's 320 ps, and no check
saw it, since the partition's views carry no transition limit on their inputs. ``make check-partition-slew``
now judges those pins (commit ``e9e9eff``) and fails on release 1.4.

6 Not done
==========

The ``sw_*_P`` inputs' hold and the partitions' ``scan_in`` pins of section 4 were not traced, and no view or flow
script was changed.
