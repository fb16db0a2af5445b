.. ----------------------------------------------------------------------
.. llr_slice_route_4.rst    Slice on partition run 4, grid and tree fixes
.. ----------------------------------------------------------------------

=====================================
llr_slice detailed routing, run 4
=====================================

1 Run
=====

The slice was built by ``make gds-slice`` at 8 threads, from synthesis on, on the views of partition run
``llr_port_route_4``, with the flow of commit 7e7f39e, in a separate checkout whose partition results were those
of the main build. The changes against run ``llr_slice_route_3`` came from that run's sign-off and from probes of
its databases:

- Power grid: M7 pairs at 9.558 um, an eighth of the column width, with one pair on the centre line of each bank
  channel. At 10.8 um the bank channel of column 1 held no M7 strap, and sign-off read 8.78% of static drop on VDD
  there.
- Bank clock: the driver of the two bank clock pins sits in the north strip beside them, a ``BUFx12f``. In the
  store channel, 88 um away, a ``BUFx4`` drove them at 226 to 323 ps of slew (SS), and the routed wire was 81 ps
  faster than the tree step's estimate.
- Clock nets typed CLOCK: the nets that the slice's scripts make (trunk, drops, branches, pads) were SIGNAL nets,
  and the parasitics estimate gave them the signal wire figures (32 ohm/um) instead of the clock figures of M5
  (19). Probed on run 3's tree database, typing them CLOCK moved the bank driver's estimated arrival from 401.9 to
  351.7 ps at SS, against 356.7 ps routed.
- Tree builder: ``BUFx8`` and ``BUFx12f``, leaf clusters of up to 16 registers within 60 um.
- Long leaves: each clock net whose register clock pins are estimated over 70 ps of slew at SS is split by place
  before padding, one ``BUFx12f`` a group of loads within 40 um.

A first attempt of this run also counted the slice's MAC input budgets from the partition's clock pin plus its
latency; the CI dry run's early slice check failed sign-off's SDC check on it (the written minimum must be at most
0 ps), and the run was restarted from synthesis without it (constraints page, section 3.1).

2 Flow
======

The grid step placed the M7 pairs as planned:

.. code-block:: text

   [INFO FLW-0944] M7 pairs at a pitch of 9.558 um from an offset of 8.514 um

The tree step split 28 clock nets (APB, status and configuration leaves) into 114 groups, and padded the leaves
with the trunk estimated on clock wire figures, which put every target about 48 ps earlier than in run 3:

.. code-block:: text

   [INFO FLW-0963] clknet_4_6_0_apb_clk_regs: 16 loads in 5 places, 168.1 ps of clock slew, one buffer a place
   [INFO FLW-0961] core_clock_bank_0: 1 leaves, 9 pads, leaves at 498.5 to 498.5 ps against 510.7 ps
   [INFO FLW-0961] core_clock_north: 2 leaves, 36 pads, leaves at 534.1 to 534.5 ps against 529.8 ps
   [INFO FLW-0961] core_clock_store_2: 48 leaves, 126 pads, leaves at 513.0 to 544.7 ps against 530.0 ps
   [INFO RSZ-0032] Inserted 1749 hold buffers.

The largest clock-pin slew on the tree database, with placement parasitics, was 69.0 ps at SS over 5,710 clock
pins, and 55.0 ps at the bank pins (run 3's routed layout: 198.44 ps at TT at sign-off).

Global routing's repair added 1,276 hold buffers on 1,180 endpoints (run 3: 249), which has not been traced.
Detailed routing converged in 44 minutes (passes 0 to 6: 10,655, 1,664, 1,133, 37, 3, 3, 0 violations).

The ECO then found, on the extracted routed layout:

.. code-block:: text

   ECO before slow: setup worst 5.7 ps, total 0.0 ps, 0 failing; hold worst 13.1 ps, ...
   ECO before fast: setup worst 239.5 ps, ...; hold worst -11.9 ps, total -66.1 ps, 30 failing; ...
   ECO: 448 cells added, 0 resized, 894 nets to reroute
   ECO: detailed routing ends with 398 violations
   ECO after slow: setup worst 4.4 ps, total 0.0 ps, 0 failing; hold worst 13.9 ps, ...
   ECO after fast: setup worst 239.5 ps, ...; hold worst -12.2 ps, total -21.1 ps, 4 failing; ...

The four hold misses are the ``sw_sop`` and ``sw_eop`` ports of columns 4, 6 and 7 to their partition pins, down
to -12.2 ps at FF. The router stopped once on a pin without an access point (DRT-1231, a scan-enable pin of a
capture register) and routed again from its first pass; it stood at 398 violations at its end, 363 of them metal
spacing, 190 against VDD or VSS and many on clock nets with the tree's non-default rule. The routed base before the
ECO had none.

The flow's final report read a static drop of 0.80% on VDD and 0.72% on VSS (run 3: 11.18% and 0.88%).

The final layout holds 27,918 cells of the slice's own (3,988.0 um2 without taps and fill), 3,466 of them hold
buffers: 1,749 after the tree, 1,276 after global routing and 441 in the ECO.

3 Sign-off
==========

``signoff run signoff/llr_slice.toml -j 8 --record`` on the GDS, run from the separate checkout (output
``build/signoff/llr_slice`` there, 41 minutes). From that checkout no locked limits were in reach, so the lock group
was N/A in the run; ``signoff lock`` from the project's own checkout, whose locked files are the same, gave LOCK
PASS. The sign-off process reached 42 GB of the machine's 47 GB while LVS ran (9.5 GB at most at -j 4 in run 3), and
the kernel ended a flat timing run beside it, which was run again afterwards. Pending rows for the groups whose
outcome the changes could move (slack, clocks, IR, LVS) were left out of the run, so that each shows its own
verdict:

.. code-block:: text

   SIGNOFF FAIL llr_slice (not signed off): 23 passed; failed: lvs, slack, clocks; open: drc, levels;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

Against run ``llr_slice_route_3``:

- ir passes: 2.18% on VDD (15.3 mV) against a limit of 2.5%, from 8.78%.
- clocks: clock slew at TT 75.963 ps on 14 of 5,678 pins (from 198.44 ps on 435), the worst at
  ``u_status_sync.status[366]``; port skew of core_clk passes at 49.3 ps (from 69.1 ps).
- slack: setup +5.2 ps (func, SS); hold -12.5 ps at FF on 4 of 20,102 endpoints, the ``sw_sop`` and ``sw_eop``
  ports of columns 4, 6 and 7 to their partition pins, and -1.5 ps at TT on one (run 3: -4.2 ps at FF on 4).
- lvs: the same 17 shorts between the same nets as in run 3, so they come from neither run's router markers.
- drc: 712 markers in the same 9 rules (M4.S.2 198, V4.S.1-2-3 182, M5.S.2 164, M4.AUX.3 94, M4.S.1 38,
  V5.S.1-2-3 20, M6.S.2 12, V3.W.1 3, V3.S.2 1), along the partitions' north edge and inside the partitions.
- levels: the partition's report (run ``llr_port_route_4``) says FAIL.
- gatesim, sdc, constrained, exceptions, goals and the other groups pass.

Figures: 216.1 mW (the banks' typical-only model most of it), wire 740,835 um, core_clk mean arrival at the
slice's registers 518.5 ps at SS.

4 Project checks
================

From the separate checkout, on this run's final layout and partition run ``llr_port_route_4``:

- Scan shift: all 8 chains pass (11,764 flops at most, 18 to 26 lockup latches).
- Cell budget: hold-buffer area 6.34% at the slice (3,466 buffers, 252.7 of 3,988.0 um2) and 3.10% in the partition,
  SLVT 1.41% and 5.89%, widest channel 9.96 um, static drop over both levels 2.53% on VDD and 2.18% on VSS (limit
  3%): CELL BUDGET PASS.
- Clock budget: core insertion 583.0 ps at SS (limit 595), tx 154.1 and rx 196.7 ps; core skew in a partition 79.3
  ps flat; core skew across the hierarchy 105.8 ps at SS (limit 100), from the SRAM clock pins at 477.2 ps to
  ``u_port_7/u_window.tail_addr[9]`` at 583.0 ps, and 99.8 ps at FF (pass). Run 3 read 169.6 and 107.3 ps, with the
  SRAM pins at 426.8 ps. The partition alone still reads 80.1 ps of core skew at SS (limit 80).
- Flat timing: func at SS, setup -84.2 ps into ``u_tx_fifo.rd_data`` from ``mac_tx_ready_P`` (the slice's MAC
  budgets count from the port edge, the partition's from its registers; constraints page, section 3.1), and -66.7 ps
  from the ``sw_*`` ports into ``u_ingress.sw_ready`` (run 3: -75.1 ps), hold +13.9 ps; func at FF, hold +5.9 ps
  (run again after sign-off, see section 3); shift at SS setup +801.4 ps, hold +27.7 ps; shift at FF hold +10.2 ps.