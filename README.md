# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Routed slice](doc/images/llr_slice_routed.png)

The picture shows the routed slice of release 1.4 (release run 7, record `runs/release_7.rst`): the bank pairs and
their buses in the upper row, the eight partitions as hardened blocks below, and the MAC connections along the
south edge. The routed partition of the same run is in `doc/images/llr_port_routed.png`, with its placement density
beside it. The pictures come from the script of `make images-slice-final` and `make images-port-final`
(`scripts/flow_images.tcl`), scaled down.

## Status

**Release 1.4 passes sign-off and its release bars at both levels, and every project check of its release run
passes on its layouts. One item is open: a check added after the run finds 18 of the partitions' input pins driven
beyond the kit's 320 ps slew limit, which neither level's sign-off judges (`signoff/pending`).** Release 1.4 is
commit `7ce3538`, made by release run 7 (record `runs/release_7.rst`). Main differs from it in records and
documents, in the file name under which one project check's failing case logs (commit `dc51e0f`), and in that
slew check (commit `e9e9eff`), with which `make project-checks` fails on release 1.4's layouts.
Every figure below is from release run 7 unless it names another run. Earlier releases are listed in
`runs/runs.rst`.

Release run 7 is one `make signoff` from a clean clone with an empty build folder, but not one uninterrupted run as
release run 5 (release 1.3) was. The clone was made at `8f3e595`, whose code is release run 6's, and moved to
`7ce3538` while the partition routed, before its ECO, the one stage that the change reads. The session that ran the
make ended during the slice's sign-off, after the slice's GDS was written. The make's last two steps, the slice's
sign-off and the project checks, then ran as the make runs them, started by hand in the same clone and build folder,
and rebuilt nothing. `signoff run --release` passes on both levels' layouts of the run.

Release 1.4 mends two defects of release 1.3's RTL. A replay restarted on the NAK that its own cut provoked, without
end, with a peer that replies after one fixed latency. `sw_ready`, `mac_tx_valid` and `mac_tx_restart` were still 1
at the first edge after their reset's assertion. During a replay a NAK now restarts only a frame that the replay has
written whole to the transmit FIFO (every frame up to the reader's while a transmit reset holds the FIFO), the first
NAK of the frame that the replay's start cut restarts nothing, and the three outputs are 0 from the assertion of
their reset (interface specification, sections 4.4 and 2.1). The bench passes at both levels on this RTL, at window
depths 32, 64 and 96, with the runs `nak_fixed_latency` and `reset_edge` that fail on the RTL before, and both
protocol models pass. Release 1.4 also changes the partition's timing views, its floorplan and pins, the slice's
capture-branch tree, the ECO's handling of clock pins that the tree builder leaves on a branch net
(`flow/tcl/clock_hang.tcl`), the cell budget script and the slice's APB allowances. The partition's outline and the
slice's outline are those frozen with the RTL, but several slice pins have moved and the scan chains have changed
(integration notes, sections 2.2 and 7).

| Level | Verdict | Misses |
|---|---|---|
| `llr_port`, release 1.4 | SIGNOFF PASS (27 groups, the locked limits compared); `signoff run --release` PASS (28 groups, the record compared) | none |
| `llr_slice`, release 1.4 | SIGNOFF PASS (29 groups, the locked limits compared); `signoff run --release` PASS (30 groups, the record compared) | none in sign-off; the project's slew check at the partitions' inputs, added after the run, fails (pending) |

Every project check of release run 7 passes on release 1.4's layouts: scan shift at both levels, scan hops, the
four-state run, flat timing in both modes with its load check, the clock budget and the cell budget, each with its
failing case. The slew check at the partitions' input pins, added after the run (`make check-partition-slew`),
fails on them at SS: `test_mode` on 8 of 8 partitions up to 1,435.7 ps, `core_rst_n` on 5 up to 855.4 ps and
`timer_tick` on 5 up to 524.5 ps, against 320 ps. The partition's views carry no transition limit on their inputs,
so the slice's repair never buffered these nets and its sign-off's `electrical` group does not see them. The
hand-off views of both levels were written from the run's final databases, and `make handoff-trial` reads no
failing port at any corner (integration notes, section 9.3).

The table gives the targets against the measured results of release run 7. Figures that rest on the SRAM's
typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | no violation | partition +28.4 ps at SS (func), +135.7 ps TT, +181.0 ps FF, +564.7 ps SS (shift); slice +27.7 ps SS, +174.4 ps TT, +248.8 ps FF, +738.2 ps SS (shift) | sign-off |
| Hold, both modes, SS and FF | no violation | partition +14.3 ps SS, +13.3 ps TT, +9.9 ps FF; slice +29.5 ps SS, +17.2 ps TT, +8.5 ps FF | sign-off |
| Detailed routing | no marker | partition 0, and 0 after its ECO; slice 0, and 0 after each of its two ECO rounds | flow |
| DRC and LVS | clean | partition clean; slice clean (DRC on the windows that the deck draws; LVS traces metal and vias to the cell and partition pins) | sign-off |
| Replay throughput at `sw_*` and `mac_tx_*` | at least 1.0 | 1.0000 and 1.0000 at both levels | bench `workload`, sign-off |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction; model worst case 5 | bench runs, protocol model |
| Full window walk | at most depth + 8 cycles | within the bench's check at depths 32, 64 and 96 | bench `timeout`; depths 64 and 96 on commit `e1db89b` (`doc/verification.rst`, section 3.2) |
| Partition utilization | 62% | 62.3% at the floorplan; 68.7% final | flow and cell budget script |
| Outline | at most 9,415 um2 partition, 140,058 um2 slice (the RTL-freeze outlines) | partition 76.464 x 123.120 um (9,414 um2), 452 rows; slice 611.712 x 228.960 um (140,058 um2); both outlines are at their limits | sign-off |
| Top channels and strips | at most 10 um | widest 9.96 um (bank channel of `u_port_0`), of 20 measured | cell budget script |
| Hold-buffer area | under 8% partition, 10% top | 3.11% partition (2,719 buffers); 1.37% slice (700 buffers, the ECO's own included) | cell budget script |
| SLVT share | at most 35% per level | 3.86% partition, 1.51% slice | cell budget script |
| Skew per domain in the partition | at most 80 ps (core share 40 ps) | core 35.6 ps at SS, 21.4 ps at FF; tx 18.9 ps, rx 20.1 ps at SS | clock budget script, partition scope |
| Core skew across the hierarchy | at most 100 ps | 80.6 ps at SS, from the store SRAM clock pins at 411.1 ps to a `u_port_7` window register at 491.6 ps; 67.1 ps at FF | clock budget script, flat scope |
| Core insertion, slice root to partition flop | at most 595 ps | 491.6 ps at SS, 322.9 ps at FF | same |
| MAC insertion | at most 350 ps | tx 145.8 ps, rx 143.1 ps at SS | same |
| Clock slew at TT | at most 60 ps | partition 40.1 ps; slice 55.0 ps | sign-off |
| Static IR drop | 0.5% partition, 2.5% top, 3% both | partition 0.31% (VDD), 0.35% (VSS); slice 1.82% (VDD), 1.61% (VSS) (estimate: the SRAMs' currents come from their typical-only model); both levels 2.14% VDD, 1.97% VSS | sign-off and cell budget script |
| Power at TT on the workload | reported | partition 10.83 mW; slice 204.8 mW, 196.4 mW of it in the SRAMs (estimate) | sign-off |
| Mutants | 26 of 30, 14 of 20 control | partition 28 and 20, slice 27 and 18 | sign-off |
| Scan shift through every chain | every chain | partition passes (8 chains of up to 1,286 flops); slice passes (8 chains of up to 11,000 flops) | scan shift script |
| Scan hops | none across the slice (175 um) | 147.5 um, none over | scan hop script |
| Flat timing across the hierarchy | no violation | func at SS: setup +18.8 ps, hold +24.0 ps; func at FF: hold +10.0 ps; shift at SS: setup +790.4 ps, hold +32.9 ps; shift at FF: hold +10.1 ps | flat timing script |
| Slew at the partitions' input pins | at most the kit's 320 ps | 18 of 4,560 pins over at SS, worst 1,435.7 ps at `u_port_7/test_mode`; the stream inputs up to 313.8 ps | slew check at partition inputs, after release run 7 |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | partition PASS, slice PASS, every project check of the run PASS, and `signoff run --release` PASS at both | release run 7 |

## Known weaknesses

These were found by reasoning, in reviews or in runs, and are not covered by a passing check of a release yet.

- The slice drives the partitions' `test_mode`, `core_rst_n` and `timer_tick` pins with up to 1,435.7, 855.4 and
  524.5 ps of slew at SS, beyond the kit's 320 ps, and the stream inputs with up to 313.8 ps, where the partition
  was signed off with a `BUFx4_ASAP7_75t_R` at each input. The partition's views carry no transition limit on
  their inputs, so the slice's repair left these nets unbuffered and neither level's sign-off judges them. The
  partition's check tables stop at 320 ps and are extrapolated beyond it. `test_mode` is constant in each mode. The
  fix is a transition limit on the views' inputs and a new slice layout (`signoff/pending`).

- The partition's outline stays at the 452 rows frozen with the RTL. Release 1.4's scan netlist fills it to 62.3% at
  the floorplan, where the target is 62%, and to 68.7% final. Its routed base missed setup by 14.3 ps at SS on the
  `mac_tx_*` outputs, and the ECO's resize closed them (+19.8 ps after it, release run 7), so the partition's setup
  closure rests on the ECO.
- The ECO moves a register clock pin that the tree builder left on a branch net to the nearest leaf below it, which
  delays that register by one leaf stage, and the ECO's hold rounds then mend its hold. The tree builder still hangs
  such pins. Only release run 7's trees have been searched on a routed layout (one pin in the partition, none in the
  slice).
- During a replay, the first NAK of the frame that the replay's start cut, or of an earlier frame, is taken as the
  peer's answer to that cut, and it holds the replay when it names the cut frame. A peer that does not answer every
  error marker, as the bench's random peer does not (it leaves out a repeated NAK of one sequence within 1.5 us),
  has a later NAK taken for the answer instead. When that NAK names the cut frame, the replay waits for the peer's
  next NAK or the timeout.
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
  rounds of release run 7's slice ECO routed in one session to no marker. The cause in the router was not traced.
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
  Most pins differ by the port budgets' references (the MAC budgets count from the ideal edge at the slice, and
  from a partition register flat, 146 ps at SS) and by the reset pins' bounds, which the views' recovery arcs hold
  with the partition's clock latency. Once those and the flat session's under-load are taken out, the MAC ports
  read within 1.8 ps, but the `sw_ready` outputs read up to 18.6 ps optimistic on setup at SS, the `sw_*_P` inputs
  up to 4.0 ps optimistic on hold, and the partitions' `scan_in` pins up to 64.2 ps optimistic on setup. The
  `sw_ready` figure comes from the slow `test_mode` net of the first item: flat, OpenSTA takes the worst slew at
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
| `make project-checks` | Scan shift simulation and scan hop check, four-state run, flat timing with its load check, clock budget, cell budget and slew at the partitions' input pins, each with its failing case |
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
