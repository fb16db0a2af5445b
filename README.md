# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed slice](doc/images/llr_slice_routed.png)

The picture shows the routed slice (run `llr_slice_route_2`, commit `294a091`): the bank pairs and their buses in
the upper row, the eight partitions as hardened blocks below, and the MAC connections along the south edge.

## Status

**The design is not signed off.** The RTL is frozen at window depth 64 (32,718 cells at synthesis, inside the
32 to 96 entries that the requirements accept); after freeze each RTL change needs a reason from a report, a review
or a failing test. Coverage runs in CI (100% of lines and branches at both levels).

Both levels have GDS from the runs `llr_port_route_3` and `llr_slice_route_2` (flow of commit `294a091`, straps
of the partition at 10.8 um). The partition has a whole `signoff run`. The slice's whole run was started and had not
finished when this state landed, so its power, IR, DRC, LVS, gate-level and level checks are not recorded. The slice
routes clean and passes setup at sign-off. The partition's detailed routing leaves 7,357 markers in two patches, and
its static drop is over its share.

One RTL fix came after these runs. The gate-level bench failed with random initial state because the async FIFO's
write state, which has no reset, can power up in `W_DONE` and skip the pointer clear. The RTL now clears the
pointer in `W_DONE` too, and the bench has a random-start run that fails without the fix. The layouts, netlists and
sign-off figures below are from before the fix, so the partition must go through the flow again. Every open item is
listed in `signoff/pending` with its figure.

The table gives the targets against the measured results. Each figure names the run that gave it. Figures that
rest on the SRAM's typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | no violation | partition +25.1 ps; slice passes (the flow's final report read -17.1 ps) | sign-off on `llr_port_route_3`, `llr_slice_route_2` |
| Hold, both modes, SS and FF | no violation | partition +5.1 ps; slice -7.8 ps at SS (1 endpoint), -13.7 ps at FF (24 scan inputs of capture registers) | same |
| Detailed routing | no marker | partition 7,357 markers; slice 0 | same |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | 1.0000 and 1.0000 | bench `workload`, sign-off on `llr_port_route_3` |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction; model worst case 5 | bench runs, protocol model |
| Full window walk | at most 64 + 8 cycles | 65 cycles | bench `timeout` |
| Partition utilization | 62% | 62.7% placed; 68.7% final | `llr_port_route_3` final report |
| Top channels and strips | at most 10 um | bank channel 9.96 um, strips 6.72, 8.10 and 8.64 um | `llr_slice_route_1` |
| Hold-buffer area | under 8% partition, 10% top | partition 4,694 hold buffers and slice 3,184 after the tree; the share from the signed-off netlists is not measured, since the cell budget script reads both levels' sign-off reports and the slice's run had not finished | cell budget script |
| SLVT share | at most 35% per level | not measured in these runs (same reason); partition 5.99% and slice 1.48% in the earlier runs | cell budget script |
| Skew per domain in the partition | at most 80 ps | core 76.5 ps, tx 25.1 ps, rx 24.9 ps at SS; 49.1, 17.8, 7.0 ps at FF | clock budget script on `llr_port_route_3` |
| Core skew across the hierarchy | at most 100 ps | 301.9 ps at SS, registers and SRAM clock pins (miss) | clock budget script on both final layouts |
| Core insertion, slice root to partition flop | at most 595 ps | 630.3 ps at SS to the latest partition register (miss; partition tree 259.5 ps mean) | clock budget script on both final layouts |
| MAC insertion | at most 350 ps | tx 165.7 ps, rx 209.3 ps at SS | clock budget script on both final layouts |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.81% VDD, 0.86% VSS (miss; 0.35% with straps at 5.4 um); slice not measured (its run had not finished) | sign-off |
| Mutants | 26 of 30, 14 of 20 control | PASS at both levels | sign-off |
| Scan shift through every chain | every chain | both routed levels pass, cut chains fail | `check-scan` on `llr_port_route_3`, `llr_slice_route_2` |
| Flat timing across the hierarchy | no violation | func at SS: setup -67.5 ps (101 endpoints into the partitions' ingress registers), hold -7.8 ps; func at FF: hold -13.7 ps; shift passes at SS and FF (hold +32.5 and +2.4 ps) | flat timing script on both final netlists |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | partition: 20 groups pass, IR fails, 6 open; slice: the run had not finished at this landing; routing, equivalence, parasitics, corners, placement, size, grid and design pass, hold and slew are open | `build/signoff` of both runs |

## Known weaknesses

These were found by reasoning or in runs, and are not covered by a failing check yet.

- A receive reset that loses the restart confirmation leaves the port waiting until the next core reset, since the
  request is not repeated. This joins open protocol item F3.
- The ingress does not check frame length. A frame over 511 words, which the core must never send, wraps its
  descriptor's offset.
- `apb_pready` stays 0 for one cycle after the APB reset's release. The interface specification allows no wait
  states once out of reset, and the bench accepts wait states only within 60 ns of the release.
- At the slice the MAC clocks reach no register of the top's own, so their port budgets count from the clock edge
  at the port. Hold on `mac_rx_*_P` and `mac_tx_ready_P` at FF may then be short by the partition's tree delay.
- The slice's scan chains make one hop of about 500 um, from `u_port_7` back to the capture registers of column 0.
- The top's grid drops 32 vias between M6 and M7 where two M7 straps cross bank halo edges (PDN-0110).
- The bench's nine runs take about 39 s together when run alone, close to the 40 s that sign-off aims at; the
  sign-off tool noted 49 to 60 s on a loaded machine.
- The partition's detailed routing leaves 7,357 markers after three passes, three quarters of them at the north-west
  port registers and in the clock-gate cluster of the window and store control (record `llr_port_route_2`).
- The partition's straps at 10.8 um help routing but raise its own static drop to 0.86%, over its 0.5% share; at
  5.4 um the drop was 0.35% and routing was worse. The pitch is not settled.
- Scan stitching can put a change of domain, and so a lockup latch, right after a synchronizer's first stage, which
  the crossing check rejects. The reorder after the tree must keep a first stage's successor in its own domain.
- The ECO stage (`flow/tcl/eco.tcl`) was tested on an earlier routed slice but not run on these layouts, so hold at
  the slice and slew at both levels are not repaired.
- Flat timing sees a setup miss of 67.5 ps into the partitions' ingress registers that the sign-off command, timing
  each level against its budgets, does not see.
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
