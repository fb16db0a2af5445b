# MURRE-LLR

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. One slice, `llr_slice`, serves eight
200G ports through eight hardened copies of the port partition `llr_port`. Each partition stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top holds the sixteen 256x256 store
SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is built
in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

![Placed slice](doc/images/llr_slice_placement.png)

The picture shows the placed slice: the bank pairs above their partitions, which are hardened blocks here
(run `llr_slice_place_4`).

## Status

The RTL, the testbench, the protocol models and the constraints of both modes are in place, and both levels are
placed at full size on the designed floorplan. Clock trees, routing, GDS and a whole sign-off run are not done yet,
so **the design is not signed off**. Nothing below comes from a routed layout.

The table gives the targets against the measured results. Each figure names the run that gave it. Figures of
placed runs rest on placement parasitics and on the SRAM's typical-only model, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, placed setup at SS with OCV and uncertainty | 1.000 ns, WNS at least -50 ps at placement | partition +52.3 ps, slice +45.3 ps | `llr_port_place_4`, `llr_slice_place_4` |
| Hold at FF | no violation | not measured: no clock tree yet (placed, ideal clocks: partition -0.1 ps, slice +15.3 ps) | same |
| Replay throughput at `sw_*` | at least 1.0 word per cycle | 1.0000 | bench `workload`, commit `724089c` |
| Replay throughput at `mac_tx_*` | at least 1.0 word per MAC cycle with ready | 1.0000 | bench `workload`, commit `724089c` |
| NAK to first replay read capture | at most 6 core cycles | 4 to 5 by construction (read on `st_*` 2 to 3 cycles after the NAK, asserted in the RTL at 4); model worst case 5 | bench runs, protocol model |
| Full window walk | at most 64 + 8 cycles | 65 cycles (first `sw_nak` 2 cycles after the start) | partition notes, bench `timeout` |
| Partition utilization | 62% | 61.5% (cells and taps over the core, placed) | `llr_port_place_4` |
| Partition size | about 26,000 cells | 32,718 cells at synthesis, 32,563 placed, depth 64 (open, see `runs/llr_port_synth_1.rst`) | `llr_port_synth_1` |
| Top channels and strips | at most 10 um | bank channel 9.96 um, strips 6.72, 7.02 and 8.64 um | `llr_slice_place_4` |
| SLVT share | at most 35% per level | partition 6.7%, slice 1.5% (placed) | `llr_port_place_4`, `llr_slice_place_4` |
| Hold buffers | under 8% partition, 10% top | not measured: no clock tree or hold repair yet | none |
| Clock skew and insertion | 80 / 100 ps skew, 350 / 595 ps insertion | not measured: no clock tree yet | none |
| Static IR drop | 0.5% partition, 2.5% top | not measured: no routed layout | none |
| Mutants (sign-off) | 85% of 30, 70% of 20 control | partition 26 of 30 and 19 of 20; slice 26 of 30 and 17 of 20 | `make test`, commit `42e134a` |
| Whole sign-off run, both modes | SIGNOFF PASS at every level | not run | none |

What is open is listed in `signoff/pending` (sign-off items) and in the design specification (open protocol
items F3, F4 and F6 from the models).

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
- The bench's nine runs take about 37 s together when run alone, close to the 40 s that sign-off aims at.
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

It runs the four-state check of the slice and its failing case, `signoff run --only lock,design,bench,mutants` at
both levels, the partition flow through placement with the floorplan and scan check (and its failing case) and the
flow's setup check, and `signoff run --early` on the placed partition and on the synthesized slice. Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the retry protocol (rumur), outside CI |
| `make place-port`, `make place-slice` | Flow of a level through detailed placement |
| `make abstract-port` | Partition LEF and Liberty views for the top, one corner a session |
| `make check-floorplan-port`, `make check-floorplan-slice` | Floorplan and scan targets on a placed level |
| `make report-port`, `make report-slice` | Cells, area, utilization, SLVT share and slack of a placed level |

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
