# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed slice](doc/images/llr_slice_routed.png)

The picture shows the routed slice of release 1.5 (release run 8, record `runs/release_8.rst`): the bank pairs and
their buses in the upper row, the eight partitions as hardened blocks below, and the MAC connections along the
south edge. The routed partition of the same run is in `doc/images/llr_port_routed.png`, with its placement density
beside it. The pictures come from the script of `make images-slice-final` and `make images-port-final`
(`scripts/flow_images.tcl`), scaled down.

## Status

**Release 1.5 passes sign-off at both levels, and every project check of its release run passes on its layouts but
the scan hop check, which finds one hop of 226.9 um in the slice against 175 um (`signoff/pending`).** Release 1.5 is commit `d60914f`, made by release
run 8 (record `runs/release_8.rst`). Main differs from it in records and documents, and in a case of the bench's
workload run that catches a slice mutant which survived the run's sign-off (commit `36e6560`). Every figure below is from
release run 8 unless it names another run. Earlier releases are listed in `runs/runs.rst`.

Release run 8 began as one `make signoff` from a clean clone with an empty build folder, but it is not one
uninterrupted run. The partition's layout and views were built at commit `4328e4f`, whose flow inputs are those of
`d60914f`. The make was started again at `2de5ef7` and rebuilt nothing of the partition, and the slice's flow ran
beside the partition's sign-off. That sign-off read the bench of `2de5ef7`, so the make was stopped once the slice's
GDS was written, and its last steps were started by hand at `d60914f`: the partition's sign-off again, with the
bench run `nak_cut_answer`, then the slice's sign-off and the project checks. No layout was rebuilt by hand.

Release 1.5 mends a defect of release 1.4's RTL. During a replay the first NAK of the frame that the replay's start
cut was taken for the peer's answer to the cut, even after the peer had answered the cut with a NAK of an earlier
frame. A later NAK of the cut frame then started no replay, and with a 288-word frame, the store full and the
timeout at 0 the port waited for good. The first NAK of the cut frame or of an earlier frame now answers the cut,
and only one that names the cut frame holds the replay (interface specification, section 4.4). The bench run
`nak_cut_answer` fails on release 1.4's RTL and passes on this one at window depths 32, 64 and 96, and the message
model fails the old rule in its start state without the timeout (protocol models, section 3). Release 1.5 also puts
the kit's 320 ps transition limit on every input of the partition's views, so the slice's repairs buffer the
`test_mode`, `core_rst_n` and `timer_tick` nets and its sign-off judges the partitions' input pins. The outlines are
those of release 1.4. The pins keep their edges and layers, but most have moved within their groups, and the scan
chains have changed (integration notes, sections 2.2 and 7).

| Level | Verdict | Misses |
|---|---|---|
| `llr_port`, release 1.5 | SIGNOFF PASS (27 groups, the locked limits compared); `signoff run --release` PASS (28 groups, the record compared) | none |
| `llr_slice`, release 1.5 | SIGNOFF PASS (29 groups, the locked limits compared); `signoff run --release` started, its verdict not recorded (every group up to `sdc` passed) | none in sign-off; the project's scan hop check fails (pending) |

The project checks of release run 8 pass on release 1.5's layouts: scan shift at both levels, the four-state run,
flat timing in both modes with its load check, the clock budget and the cell budget, each with its failing case.
The scan hop check fails: chain 3 of the slice hops 226.9 um from `u_config_sync.config_hold[0]` in the north
strip to `u_status_sync.status[99]` in a bank channel. The placed database reads 147.3 um at most and the tree
step's database already holds the hop, so it comes from the reorder by clock leaf, whose cause was not traced.
Shift timing passes at sign-off (+689.8 ps of setup at SS). The slice's sign-off judges the partitions' input pins against the kit's 320 ps, now that the views
carry that limit, and passes. Read on its SS extraction, the worst of them are the stream inputs at 266.4 ps
(`u_port_1/sw_data[109]`), `timer_tick` at 237.6 ps, `core_rst_n` at 165.1 ps and `test_mode` at 120.2 ps, where
release 1.4 drove `test_mode` with 1,435.7 ps. The hand-off views of both levels were written from the run's final
databases, and `make handoff-trial` reads no failing port at any corner (integration notes, section 9.3).

The table gives the targets against the measured results of release run 8. Figures that rest on the SRAM's
typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | no violation | partition +2.2 ps at SS (func), +129.2 ps TT, +167.3 ps FF, +546.5 ps SS (shift); slice +24.2 ps SS, +166.8 ps TT, +231.2 ps FF, +689.8 ps SS (shift) | sign-off |
| Hold, both modes, SS and FF | no violation | partition +6.3 ps SS, +9.6 ps TT, +8.0 ps FF; slice +18.4 ps SS, +14.5 ps TT, +6.4 ps FF | sign-off |
| Detailed routing | no marker | partition 0, and 0 after its ECO; slice 0, and 0 after each of its two ECO rounds | flow |
| DRC and LVS | clean | partition clean; slice clean (DRC on the windows that the deck draws; LVS traces metal and vias to the cell and partition pins) | sign-off |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | 1.0000 and 1.0000 at both levels | bench `workload`, sign-off |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction; model worst case 5 | bench runs, protocol model |
| Full window walk | at most depth + 8 cycles | within the bench's check at depths 32, 64 and 96 | bench `timeout`; depths 64 and 96 on commit `e1db89b` (`doc/verification.rst`, section 3.2) |
| Delivery with TIMEOUT 0 when the peer answers a cut with a NAK of an earlier frame | every frame, no walk | every frame delivered at eight latencies from 64 to 300 ns, at depths 32, 64 and 96 | bench `nak_cut_answer` |
| Partition utilization | 62% | 62.4% at the floorplan; 69.0% final | flow and cell budget script |
| Outline | at most 9,415 um2 partition, 140,058 um2 slice (the RTL-freeze outlines) | partition 76.464 x 123.120 um (9,414 um2), 452 rows; slice 611.712 x 228.960 um (140,058 um2); both outlines are at their limits | sign-off |
| Top channels and strips | at most 10 um | widest 9.96 um (bank channel of `u_port_0`), of 20 measured | cell budget script |
| Hold-buffer area | under 8% partition, 10% top | 3.17% partition (2,779 buffers); 1.15% slice (591 buffers, the ECO's own included) | cell budget script |
| SLVT share | at most 35% per level | 3.75% partition, 1.50% slice | cell budget script |
| Skew per domain in the partition | at most 80 ps (core share 40 ps) | core 31.1 ps at SS, 19.8 ps at FF; tx 15.3 ps, rx 15.8 ps at SS | clock budget script, partition scope |
| Core skew across the hierarchy | at most 100 ps | 77.1 ps at SS, from the store SRAM clock pins at 410.6 ps to a `g_store[7]` capture register at 487.7 ps; 59.0 ps at FF | clock budget script, flat scope |
| Core insertion, slice root to partition flop | at most 595 ps | 478.1 ps at SS, 313.2 ps at FF | same |
| MAC insertion | at most 350 ps | tx 151.4 ps, rx 143.1 ps at SS | same |
| Clock slew at TT | at most 60 ps | partition 33.2 ps; slice 54.9 ps | sign-off |
| Static IR drop | 0.5% partition, 2.5% top, 3% both | partition 0.32% (VDD), 0.37% (VSS); slice 1.95% (VDD), 1.62% (VSS) (estimate: the SRAMs' currents come from their typical-only model); both levels 2.27% VDD, 1.98% VSS | sign-off and cell budget script |
| Power at TT on the workload | reported | partition 10.95 mW; slice 205.8 mW, 197.4 mW of it in the SRAMs (estimate) | sign-off |
| Mutants | 26 of 30, 14 of 20 control | partition 28 and 20, slice 26 and 18 | sign-off |
| Scan shift through every chain | every chain | partition passes (8 chains of up to 1,286 flops); slice passes (8 chains of up to 11,000 flops) | scan shift script |
| Scan hops | none across the slice (175 um) | 226.9 um in chain 3, one hop over (miss, pending) | scan hop script |
| Flat timing across the hierarchy | no violation | func at SS: setup +5.8 ps, hold +18.4 ps; func at FF: hold +6.4 ps; shift at SS: setup +758.7 ps, hold +30.4 ps; shift at FF: hold +10.0 ps | flat timing script |
| Slew at the partitions' input pins | at most the kit's 320 ps | within the limit, worst 266.4 ps at SS (`u_port_1/sw_data[109]`) | sign-off `electrical` (judged); figure read on the sign-off extraction |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | partition PASS, slice PASS, every project check of the run PASS but the scan hops, and `signoff run --release` PASS at the partition, not recorded at the slice | release run 8 |

## Known weaknesses

These were found by reasoning, in reviews or in runs, and are not covered by a passing check of a release yet.

- The slice drives the partitions' stream inputs with up to 266.4 ps of slew at SS, within the kit's 320 ps that
  the views now carry, where the partition was signed off with a `BUFx4_ASAP7_75t_R` at each input. The partition
  is timed at the slice by its views, whose check tables span those slews, and flat timing covers its inner paths.
- The partition's outline stays at the 452 rows frozen with the RTL. Release 1.5's scan netlist fills it to 62.4% at
  the floorplan, where the target is 62%. Its routed base missed setup by 15.4 ps at SS on the `mac_tx_*` outputs,
  and the ECO's resize closed them to +2.2 ps (release run 8), so the partition's setup closure rests on the ECO and
  its margin at SS is thin.
- The ECO moves a register clock pin that the tree builder left on a branch net to the nearest leaf below it, which
  delays that register by one leaf stage, and the ECO's hold rounds then mend its hold. The tree builder still hangs
  such pins. Only release runs 7 and 8's trees have been searched on a routed layout (one pin in the partition in run
  7, none in run 8, none in the slice in either).
- During a replay, the first NAK of the frame that the replay's start cut, or of an earlier frame, after the edge
  that follows the start is taken as the peer's answer to that cut, and it holds the replay when it names the cut
  frame. A peer that does not answer every error marker, as the bench's random peer does not (it leaves out a
  repeated NAK of one sequence within 1.5 us), has a later NAK taken for the answer instead. When that NAK names the
  cut frame, the replay waits for the peer's next NAK or the timeout.
- The cut answer run, in which the peer answers a replay's cut with a NAK of an earlier frame, sends frames of 4
  and 288 words at eight reply latencies from 64 to 300 ns. Other frame lengths and latencies of that pattern are
  left to the message model, whose frames are one or two words long.
- The fixed latency run checks that the damaged frame is sent exactly twice. On five of its eight ports the peer's
  answer to the marker arrives with 21 to 26 words of the copy left, where interface section 4.4 leaves the outcome
  free below 24, so the run is stricter than the specification there.
- The ECO's detailed routing stopped on DRT-1231 at a scan-enable pin of an unchanged flop in release runs 3, 4 and
  5, and then routed on in a fresh session. The stop comes from routed wire ends that the router cut on their own
  pins at gcell lines, not from an ECO cell. The ECO now routes those nets again with the changed ones and has no
  fresh session, so a router stop fails the stage (commit `70220b2`, record `runs/llr_slice_eco_2.rst`). Both
  rounds of the slice ECO in release runs 7 and 8 routed in one session to no marker. The cause in the router was not traced.
- The slice's core stream nets are kept from the estimate repairs of its tree and global-routing steps, and only
  the ECO's hold fix on the extraction buffers them. Their hold at the slice rests on the partition's repair and on
  that fix.
- The ECO's repair commands time the global-route estimate once `repair_design` has run. It mends hold and slew on
  the extraction first (driver resize, then a split of the loads), but it sizes nothing for setup on the
  extraction: its size trial is off, since `sta::make_equiv_cells` stopped openroad with signal 11 on the SLVT
  library.
- The slice's flow, sign-off and hand-off read the partition's views from one script, with early and late
  clock-to-output arcs over the clock pin's transition and the load, and check tables over the pins' transitions
  (integration notes, section 9). Against flat timing on release 1.4's layouts, the aim of 2 ps at every partition
  pin is missed (record `runs/boundary_2.rst`), as on the build of commit `b1fdb66` (record `runs/boundary_1.rst`).
  The comparison has not been made on release 1.5's layouts.
  Most pins differ by the port budgets' references (the MAC budgets count from the ideal edge at the slice, and
  from a partition register flat, 146 ps at SS) and by the reset pins' bounds, which the views' recovery arcs hold
  with the partition's clock latency. Once those and the flat session's under-load are taken out, the MAC ports
  read within 1.8 ps, but the `sw_ready` outputs read up to 18.6 ps optimistic on setup at SS, the `sw_*_P` inputs
  up to 4.0 ps optimistic on hold, and the partitions' `scan_in` pins up to 64.2 ps optimistic on setup. The
  `sw_ready` figure comes from release 1.4's slow `test_mode` net, which release 1.5 buffers: flat, OpenSTA takes the worst slew at
  the gate that joins `test_mode` with the synchronized core reset (587.6 ps at its input, 163.3 ps at its output)
  into the path from the reset synchronizer, while the view's arc was measured with the partition's own input
  drive. The other two were not traced. The project's flat timing check passes on those layouts, with +143.0 ps of
  setup at `sw_ready`.
- Neither level's SPEF holds the coupling between the slice's wires and the partition's inner wires, so no flat
  session sees it. The flat timing check grounds the coupling on the partitions' port nodes, which OpenSTA's
  `read_spef -path` would drop, and checks the load at every partition pin (commit `5787f88`, record
  `runs/flat_timing_1.rst`).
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
