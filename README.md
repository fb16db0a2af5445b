# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed slice](doc/images/llr_slice_routed.png)

The picture shows the routed slice of release run 5 (record `runs/release_5.rst`): the bank pairs and their
buses in the upper row, the eight partitions as hardened blocks below, and the MAC connections along the south
edge. The routed partition of main (commit `7ce3538`, release run 7, record `runs/release_7.rst`) is in
`doc/images/llr_port_routed.png`, with its placement density beside it. The pictures come from
`make images-slice-final` and `make images-port-final`, scaled down.

## Status

**Release 1.3 passes sign-off and its release bars at both levels, from one `make signoff`. On main, the partition
passes sign-off in release run 7; main's slice is not signed off.** Release 1.3 is commit `0d82ff6`,
made by release run 5 (record `runs/release_5.rst`): one uninterrupted `make signoff` from a clean clone with an
empty build folder, whose every step passed, and `signoff run --release` passing at both levels. Every figure below
is from release run 5 unless it names another run. Earlier releases are listed in `runs/runs.rst`.

Main has changed since release 1.3 in the partition's RTL, the partition's timing views, the slice's capture-branch
tree, the partition's floorplan, the cell budget script, the slice's APB allowances and the specification's planned
size of the top. Two defects of release 1.3's RTL are mended. A replay restarted on the NAK that its own cut
provoked, without end, with a peer that replies after one fixed latency. `sw_ready`, `mac_tx_valid` and
`mac_tx_restart` were still 1 at the first edge after their reset's assertion. During a replay a NAK now restarts
only a frame that the replay has written whole to the transmit FIFO (every frame up to the reader's while a
transmit reset holds the FIFO), the first NAK of the frame that the replay's start cut restarts nothing, and the
three outputs are 0 from the assertion of their reset (interface specification, sections 4.4 and 2.1). The bench
passes at both levels on this RTL, at window depths 32, 64 and 96, with the runs `nak_fixed_latency` and
`reset_edge` that fail on the RTL before, and both protocol models pass. The ready value is selected last by
`sw_valid`, `sw_sop` and `sw_eop` (commit `6441d01`), and the floorplan keeps the frozen outline.

Release run 7 (record `runs/release_7.rst`) is one `make signoff` from a clean clone with an empty build folder,
at commit `7ce3538`: the clone was made at `8f3e595`, whose code is release run 6's (`e1db89b`), and moved to
`7ce3538` while the partition routed, before its ECO, the one stage that the change reads. Its partition passes
sign-off, with +28.4 ps of setup and +14.3 ps of hold at SS, and `signoff run --release` passes on it (28 groups, the locked limits and the record compared). The ECO now moves
a register clock pin that the tree builder left on a net that drives the tree's leaf buffers to the nearest leaf
below it (`flow/tcl/clock_hang.tcl`). It moved the one register that set the partition's core skew in release run 6,
and the clock budget script's partition scope, run by hand on the final netlist and SPEF, reads 35.6 ps at SS
against the 40 ps share (63.2 ps in release run 6). The slice routed to no marker, and both rounds of its ECO routed to no marker (setup +28.4 ps at SS, hold +29.5 ps at SS and +8.4 ps at FF, clock slew 54.99 ps at TT, on the ECO's own timing); its GDS was written, and every group of its sign-off that had ended by then passed (slack, electrical, structure, LVS, bench among them), but the sign-off had not ended when this was written. So main's slice has no verdict, and the make's
project checks have no result on main's layouts.

Release run 6 (record `runs/release_6.rst`, commit `e1db89b`) signed off the partition before that change; its
slice's ECO was still routing when its session ended.

| Level | Verdict | Misses |
|---|---|---|
| `llr_port`, release 1.3 | SIGNOFF PASS (27 groups); `signoff run --release` PASS (28 groups, the record compared) | none |
| `llr_slice`, release 1.3 | SIGNOFF PASS (29 groups); `signoff run --release` PASS (30 groups, the record compared) | none |
| `llr_port` on main (`7ce3538`, release run 7) | SIGNOFF PASS (27 groups, the locked limits compared); `signoff run --release` PASS (28 groups, the record compared) | none read; the make's project checks have not run (the clock budget's partition scope passes by hand, 35.6 ps) |
| `llr_slice` on main (`7ce3538`, release run 7) | no verdict: GDS written; its sign-off had not ended when the record was written | project checks not run |

Every project check passes on release 1.3's layouts: scan shift at both levels, scan hops, the four-state run,
flat timing in both modes, the clock budget and the cell budget, each with its failing case.

The table gives the targets against the measured results of release run 5 (release 1.3, commit `0d82ff6`).
Figures that rest on the SRAM's typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | no violation | partition +3.8 ps at SS (func), +102.3 ps TT, +139.6 ps FF; slice +12.5 ps SS, +135.4 ps TT, +200.9 ps FF | sign-off, release run 5 |
| Hold, both modes, SS and FF | no violation | partition +10.7 ps SS, +10.0 ps FF; slice +28.1 ps SS, +17.5 ps TT, +8.5 ps FF | sign-off, release run 5 |
| Detailed routing | no marker | partition 0; slice 0, and 0 after each ECO round | flow, release run 5 |
| DRC and LVS | clean | partition clean; slice clean (DRC on the windows that the deck draws; LVS traces metal and vias to the cell and partition pins) | sign-off, release run 5 |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | 1.0000 and 1.0000 at both levels | bench `workload`, sign-off of release run 5 |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction; model worst case 5 | bench runs, protocol model |
| Full window walk | at most depth + 8 cycles | within the bench's check at depths 32, 64 and 96 | bench `timeout`; depths 64 and 96 on commit `e1db89b` (`doc/verification.rst`, section 3.2) |
| Partition utilization | 62% | 62% placed; 68.0% final | release run 5 |
| Outline | at most 9,415 um2 partition, 140,058 um2 slice (the RTL-freeze outlines) | partition 76.464 x 123.120 um (9,414 um2); slice 611.712 x 228.960 um (140,058 um2); both outlines are at their limits | release run 5 |
| Top channels and strips | at most 10 um | widest 9.96 um (bank channel of `u_port_0`), of 20 measured | cell budget script, release run 5 |
| Hold-buffer area | under 8% partition, 10% top | 3.02% partition (2,609 buffers); 0.96% slice (482 buffers, without the ECO's own; 1.31% with them on the build of `b1fdb66`) | cell budget script, release run 5 |
| SLVT share | at most 35% per level | 4.17% partition, 1.55% slice | cell budget script, release run 5 |
| Skew per domain in the partition | at most 80 ps (core share 40 ps) | core 30.9 ps at SS (sign-off); tx 20.7 ps, rx 19.5 ps at SS | sign-off and clock budget script, release run 5 |
| Core skew across the hierarchy | at most 100 ps | 100.0 ps at SS, from the store SRAM clock pins at 423.3 ps to `g_store[0]` capture registers at 523.3 ps; 71.7 ps at FF | clock budget script, release run 5 |
| Core insertion, slice root to partition flop | at most 595 ps | 500.0 ps at SS, 334.6 ps at FF | same |
| MAC insertion | at most 350 ps | tx 148.5 ps, rx 144.7 ps at SS | same |
| Clock slew at TT | at most 60 ps | partition 40.6 ps; slice 56.6 ps | sign-off, release run 5 |
| Static IR drop | 0.5% partition, 2.5% top, 3% both | partition 0.31%; slice 1.62% (estimate: the SRAMs' currents come from their typical-only model); both levels 1.90% VDD, 1.92% VSS | sign-off and cell budget script, release run 5 |
| Power at TT on the workload | reported | partition 10.66 mW; slice 203.6 mW, 195.1 mW of it in the SRAMs (estimate) | sign-off, release run 5 |
| Mutants | 26 of 30, 14 of 20 control | partition 28 and 20, slice 28 and 18 | sign-off, release run 5 |
| Scan shift through every chain | every chain | partition passes (8 chains of up to 1,282 flops); slice passes (8 chains of up to 10,969 flops) | scan shift script, release run 5 |
| Scan hops | none across the slice (175 um) | 152.6 um, none over | scan hop script, release run 5 |
| Flat timing across the hierarchy | no violation | func at SS: setup +10.7 ps, hold +26.7 ps; func at FF: hold +8.9 ps; shift at SS: setup +741.3 ps, hold +31.4 ps; shift at FF: hold +10.6 ps | flat timing script, release run 5 |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | partition PASS, slice PASS, both from one `make signoff` with exit status 0, and `signoff run --release` PASS at both | release run 5 |

The next table gives the figures of main's layouts that release run 7 measured (commit `7ce3538`, record
`runs/release_7.rst`). Targets that only the slice's sign-off or the project checks measure have no figure on main.

| Target | Limit | Measured on main | Run |
|---|---|---|---|
| Setup, both modes | no violation | partition +28.4 ps SS (func), +135.7 ps TT, +181.0 ps FF, +564.7 ps SS (shift); slice +28.4 ps SS and +248.8 ps FF after its ECO (the ECO's own timing) | partition sign-off, release run 7; slice flow |
| Hold, both modes | no violation | partition +14.3 ps SS, +13.3 ps TT, +9.9 ps FF; slice +29.5 ps SS and +8.4 ps FF after its ECO (the ECO's own timing) | partition sign-off, release run 7 |
| Detailed routing | no marker | partition 0, and 0 after its ECO; slice 0, and 0 after each of its two ECO rounds | flow, release run 7 |
| DRC and LVS | clean | partition clean | partition sign-off, release run 7 |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | the `bench` group passes (figure not read into this table) at the partition | bench `workload`, partition sign-off, release run 7 |
| Partition utilization | 62% | 62.3% at the floorplan; not read in release run 7 (68.7% in release run 6) final | release run 7 |
| Outline | at most 9,415 um2 partition | 76.464 x 123.120 um (9,414 um2), 452 rows | release run 7 |
| Skew per domain in the partition | at most 80 ps (core share 40 ps) | core 35.6 ps at SS; tx 18.9 ps, rx 20.1 ps at SS | clock budget script, partition scope, by hand on release run 7's partition |
| Clock slew at TT | at most 60 ps | partition within the limit (`electrical` passes; figure not read) | partition sign-off, release run 7 |
| Static IR drop | 0.5% partition | partition 0.35% (VSS), 0.31% (VDD) | partition sign-off, release run 7 |
| Power at TT on the workload | reported | partition 10.83 mW | partition sign-off, release run 7 |
| Mutants | 26 of 30, 14 of 20 control | partition the `mutants` group passes (counts not read) | partition sign-off, release run 7 |

## Known weaknesses

These were found by reasoning, in reviews or in runs, and are not covered by a passing check of a release yet.

- The partition's core skew on main's layout has been read only by a run by hand of the clock budget script's
  partition scope (35.6 ps at SS in release run 7, against the 40 ps share), not by the make's project checks,
  which run after the slice's sign-off. In release run 6 one register that the tree builder hung on a branch net
  set it at 63.2 ps; the ECO now moves such pins to a leaf (`flow/tcl/clock_hang.tcl`), which delays the moved
  register by one leaf stage, and its hold is mended by the ECO's hold rounds. Only the partition's tree has been
  searched on a routed layout; the slice's tree step of release run 7 had none.
- The ready restructure passed through routing: the path from `sw_eop` to `u_ingress.ready_q` reads +135.4 ps at
  TT and +186.8 ps at FF at the partition's sign-off of release run 6, and is not the worst at SS. An equivalence run outside the
  project matched every register and output of the partition before and after it; the sign-off's own equivalence
  group compares the RTL with the netlist.
- The partition's outline stays at the 452 rows frozen with the RTL. Main's scan netlist fills it to 62.3% at the
  floorplan, where the target is 62%, and not read in release run 7 (68.7% in release run 6) final. The routed base of release runs 6 and 7 missed setup by
  14.3 ps on the `mac_tx_*` outputs before the ECO's resize closed them (+19.8 ps after, release run 7).
- The first NAK of the frame that a replay's start cut is taken as the peer's answer to that cut. A peer that does
  not answer every error marker, as the bench's random peer does not (it leaves out a repeated NAK of one sequence
  within 1.5 us), has a later NAK of that frame taken instead, and the replay then waits for the peer's next NAK or
  the timeout.
- The answer rule's flag stays set for the rest of a replay when the peer answers the start's marker with a NAK of
  an earlier frame, as in the fixed latency run. A later NAK of the cut frame in that replay is then taken for the
  answer and restarts nothing, so the peer's next NAK or the timeout recovers it. No run covers that case.
- The fixed latency run checks that the damaged frame is sent exactly twice. On five of its eight ports the peer's
  answer to the marker arrives with 21 to 26 words of the copy left, where interface section 4.4 leaves the outcome
  free below 24, so the run is stricter than the specification there.

- Core skew across the hierarchy is 100.0 ps at SS in release 1.3, against its 100 ps limit, so the die has no
  room to add skew at the slice's clock pin. The capture branches of the slice's tree are now driven from their
  centre without the tree builder's two extra levels, and padded as a whole (commit `af82e86`). On the placement of
  the build of commit `b1fdb66` this gives 50.8 ps at SS and 45.6 ps at FF at global routing, against 91.3 and
  57.7 ps before, for 114 more hold buffers (record `runs/llr_slice_cts_5.rst`). The slice of the build of commit
  `4889583` routed this tree to no marker, with +22.7 ps of setup and -1.9 ps of hold (one endpoint) at SS ahead of
  its ECO (record `runs/llr_slice_route_7.rst`), but its skew after routing has not been measured. In the build of
  `b1fdb66`, routing moved the SRAM clock pins 21.5 ps earlier at SS, which would leave about 74 ps. Release run 6's slice, with this tree, has not been measured after routing.
- The ECO's detailed routing stopped on DRT-1231 at a scan-enable pin of an unchanged flop in release runs 3, 4 and
  5, and then routed on in a fresh session. The stop comes from routed wire ends that the router cut on their own
  pins at gcell lines, not from an ECO cell. Main routes those nets again with the changed ones and has no fresh
  session, so a router stop fails the stage (commit `70220b2`, record `runs/llr_slice_eco_2.rst`). The cause was
  reproduced on the partition's routed base, not on release run 5's pin, whose databases were not kept. On the
  slice of the build of commit `b1fdb66` both rounds routed in one session to no marker, with 134 more nets
  rerouted in the first round, whose routing took 4,226 s at 4 threads against 2,481 s at 8 before.
- The slice of the build of commit `b1fdb66`, the first on main's views, fails sign-off's `clocks` and
  `electrical` groups on clock slew (its timing groups only were run, in record `runs/boundary_1.rst`):
  `clock_slew_copy_37/A` reads 323.8 ps against 320 ps at SS, and four `u_config_sync.config_hold` clock pins up
  to 60.97 ps against 60 ps at TT. The ECO's leaf split skipped their net. Setup and hold pass there. On the routed
  slice of commit `4889583`, 17 clock pins read up to 66.23 ps at TT before the ECO, on capture and status leaves,
  and the ECO split every net that holds them (record `runs/llr_slice_route_7.rst`). Whether that slice meets the
  slew limits after the ECO is not known, and the SS slew at the inputs of the ECO's split buffers is still judged
  only by sign-off. On release run 6's routed slice, 21 clock pins read up to 69.38 ps at TT before the ECO; the ECO split the 13 nets that hold them, and after its first round the worst is 53.2 ps (record `runs/release_6.rst`). The SS slew at the split buffers' inputs has no sign-off reading on that slice yet.
- The slice's core stream nets are kept from the estimate repairs of its tree and global-routing steps, and only
  the ECO's hold fix on the extraction buffers them. Their hold at the slice rests on the partition's repair and on
  that fix.
- The ECO's repair commands time the global-route estimate once `repair_design` has run. It mends hold and slew on
  the extraction first (driver resize, then a split of the loads), but it sizes nothing for setup on the
  extraction: its size trial is off, since `sta::make_equiv_cells` stopped openroad with signal 11 on the SLVT
  library.
- Release 1.3's slice flow and sign-off timed the partitions on views with late clock-to-output arcs only, the
  output load counted twice and ideal input edges, so its sign-off read the `sw_*_P` inputs' setup 17.2 to 69.7 ps
  optimistic and the `sw_*_P` outputs' hold up to 45.4 ps optimistic against flat timing at SS (records
  `runs/handoff_5.rst` and `runs/handoff_6.rst`). Main writes the partition's views for the slice's flow, sign-off
  and hand-off from one script, with early and late clock-to-output arcs over the clock pin's transition and the
  load, and check tables over the pins' transitions (commits `fdcc32a` and `b1fdb66`, integration notes section
  9). The slice of the build of commit `b1fdb66` reached GDS on them with no routing marker, and sign-off reads
  them as a session on the same views does, within 0.001 ps at every partition pin. Against flat timing the aim of
  2 ps at every partition pin is missed (record `runs/boundary_1.rst`): most pins differ by the port budgets'
  references (the MAC budgets count from the ideal edge at the slice, and from a partition register flat, 146.2 ps
  at SS) and by the reset pins' bounds, which the views' recovery arcs hold with the partition's clock latency.
  Once those are taken out, the `sw_*` and MAC pins read within 1.6 ps, but the `st_*` pins read up to 6.3 ps
  pessimistic on setup and 4.2 ps optimistic on hold, and the scan pins differ by up to 4.3 ps, not traced.
- Release 1.3's flat timing check dropped the coupling capacitance on the partitions' port nodes (OpenSTA's
  `read_spef -path` keeps a coupling cap only on a node of the net being read), 52.7 fF a partition on the outputs.
  Main grounds those caps in a copy of the partition's SPEF and checks the load at every partition pin (commit
  `5787f88`, record `runs/flat_timing_1.rst`). On the build of commit `b1fdb66`, the worst path through the most
  coupled output moves from +205.5 to +200.4 ps of setup at SS, and the whole slice's figures by 0.2 ps at most.
  Neither level's SPEF holds the coupling between the slice's wires and the partition's inner wires, so no flat
  session sees it.
- Release 1.3's cell budget counted only the repair's `hold<N>` buffers, so its slice figure (0.96%, 482 buffers)
  leaves out the ECO's own `eco_hold_<N>` buffers. Main counts both: 1.31% (661 buffers) on the build of commit
  `b1fdb66`.
- The flat timing check reads the kit's sequential libraries, whose clock gates carry a `when` condition on their
  test enable, so in shift, where `scan_en` is held at 1, OpenSTA leaves every register behind a clock gate
  untimed there. Sign-off times them. The boundary table's shift sessions read copies without that condition.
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
| `make abstract-port` | Partition LEF, Liberty views and clock latency for the slice's flow and sign-off, one corner a session |
| `make report-slice-cells` | The slice's own cells by role at synthesis, placement and final; `make report-slice-cells-fails` shows it failing |
| `make check-floorplan-port`, `make check-floorplan-slice` | Floorplan and scan targets on a placed level |
| `make report-port`, `make report-slice` | Cells, area, utilization, SLVT share and slack of a placed level |
| `make gds-port`, `make gds-slice` | Flow of a level through the clock tree, routing, final report and GDS |
| `make signoff` | Both levels from a clean checkout, `signoff run --record` on each (the partition's beside the slice's flow), then `make project-checks`; about five hours at 8 flow threads (release run 5: 4 h 52 min), and a level's FAIL does not stop the later steps |
| `make project-checks` | Scan shift simulation and scan hop check, four-state run, flat timing with its load check, clock budget and cell budget, each with its failing case |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist and numeric SDC of both levels in `build/handoff`, from this build's final databases or from the results folders that `HANDOFF_PORT_FROM` and `HANDOFF_SLICE_FROM` name |
| `make handoff-trial` | The slice's hand-off views timed in plain OpenSTA as the die reads them, and its final database on the partition's flow and hand-off views, at every corner; port-by-port tables against sign-off in `build/handoff_trial`, with no verdict on slack |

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
