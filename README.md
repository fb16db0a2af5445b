# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed slice](doc/images/llr_slice_routed.png)

The picture shows the routed slice of release run 3 (record `runs/release_3.rst`): the bank pairs and their
buses in the upper row, the eight partitions as hardened blocks below, and the MAC connections along the south
edge. The routed partition of the same layout (release runs 2 and 3 built it alike) is in
`doc/images/llr_port_routed.png`, with its placement density beside it. The pictures come from
`make images-slice-final` and `make images-port-final`, scaled down.

## Status

**The design is not signed off yet.** Release run 3 (record `runs/release_3.rst`) rebuilt both levels from the RTL
in a clean clone, starting from commit `9e7a7b4` and brought forward to `4192455` before each stage that reads a
change, as the record lists. Its make was given in parts, and the slice's ECO failed twice on a router stop before
commit `194225b` let it route on in a fresh session; the rest of the make rule then ran by hand in the same clone.

| Level | Verdict | Misses |
|---|---|---|
| `llr_port` | SIGNOFF PASS (27 groups), and `signoff run --release` PASS (28 groups, the record compared) | none |
| `llr_slice` | sign-off of release run 3 still running at this commit: every group run so far passes (lock, placement, size, grid, structure, design, crossings, lvs, parasitics, electrical, slack, corners, equiv, macros, routing, rtl, constrained, clocks, exceptions, sdc, power, bench, coverage, ir, gatesim, mutants); DRC and the levels check had not ended | not known yet |

Release run 2's slice misses are fixed in this layout: the netlist matches the RTL and every gate-level run
passes (the scan reorder fix), hold and slew pass at every corner (the two-round ECO and its slew fix on the
extraction), and power and IR drop are measured. The project checks of release run 3 pass, flat timing among them
(func at SS setup +10.4 ps, hold +26.7 ps; func at FF hold +8.9 ps; shift passes), except the cell budget, whose
first run failed on its own log pattern and on the slice's sign-off report, which did not exist yet (record
section 6). The slice's hold buffers take 0.95% of its cell area (10.99% in release run 2).

The table gives the targets against the measured results of release run 2. Figures that rest on the SRAM's
typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | no violation | partition +3.8 ps at SS (func), +102.3 ps TT, +139.6 ps FF; slice +12.5 ps SS, +135.4 ps TT, +200.9 ps FF | sign-off, release run 2 |
| Hold, both modes, SS and FF | no violation | partition +10.7 ps SS, +10.0 ps FF; slice -19.4 ps at FF on 14 scan-path endpoints (+18.9 ps after the second ECO round, in sign-off's slack group on a copy of the layout) | sign-off, release run 2 |
| Detailed routing | no marker | partition 0 (8 passes); slice 0 (5 passes), 0 after the ECO | flow, release run 2 |
| DRC and LVS | clean | partition clean; slice clean (DRC on the windows that the deck draws; LVS traces metal and vias to the cell and partition pins) | sign-off, release run 2 |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | 1.0000 and 1.0000 | bench `workload`, partition sign-off of release run 2 |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction; model worst case 5 | bench runs, protocol model |
| Full window walk | at most depth + 8 cycles | within the bench's check at depths 32, 64 and 96 | bench `timeout` |
| Partition utilization | 62% | 62% placed; 68.0% final | release run 2 |
| Outline | at most the RTL-freeze outline | partition 76.464 x 123.120 um (9,414 um2, limit 10,117); slice 611.712 x 228.960 um (140,057 um2, limit 146,665) | release run 2 |
| Top channels and strips | at most 10 um | bank channel 9.96 um, strips 6.48 to 8.64 um | cell budget script, release run 1 (floorplan unchanged) |
| Hold-buffer area | under 8% partition, 10% top | 3.02% partition (2,609 buffers); 10.99% slice (6,149 buffers, miss) | cell budget script, release run 2 |
| SLVT share | at most 35% per level | 4.17% partition, 1.26% slice | cell budget script, release run 2 |
| Skew per domain in the partition | at most 80 ps (core share 40 ps) | core 30.9 ps at SS (sign-off); tx 20.7 ps, rx 19.5 ps at SS | sign-off and clock budget script, release run 2 |
| Core skew across the hierarchy | at most 100 ps | 99.4 ps at SS, from the store SRAM clock pins at 404.7 ps to `g_store[0]` capture registers at 504.0 ps; 71.7 ps at FF | clock budget script, release run 2 |
| Core insertion, slice root to partition flop | at most 595 ps | 486.9 ps at SS, 321.7 ps at FF | same |
| MAC insertion | at most 350 ps | tx 148.5 ps, rx 144.7 ps at SS | same |
| Clock slew at TT | at most 60 ps | partition 40.6 ps; slice 55.4 ps | sign-off, release run 2 |
| Static IR drop | 0.5% partition, 2.5% top, 3% both | partition 0.31%; slice not measured (the workload run fails on the final netlist); 2.18% and 2.53% over both levels on run `llr_slice_route_4` | sign-off, release run 2 |
| Mutants | 26 of 30, 14 of 20 control | partition 28 and 20, slice 28 and 18 | sign-off, release run 2 |
| Scan shift through every chain | every chain | partition passes (8 chains of up to 1,282 flops); slice passes (8 chains of up to 10,965 flops) | scan shift script, release run 2 |
| Scan hops | none across the slice (175 um) | 152.6 um, none over | scan hop script, release run 2 |
| Flat timing across the hierarchy | no violation | func at SS: setup -39.6 ps (`u_port_5/u_ingress.sw_ready`, and -27.8 ps in `u_port_4`; every other port passes), hold +20.1 ps; func at FF: hold -19.4 ps (the slice's own miss); shift passes at SS and FF | flat timing script, release run 2 |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | partition PASS, slice FAIL | release run 2 |

## Known weaknesses

These were found by reasoning, in reviews or in runs, and are not covered by a passing check yet.

- The scan reorder's fix for shared port buffers (commit `e1167a2`) and the ECO's second round have not been built
  into a layout from a clean checkout. At the final commit the partition's tree stage would run again, since the
  reorder script changed, and its result is expected, not known, to be the same.
- Flat setup misses at the core stream of the two middle partitions (`u_port_4` and `u_port_5`) by up to 39.6 ps at
  SS, while each level meets its own budget. The path from `sw_eop_5` carries hold buffers of both levels, two of
  the slice (132.0 ps at SS, from its 20 ps hold margin, now reverted) and one of the partition (100.9 ps).
- The ECO's repair commands time the global-route estimate once `repair_design` has run (on the partition's base,
  the worst path read +9.7 ps there and -20.9 ps on the extraction). The ECO now mends hold on the extraction first,
  but it sizes nothing on the extraction: its size trial is off, since `sta::make_equiv_cells` stopped openroad with
  signal 11 on the SLVT library. The flow's margins (25 ps on the `mac_tx_*` outputs, 25% on slew and capacitance
  after global routing) stand in for it.
- The partition's timing views used by the slice's flow and sign-off carry late clock-to-output arcs only. Flat
  timing of release run 2 reads hold at SS +20.1 ps, so the slice's 20 ps hold margin covers it for now.
- The slice's DRC is judged on the windows that the sign-off deck draws, not on the whole layout.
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
| `make signoff` | Both levels from a clean checkout, `signoff run --record` on each (the partition's beside the slice's flow), then `make project-checks`; about four hours at 8 flow threads, and a level's FAIL does not stop the later steps |
| `make project-checks` | Scan shift simulation and scan hop check, four-state run, flat timing, clock budget and cell budget, each with its failing case |
| `make handoff` | GDS, LEF, Liberty (a view and a min view) and SPEF at each corner, netlist and numeric SDC of both levels in `build/handoff` |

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
