# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed slice](doc/images/llr_slice_routed.png)

The picture shows the routed slice of the release run (record `runs/release_1.rst`): the bank pairs and their
buses in the upper row, the eight partitions as hardened blocks below, and the MAC connections along the south
edge. The routed partition of the same run is in `doc/images/llr_port_routed.png`, with its placement density
beside it. The pictures come from `make images-slice-final` and `make images-port-final`, scaled down.

## Status

**The design is not signed off.** Release 1.0 is commit `342d476`. The release run, one `make signoff` from a
clean clone (record `runs/release_1.rst`), built the partition from commit `171014e`, whose partition inputs are
the same, and the slice from `342d476`. Both levels' sign-off says SIGNOFF FAIL, on the misses listed below, and
every miss is in `signoff/pending` with its figure and cause. The slice's DRC, LVS and clocks groups failed only
because their pending rows from run `llr_slice_route_4` had nothing left to hold, and those rows are gone. The layouts themselves are clean: both levels route to no marker and pass DRC, LVS,
routing and the power grid at sign-off.

| Level | Verdict | Misses |
|---|---|---|
| `llr_port` | SIGNOFF FAIL | setup -8.2 ps at SS on 16 `mac_tx_data` outputs; slew 344.9 ps (limit 320) on 24 scan-enable pins; record figures still those of run `llr_port_route_5` |
| `llr_slice` | SIGNOFF FAIL | netlist fault at `scan_out[6]` and `[7]` (structure, equivalence with the RTL and the synthesised netlist, every gate-level run, and with them power and IR, which were not measured); hold -2.6 ps at FF on 4 scan-path endpoints; slew 327.2 ps on one pin; record figures still those of run `llr_slice_route_4`; levels (the partition's FAIL) |

The partition's two timing misses and the slice's hold and slew misses share one cause: the timing ECO's repair
commands stop timing the extracted parasitics after `repair_design`, so the ECO saw neither the setup misses nor
the long scan-enable wire (record `release_1`, section 2). The slice's structure, equivalence and scan shift
misses share another: the scan output buffers left the ports' names on the chains' nets, and the written netlist
joins two buffers to their own outputs. Both causes are traced. The second is fixed in commit `60f078f`, which no
layout has been built with yet; the first is not fixed.

The table gives the targets against the measured results of the release run. Figures that rest on the SRAM's
typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | no violation | partition -8.2 ps at SS (func), +98.6 ps TT, +153.3 ps FF; slice +3.2 ps SS, +149.5 ps TT, +228.3 ps FF | sign-off, release run |
| Hold, both modes, SS and FF | no violation | partition +10.1 ps SS, +9.8 ps FF; slice -2.6 ps at FF on 4 scan-path endpoints | sign-off, release run |
| Detailed routing | no marker | partition 0 (14 passes); slice 0 (7 passes), 0 after the ECO | flow, release run |
| DRC and LVS | clean | partition clean; slice clean (DRC on the 286 of 1,426 windows that the deck draws; LVS traces metal and vias to the cell and partition pins) | sign-off, release run |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | 1.0000 and 1.0000 | bench `workload`, sign-off of the release run |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction; model worst case 5 | bench runs, protocol model |
| Full window walk | at most depth + 8 cycles | within the bench's check at depths 32, 64 and 96 | bench `timeout` |
| Partition utilization | 62% | 62% placed; 68.1% final | release run |
| Outline | at most the RTL-freeze outline | partition 76.464 x 123.120 um (9,414 um2, limit 10,117); slice 611.712 x 228.960 um (140,057 um2, limit 146,665) | release run |
| Top channels and strips | at most 10 um | bank channel 9.96 um, strips 6.48 to 8.64 um | cell budget script, release run |
| Hold-buffer area | under 8% partition, 10% top | 3.09% partition (2,677 buffers), 1.22% slice (618) | cell budget script, release run |
| SLVT share | at most 35% per level | 4.13% partition, 3.20% slice | cell budget script, release run |
| Skew per domain in the partition | at most 80 ps (core share 40 ps) | core 27.3 ps at SS and 20.1 ps at FF; tx 12.0 and 7.8 ps, rx 20.1 and 8.5 ps | clock budget script, release run |
| Core skew across the hierarchy | at most 100 ps | 135.5 ps at SS (miss), from the store SRAM clock pins at 444.5 ps to `u_status_sync.snapshot[306]` at 580.0 ps; 67.4 ps at FF | clock budget script on the release layout with two nets renamed |
| Core insertion, slice root to partition flop | at most 595 ps | 518.5 ps at SS, 333.3 ps at FF | same |
| MAC insertion | at most 350 ps | tx 137.9 ps, rx 145.4 ps at SS | same |
| Clock slew at TT | at most 60 ps | partition 37.7 ps; slice 55.6 ps | sign-off, release run |
| Static IR drop | 0.5% partition, 2.5% top, 3% both | partition 0.32%; slice not measured (the workload run fails on the final netlist); 2.18% and 2.53% over both levels on run `llr_slice_route_4` | sign-off, release run |
| Mutants | 26 of 30, 14 of 20 control | partition 28 and 20, slice 28 and 18 | `signoff run --only mutants`, release run and CI dry run on `a997644` |
| Scan shift through every chain | every chain | partition passes (8 chains of up to 1,282 flops); slice fails on the netlist fault (two drivers on `scan_out[7]`); on the copy with the two nets renamed, all 8 chains of 10,867 to 10,966 flops pass | scan shift script, release run and the renamed copy |
| Scan hops | none across the slice (175 um) | 176.6 um, one hop over | scan hop script, release run |
| Flat timing across the hierarchy | no violation | func at SS: setup -19.3 ps (`sw_valid_0` into `u_port_0/u_replay.replay_active`), hold -11.0 ps (`u_status_sync.snapshot[221]`); func at FF: hold -2.6 ps; shift passes at both corners | flat timing script on the release layout with two nets renamed |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | partition FAIL, slice FAIL | release run |

The release netlist of the slice can't be read by the flat timing and clock budget scripts, since two of its nets
carry a port's name (14 loaded nets without parasitics). Those rows come from a copy of the release database in
which the two nets were renamed (`scan_out_chain_6` and `_7`) and the netlist and parasitics were written again,
with no change to any cell or wire (record `release_1`, section 6).

## Known weaknesses

These were found by reasoning, in reviews or in runs, and are not covered by a passing check yet.

- The timing ECO's `repair_design` and `repair_timing` stop timing the extracted parasitics once `repair_design`
  has run (EST-0027), so the ECO is blind to misses that come from the routed wires. Two attempts to size drivers
  on the extracted values first did not close the partition's setup miss (record `release_1`, section 5).
- The partition's timing views used by the slice's flow and sign-off (`scripts/flow_abstract.tcl`) carry late
  clock-to-output arcs only, so the slice's hold repair sees partition outputs late. Flat timing then misses hold
  by 11.0 ps at SS on the status synchronizers, which the slice's own sign-off does not show. The hand-off views
  have early arcs in a min view (record `handoff_3`), the flow's views do not.
- The boundary budgets of the core stream leave flat setup 19.3 ps short from `sw_valid_0` into the partition's
  replay state at SS.
- The slice's placement hook moves cells that global placement leaves over the partitions to the north strip.
  It lengthened one scan hop to 176.6 um, 1.6 um over the limit.
- The fix of the scan output buffers (commit `60f078f`) has not been built into a layout.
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
| `make signoff` | Both levels from a clean checkout, `signoff run` on each, then `make project-checks`; about five hours at 8 threads, and a level's FAIL does not stop the later steps |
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
