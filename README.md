# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed slice](doc/images/llr_slice_routed.png)

The picture shows the routed slice (run `llr_slice_route_4`, commit `7e7f39e`): the bank pairs and their buses in
the upper row, the eight partitions as hardened blocks below, and the MAC connections along the south edge. The
routed partition of run `llr_port_route_4` is in `doc/images/llr_port_routed.png`, with its placement density
beside it. The pictures come from `make images-slice-final` and `make images-port-final`, scaled down.

## Status

**The design is not signed off.** The RTL is frozen at window depth 64 (32,883 cells at synthesis since the async
FIFO fix, inside the 32 to 96 entries that the requirements accept); after freeze each RTL change needs a reason
from a report, a review or a failing test. Coverage runs in CI (100% of lines and branches at both levels).

Both levels were built by `make` from the RTL with the FIFO fix: the partition as run `llr_port_route_4` (flow of
commit `f1b611f`) and the slice on its views as run `llr_slice_route_4` (flow of commit `7e7f39e`, with an M7 pair
on every bank channel and a rebuilt clock tree). Each has GDS and a whole `signoff run`. The partition passes 23
sign-off groups and leaves routing, DRC, LVS and clock slew open, most of them in the window's clock-gate cluster.
The slice passes 23 groups, static drop and gate-level simulation among them, and leaves slack (hold -12.5 ps at FF
on 4 `sw_*` ports), clocks (slew on 14 pins), LVS (17 shorts), DRC and levels open. The previous slice run,
`llr_slice_route_3`, has its own whole run in its record. Every open item is listed in `signoff/pending` with its
figure.

The table gives the targets against the measured results. Each figure names the run that gave it. Figures that
rest on the SRAM's typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | no violation | partition +10.3 ps; slice +5.2 ps | sign-off on `llr_port_route_4`, `llr_slice_route_4` |
| Hold, both modes, SS and FF | no violation | partition +10.0 ps; slice -12.5 ps at FF on 4 endpoints and -1.5 ps at TT on one, from the `sw_sop_P` and `sw_eop_P` ports of columns 4, 6 and 7 to their partition pins, which the ECO's hold repair left (run 3: -4.2 ps) | same |
| Detailed routing | no marker | partition 6,977 markers; slice 398 after the ECO (0 before it) | same |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | 1.0000 and 1.0000 | bench `workload`, sign-off on `llr_port_route_4` |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction; model worst case 5 | bench runs, protocol model |
| Full window walk | at most 64 + 8 cycles | 65 cycles | bench `timeout` |
| Partition utilization | 62% | 62% placed; 67% final | `llr_port_route_4` flow reports |
| Top channels and strips | at most 10 um | bank channel 9.96 um, strips 6.72, 8.10 and 8.64 um | `llr_slice_route_1` |
| Hold-buffer area | under 8% partition, 10% top | 3.10% partition (2,850 buffers), 6.34% slice (3,466 buffers; 4.33% in run 3) | cell budget script on `llr_port_route_4`, `llr_slice_route_4` |
| SLVT share | at most 35% per level | 5.89% partition, 1.41% slice | same |
| Skew per domain in the partition | at most 80 ps | core 80.1 ps at SS (miss by 0.1 ps), 60.0 ps at FF; tx 14.6 and 11.9 ps, rx 15.2 and 4.5 ps | clock budget script on `llr_port_route_4` |
| Core skew across the hierarchy | at most 100 ps | 105.8 ps at SS (miss), from the store SRAM clock pins (477.2 ps) to `u_port_7/u_window.tail_addr[9]` (583.0 ps); 99.8 ps at FF; 169.6 ps at SS in run `llr_slice_route_3` | clock budget script on `llr_port_route_4`, `llr_slice_route_4` |
| Core insertion, slice root to partition flop | at most 595 ps | 583.0 ps at SS | same |
| MAC insertion | at most 350 ps | tx 154.1 ps, rx 196.7 ps at SS | same |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.35% and slice 2.18% on VDD, both pass sign-off; 2.53% over both levels (limit 3%); run `llr_slice_route_3` had 8.78% at the slice | sign-off and cell budget script on `llr_port_route_4`, `llr_slice_route_4` |
| Mutants | 26 of 30, 14 of 20 control | PASS at both levels | sign-off |
| Scan shift through every chain | every chain | both routed levels pass (partition 8 chains up to 1,382 flops, slice 8 chains up to 11,764), cut chains fail | `check-scan` on `llr_port_route_4`, `llr_slice_route_4` |
| Flat timing across the hierarchy | no violation | func at SS: setup -84.2 ps from `mac_tx_ready_P` through the slice's hold buffers into the transmit FIFO's read register, and -66.7 ps from the `sw_*` ports into `u_ingress.sw_ready`; hold passes (+13.9 ps SS, +5.9 ps FF); shift passes (setup +801.4 ps, hold +27.7 and +10.2 ps) | flat timing script on `llr_port_route_4`, `llr_slice_route_4` |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | partition: 23 groups pass, routing, DRC, LVS and clocks open; slice: SIGNOFF FAIL, 23 groups pass, slack (hold -12.5 ps at FF), clocks (slew 75.963 ps at TT on 14 pins), LVS (17 shorts) fail, DRC (712 markers) and levels open | `build/signoff` of `llr_port_route_4`, `llr_slice_route_4` |

## Known weaknesses

These were found by reasoning or in runs, and are not covered by a failing check yet.

- A receive reset that loses the restart confirmation leaves the port waiting until the next core reset, since the
  request is not repeated. This joins open protocol item F3.
- The ingress does not check frame length. A frame over 511 words, which the core must never send, wraps its
  descriptor's offset.
- `apb_pready` stays 0 for one cycle after the APB reset's release. The interface specification allows no wait
  states once out of reset, and the bench accepts wait states only within 60 ns of the release.
- At the slice the MAC clocks reach no register of the top's own, so their port budgets count from the clock edge
  at the port, while the partition counts its own from its registers. The slice's hold repair then puts about
  180 ps of buffers behind `mac_tx_ready_P`, and flat timing misses setup by up to 84.2 ps from that port into the
  transmit FIFO's read register (run `llr_slice_route_4`). Counting the slice's MAC inputs from the partition's
  registers was refused by sign-off's SDC check; a negative minimum input delay on the partition's MAC inputs is
  the remedy not yet tried (constraints page, section 3.1).
- The core stream's budget gives the slice 70 ps from a `sw_*` port to the partition pin (450 and 520 ps), and the
  port's input buffer alone takes 77 ps at SS. Flat timing misses setup into `u_ingress.sw_ready` by up to 66.7 ps (75.1 ps in run `llr_slice_route_3`),
  which neither level sees against its own budgets.
- The slice's scan chains make one hop of about 500 um, from `u_port_7` back to the capture registers of column 0.
- The top's grid drops 32 vias between M6 and M7 where two M7 straps cross bank halo edges (PDN-0110).
- The bench's nine runs take about 39 s together when run alone, close to the 40 s that sign-off aims at; the
  sign-off tool noted 49 to 60 s on a loaded machine.
- The partition's detailed routing leaves 6,977 markers, 4,489 of them in the window's clock-gate cluster, where
  cells fill 95% of the area. The tree builder's `-root_buf BUFx24` applies to every gated net of 15 or 16
  registers, so the block holds 522 BUFx24 (228 um2), 143 of them in the cluster. A probe with a BUFx12f root,
  taken through two detailed-routing passes at 4 threads, left 6,685 markers against the run's 6,464 at the same
  point, so the root buffers are not the cause; the cluster's density is the next suspect.
- The tree builder treats the partition's 152 clock gates as macro sinks and pads the register tree with BUFx24
  delay buffers to match them (17 in run `llr_port_route_4`). In the flat timing of run `llr_port_route_3`, five of
  them in series took 130 ps of the core insertion delay to a partition register.
- The ECO's detailed routing restarts from its first pass after each pin without an access point (DRT-1231), and
  stops after the third. At the slice it leaves about 400 markers (374 in run 3, 398 in run 4), metal spacing
  against the rails and on clock nets with the tree's non-default rule, where the routed base had none.
- Global routing's repair added 1,276 hold buffers at the slice in run `llr_slice_route_4` (249 in run 3), after
  the clock nets were typed CLOCK; the cause has not been traced.
- The slice's 17 LVS shorts (one joining VDD, VSS, a bank write-data pin and a capture register's input) are the
  same nets in runs 3 and 4, so they come from no router marker; their cause has not been traced.
- The slice's sign-off reaches 42 GB of the machine's 47 GB during LVS at `-j 8` (9.5 GB at `-j 4`, 76 minutes);
  a first run at `-j 6` beside other jobs was killed for memory.
- The slice's M7 pair on each bank channel brought its static drop to 2.18%, close under its 2.5% share.
- The ECO's hold repair leaves -12.5 ps at FF on four `sw_sop_P`/`sw_eop_P` ports to their partition pins (run
  `llr_slice_route_4`); why it stops short there has not been traced.
- The slice's tree builder leaves a few leaves over the clock slew limit (75.963 ps at TT on 14 pins) after the
  split of long leaves, which judges the slew estimated at placement.
- `runs/signoff.csv` is written only by a whole `signoff run --record`, so its figures lag a layout until such a
  run ends.
- Verilator simulates two states, so unknowns are judged only by the four-state run, which covers reset and one
  short frame.

## Tools

The project needs the machine's tools on the PATH: `signoff` (the sign-off command, which judges every level),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with its built-in slang front end, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog and KLayout. `make model` needs Debian's `rumur` (`apt-get install rumur`),
and the pictures need `xvfb` and `imagemagick`.

## Use

The test command, which CI runs, is

    make -j3 test NUM_CORES=4

It runs the four-state check of the slice and its failing case, `signoff run --only lock,design,bench,mutants,coverage` at
both levels, the partition flow through placement with the floorplan and scan check (and its failing case) and the
flow's setup check, and `signoff run --early` on the placed partition and on the synthesized slice. Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the retry protocol (rumur), outside CI |
| `make place-port`, `make place-slice` | Flow of a level through detailed placement |
| `make abstract-port` | Partition LEF and Liberty views for the top, one corner a session |
| `make check-floorplan-port`, `make check-floorplan-slice` | Floorplan and scan targets on a placed level |
| `make report-port`, `make report-slice` | Cells, area, utilization, SLVT share and slack of a placed level |
| `make gds-port`, `make gds-slice` | Flow of a level through the clock tree, routing, final report and GDS |
| `make signoff` | Both levels from a clean checkout, `signoff run` on each, then `make project-checks` |
| `make project-checks` | Scan shift simulation, four-state run, flat timing, clock budget and cell budget, each with its failing case |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design: levels, units, clocks, resets, pipeline, memories, decisions |
| `doc/interface.rst` | Ports, registers and behaviour at the boundary of both levels |
| `doc/floorplan.rst` | Outline, pin plan, macro placement and power grid |
| `doc/constraints.rst` | Port budgets of the partition and the reason of each exception |
| `doc/verification.rst` | The slice testbench, its runs and what each covers |
| `doc/protocol_models.rst` | The Murphi models, their sizes and findings |
| `doc/design_review.rst` | The review of the plan and what covers each finding |
| `doc/integration.rst` | What the die must provide |
| `runs/runs.rst` | Table of flow runs, with a record of each run that decided something |
