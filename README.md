# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed slice](doc/images/llr_slice_routed.png)

The picture shows the routed slice (run `llr_slice_route_1`, commit `d11c49e`): the bank pairs and their buses in
the upper row, the eight partitions as hardened blocks below, and the MAC connections along the south edge.

## Status

**The design is not signed off.** The RTL is frozen at window depth 64 (32,718 cells at synthesis, inside the
32 to 96 entries that the requirements accept); after freeze each RTL change needs a reason from a report, a review
or a failing test. Coverage runs in CI (100% of lines and branches at both levels).

The slice is routed with no detailed-routing marker, on partition views written from the partition's global
routing. The partition is routed but not clean: detailed routing stayed near 10,000 markers over four passes, and
the committed flow stops it after passes 0 to 2 (9,512 markers). The partition has no final database, GDS or views
from its routed layout yet, so the slice has no GDS, no power or IR figure and no whole sign-off run. Every open item
is listed in `signoff/pending` with its figure.

The table gives the targets against the measured results. Each figure names the run that gave it. Figures that
rest on the SRAM's typical-only model or on the partition's globally routed views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, slice | no violation | -1.8 ps, one endpoint (`sw_sop_4` into `u_port_4`) | sign-off on `llr_slice_route_1` |
| Hold at SS and FF, slice | no violation | -6.5 ps at SS (one scan path), -12.4 ps at FF (41 `sw_*` inputs) | same |
| Partition, routed | no marker | 9,512 markers after three passes | `llr_port_route_1` |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | 1.0000 and 1.0000 | bench `workload`, commit `5166d87` |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction; model worst case 5 | bench runs, protocol model |
| Full window walk | at most 64 + 8 cycles | 65 cycles | bench `timeout` |
| Partition utilization | 62% | 61.5% placed; 71.7% after the tree and hold repair | `llr_port_place_4`, `llr_port_cts_3` |
| Top channels and strips | at most 10 um | bank channel 9.96 um, strips 6.72, 8.10 and 8.64 um | `llr_slice_route_1` |
| Hold-buffer area | under 8% partition, 10% top | partition 4.72% after the tree (4,626 buffers); slice 3,336 buffers, not yet measured as a share | `llr_port_cts_3`, `llr_slice_route_1` |
| SLVT share | at most 35% per level | partition 5.99% after the tree, slice 1.48% placed | budget script |
| Core skew in the partition | at most 80 ps | 89.7 ps at SS, 71.5 ps at FF after the tree (miss) | budget script on `llr_port_cts_3` |
| Core insertion, slice root to partition flop | at most 595 ps | about 614 ps mean at SS (partition tree 282 ps, slice to pin about 330 ps; miss) | `llr_slice_route_1` |
| MAC insertion | at most 350 ps | partition trees 139 ps (tx) and 185 ps (rx) mean at SS | partition views |
| Static IR drop | 0.5% partition, 2.5% top | not measured: no partition GDS | none |
| Mutants | 26 of 30, 14 of 20 control | partition 28 and 20, slice 28 and 18 | commit `5166d87` |
| Scan shift through every chain | every chain | both placed levels pass; routed netlists not run | `check-scan` |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | not run | none |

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
- The partition's detailed routing does not converge at 72% utilization after the tree and hold repair; the
  flow stops it after three passes with its markers.
- The partition's core tree is about 280 ps at SS, above the 250 ps that the clock plan allots, so the core
  insertion from the slice root misses 595 ps.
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
