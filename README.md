# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed slice](doc/images/llr_slice_routed.png)

The picture shows the routed slice of run `llr_slice_route_4` (commit `7e7f39e`, window depth 64): the bank pairs
and their buses in the upper row, the eight partitions as hardened blocks below, and the MAC connections along the
south edge. No slice has been routed since the window depth went to 32. The routed partition of run
`llr_port_route_5` (commit `73033af`, window depth 32) is in `doc/images/llr_port_routed.png`, with its placement
density beside it. The pictures come from `make images-slice-final` and `make images-port-final`, scaled down.

## Status

**The design is not signed off.** The partition's layout is closed: run `llr_port_route_5` routed to no marker and
passes every layout and timing group of its sign-off run (LVS, DRC, routing, clocks, slack in both modes at SS, TT
and FF, IR). Its sign-off still says FAIL, because the RTL of its commit had a fault in the oversize-frame rule
that the testbench's `protocol` run finds (coverage and gate-level runs fail on it); that fix and the review's
came after the run (commits `5ef8c1e` to `8cf583f`), and the partition has not been rebuilt on them. The slice
was last routed as run `llr_slice_route_4` on the window-depth-64 partition, and its misses stand from that run. A trial of the slice on
run 5's views went through global routing only (`llr_slice_grt_5`). The release run, one `make signoff` from a clean
checkout of both levels, has not been run.

The RTL was reopened once for a batch of changes, each with its test: window depth 32 by the sizing rule (31,673
cells at synthesis, record `llr_port_synth_2`), the open protocol items F3, F4 and F6 closed (restart count,
repeated restart request, sequence span, sop on a walk's edge), a stated outcome for an oversize frame, the exact
APB release timing, and the boundary paths rebuilt for flat timing (a skid select at `mac_tx_*`, a final select on
`sw_*`). Their review found three more faults in the restart and oversize rules (review table, section 3), and the
testbench case of one of them found a fourth, an error marker lost across a core reset; all four are fixed, each
with its case in the `protocol` run. CI runs the bench, coverage and mutants at both levels on the current RTL.

The table gives the targets against the measured results. Each figure names the run that gave it. Figures that
rest on the SRAM's typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | no violation | partition +11.8 ps; slice +5.2 ps | sign-off on `llr_port_route_5`, `llr_slice_route_4` |
| Hold, both modes, SS and FF | no violation | partition +9.0 ps; slice -12.5 ps at FF on 4 `sw_sop_P`/`sw_eop_P` endpoints and -1.5 ps at TT on one | same |
| Detailed routing | no marker | partition 0 (seven passes); slice 398 after the ECO (0 before it) | same |
| DRC and LVS | clean | partition clean; slice 712 DRC markers and 17 LVS shorts, all inside run 4's partitions at their router markers | same |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | 1.0000 and 1.0000 | bench `workload`, sign-off on `llr_port_route_5` |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction; model worst case 5 | bench runs, protocol model |
| Full window walk | at most depth + 8 cycles | within the bench's check at depths 32, 64 and 96 | bench `timeout` |
| Partition utilization | 62% | 62% placed; 68.2% final | `llr_port_route_5` |
| Outline | at most the RTL-freeze outline | partition 76.464 x 123.120 um (9,414 um2, limit 10,117); slice 611.712 x 228.960 um at placement (140,057 um2, limit 146,665) | `llr_port_route_5`, `llr_slice_grt_5` |
| Top channels and strips | at most 10 um | bank channel 9.964 um, strips 6.48 to 8.64 um | `llr_slice_grt_5` |
| Hold-buffer area | under 8% partition, 10% top | 3.10% partition, 6.34% slice (runs 4); run 5's partition has 2,647 hold buffers after global routing and up to 59 more from the ECO, the slice trial 631 through global routing against 3,025 | cell budget script on `llr_port_route_4`, `llr_slice_route_4`; flow logs |
| SLVT share | at most 35% per level | 5.89% partition, 1.41% slice | cell budget script on runs 4 |
| Skew per domain in the partition | at most 80 ps (core share 40 ps) | core 28.7 ps at SS and 16.1 ps at FF; tx 11.9 and 7.7 ps, rx 18.2 and 7.0 ps | clock budget script on `llr_port_route_5` |
| Core skew across the hierarchy | at most 100 ps | 105.8 ps at SS (miss), 99.8 ps at FF | clock budget script on runs 4 |
| Core insertion, slice root to partition flop | at most 595 ps | 583.0 ps at SS (runs 4); the partition's own mean is now 220.7 ps of its 295 ps share | clock budget script on runs 4; sign-off on `llr_port_route_5` |
| MAC insertion | at most 350 ps | tx 154.1 ps, rx 196.7 ps at SS (runs 4); partition alone tx 124.0 ps, rx 129.1 ps (mean) | same |
| Clock slew at TT | at most 60 ps | partition 35.8 ps; slice 75.963 ps on 14 pins | sign-off on `llr_port_route_5`, `llr_slice_route_4` |
| Static IR drop | 0.5% partition, 2.5% top, 3% both | partition 0.37%, slice 2.18%; 2.53% over both levels (runs 4) | sign-off; cell budget script on runs 4 |
| Mutants | 26 of 30, 14 of 20 control | partition 28 and 19, slice 27 and 18 | `signoff run --only mutants` on commit `5b161ea` (CI dry run) |
| Scan shift through every chain | every chain | partition of run 5 passes (8 chains of up to 1,282 flops); slice of run 4 passes | `check-scan-port` on `llr_port_route_5`, `check-scan` on runs 4 |
| Scan hops | none across the slice (175 um) | 463.1 um on run 4; 186.8 um with one hop over in trial 5 | `check-scan-hops` |
| Flat timing across the hierarchy | no violation | -84.2 ps and -66.7 ps setup at SS on runs 4, the two paths that the boundary changes address; not measured since | flat timing script on runs 4 |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | partition: FAIL on coverage and gatesim only (RTL fault of its commit, fixed since); slice: FAIL (run 4) | `llr_port_route_5`, `llr_slice_route_4` |

## Known weaknesses

These were found by reasoning, in reviews or in runs, and are not covered by a passing check yet.

- The partition's layout (run `llr_port_route_5`) is behind `main` by the RTL fixes made after it: the oversize
  frame's sop hold (commit `5ef8c1e`), the review's restart-count, held-word and oversize-walk fixes, and the error
  marker kept owed across a core reset (commit `8cf583f`). Its sign-off function groups fail on the first of these.
- The slice has not been routed on a depth-32 partition. Its slack, clocks, DRC and LVS misses in the table are
  those of run `llr_slice_route_4`; the DRC and LVS ones were traced to the partition's own router markers, which
  run 5 no longer has.
- The slice trial's setup slack after global routing is +0.2 ps; the paths have not been read.
- The slice's hold-buffer count, flat timing and core skew across the hierarchy have not been measured with the new
  port budgets. The budgets were derived from run 4's measured slice paths (constraints document, section 3).
- The slice's timing views as chip integration reads them show hold 5 to 31 ps more optimistic than the slice's
  own sign-off timing; the cause has not been traced (record `handoff_1`).
- The ECO's incremental routing, clock-slew split and pin-access padding were tried on run 4's slice only; at the
  partition the ECO routed 59 cells in one round.
- The slice's bench runs take 42 s together since the review fixes, over the 40 s that sign-off aims at, because
  the first restart request after the power-up clear rises 2,048 core cycles into the wait.
- Three mutant survivors in the FIFO's flush states and the window's clear have no traced reason (verification
  document, section 7); a better test is owed.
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
| `make project-checks` | Scan shift simulation and scan hop check, four-state run, flat timing, clock budget and cell budget, each with its failing case |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist and numeric SDC of both levels in `build/handoff` |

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
