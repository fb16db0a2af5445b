.. ----------------------------------------------------------------------
.. specification.rst    Design specification of the retry slice
.. ----------------------------------------------------------------------

=======================================
MURRE-LLR Design Specification
=======================================

MURRE-LLR is the link-level retry slice of a scale-up Ethernet switch die. The die carries 32 slices for 256 ports.
One slice serves eight 200G ports. Each port has a hardened partition, ``llr_port``, which stamps a 12-bit link
sequence number on every egress frame, sends it toward the MAC, keeps a copy in two store banks at the top, and
replays or gives up frames as the peer's ACK, NAK and timeout require. The top, ``llr_slice``, holds the sixteen
store SRAMs with their read-capture registers, the shared timeout timer and the APB3 register block. The design is
built in ASAP7 at a 1.0 GHz core clock with OpenROAD-flow-scripts.

The behaviour at the ports and registers is specified in the interface specification, which this document does not
repeat. The sizes below are estimates until the layout confirms them.

1 Levels and units
==================

1.1 Levels
----------

The design has two levels. The partition is placed eight times and abuts its neighbours in one row.

==========  =============  ======  =============  =====================================================
Level       Module         Copies  Cells          Macros
==========  =============  ======  =============  =====================================================
Partition   ``llr_port``   8       31,673         none
Top         ``llr_slice``  1       24,243 own     16 ``fakeram7_256x256``, 8 ``llr_port``
==========  =============  ======  =============  =====================================================

The partition's count is the flow's synthesis at window depth 32, the depth in the accepted 32 to 96 that comes
nearest the 26,000 cells first planned (run ``llr_port_synth_2``). The top's count is its own standard cells in
the final layout, without the partitions, banks, taps and fill (run ``llr_slice_cells_1``, the flow's build of
commit ``b1fdb66``). At synthesis the top had 15,415 cells, near the 15,000 first planned, and the rest was added
by the flow as buffers.

The top's own cells are made up as follows at synthesis, after placement and in the final layout of the same run.
The counts come from ``make report-slice-cells``, which classifies each cell by the name that the RTL or the flow
gave it.

==============================  ==========  ==========  ==========  ====================
Group                           Synthesis   Placement   Final       Final area (um2)
==============================  ==========  ==========  ==========  ====================
Capture registers               4,096       4,096       4,096       1,493.0
Read select                     6,624       6,168       6,168       486.5
Write registers                 0           0           0           0.0
Clock tree                      0           0           1,104       182.2
Hold buffers                    0           0           661         48.2
Repeaters                       0           7,780       7,868       647.1
Rest                            4,695       4,348       4,346       815.5
Total                           15,415      22,392      24,243      3,672.5
==============================  ==========  ==========  ==========  ====================

The read select is the bank select and read flags (24 registers) and the 2:1 select of each ``st_rdata`` bit. The
top has no write register: each bank's address, data and enables come straight from the partition's ``st_*``
registers. The repeaters of the final layout are 4,844 port buffers, on all but 51 of the slice's 4,895 signal
ports (the clocks, most scan outputs, ``test_mode`` and the unused or constant APB data bits), and 3,024 buffers
of the flow's repairs, most of them kept by the timing-driven global placement. The hold buffers are 469 of the
resizer's hold repair (tree step, global routing and both ECO rounds) and 192 of the ECO's own fix on the
extraction. The rest holds the configuration and status transfer (1,342 registers), the APB registers, the timer,
the synchronizers, the clock gates, the scan lockup latches, tie cells and their logic.

1.2 Units
---------

Each unit is one module in one file under ``rtl/``. The partition's units are listed in data-flow order.

=====================  =========  ========  ==================================================================
Unit                   Level      Clock     Function
=====================  =========  ========  ==================================================================
``llr_ingress``        port       core      Stream register, frame checks, sequence stamp, admission, drop
``llr_window``         port       core      Descriptors, ACK and NAK resolution, replay cut, walker
``llr_store_ctrl``     port       core      Bank interleave, write buffer, bank arbitration, ``st_*`` registers
``llr_replay``         port       core      Replay reader, read pipeline tags, replay queue
``llr_tx_mux``         port       core      Live or replay source, error markers, transmit FIFO write
``llr_async_fifo``     port       two       Gray-coded FIFO with flush by either end's reset
``llr_tx_side``        port       tx        MAC transmit word select, frame-open tracking, marker on flush
``llr_rx_side``        port       rx        MAC receive register, control word to the receive FIFO
``llr_timeout``        port       core      Peer timeout in shared ticks
``llr_port_status``    port       core      Event counters
``llr_port``           port       all       Partition top
``llr_store_bank``     slice      core      Wrapper of ``fakeram7_256x256``
``llr_read_capture``   slice      core      Capture registers of a bank pair and the bank select
``llr_timer``          slice      core      Shared timeout tick
``llr_apb_regs``       slice      apb       APB3 register block
``llr_config_sync``    slice      two       Configuration transfer from APB to core
``llr_status_sync``    slice      two       Counter snapshot transfer from core to APB
``llr_slice``          slice      all       Slice top
``llr_clock_gate``     both       any       Wrapper of ``ICGx1_ASAP7_75t_R``
``llr_sync``           both       any       Two-stage synchronizer
``llr_reset_sync``     both       any       Reset synchronizer, asynchronous assertion
=====================  =========  ========  ==================================================================

1.3 Shared unit interfaces
--------------------------

The wrappers and the FIFO are used by several units. Their ports are fixed as follows. Every reset input named
``rst_n`` is a synchronized, active-low reset of the module's own domain, used as a synchronous reset, unless stated.
The outputs that must be 0 while their domain's reset lasts (``sw_ready``, ``mac_tx_valid``, ``mac_tx_restart`` and
``pready``) are also gated with it, because the synchronizer's output falls at the assertion and a synchronous reset
acts only at the next edge.

``llr_sync #(WIDTH = 1, RESET_VALUE = 0)``: ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``. Two flip-flops
per bit. The first stage takes nothing but ``d``, and the second feeds nothing but ``q``. Both stages load
``RESET_VALUE`` while ``rst_n`` is 0.

``llr_reset_sync``: ``clk``, ``rst_n_in`` (asynchronous port), ``test_mode``, ``rst_n_out``. Two flip-flops with
asynchronous clear, released synchronously. In test mode ``rst_n_out`` follows ``rst_n_in``, so that the tester
controls the resets. These are the only flip-flops with an asynchronous reset, and they are not scanned.

``llr_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gated_clk``. An instance of ``ICGx1_ASAP7_75t_R`` (``CLK``,
``ENA``, ``SE``, ``GCLK``), with ``scan_en`` on ``SE``.

``llr_async_fifo #(WIDTH, DEPTH_LOG2)``: write side ``wr_clk``, ``wr_rst_n``, ``wr_valid``, ``wr_data``, ``wr_full``,
``wr_free[DEPTH_LOG2:0]`` (free entries as the write side sees them), ``wr_flush`` (1 while the write end is held);
read side ``rd_clk``, ``rd_rst_n``, ``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_data_last`` (``rd_data`` of the
previous cycle), ``rd_flush`` (1 while the read end is held); ``scan_en``. ``rd_data`` is a 2:1 select of two
registers, and neither is loaded on ``rd_ready``. Each end is held while its own reset is asserted or while its
own synchronizer of the other end's reset shows that reset. A held end accepts nothing and offers nothing.

2 Clocks and resets
===================

2.1 Clocks
----------

Every clock is asynchronous to every other and has its own tree. The core tree of the top is built as a trunk along
the north strip with one drop down each store channel to the partition's ``core_clk`` pin. The SRAM clock pins are
scheduled 15 to 30 ps early, inside the 100 ps core skew limit, which includes them. The MAC clocks enter at the
south edge directly below their partition with one buffer at the top.

Inside the partition every clock gate is copied for each group of up to 16 of its registers within 40 um, and
each copy drives its group through one ``BUFx6f`` at the group's centre (``flow/llr_port/clock_pre.tcl``). The
copies are fixed before the tree builder runs and their nets are skipped, so the builder builds only each domain's
trunk from a ``BUFx12f`` root with ``BUFx8`` and ``BUFx12f`` buffers, with leaves of 16 free registers within 60 um
and of 8 gate copies within 40 um. Left to itself, the builder moved every gate to the centre of its registers' box
and rooted a ``BUFx24`` tree there, and the window's slots, whose registers share nearly one box centre, stacked
their gates and roots in one spot at 90 to 95% of its area (run ``llr_port_cts_4``). After the tree,
``flow/llr_port/clock_balance.tcl`` aligns the mean arrival of each clock's gated and free registers with
``BUFx4`` pads on the earlier side. The builder can leave a register's clock pin on a net that also drives its leaf
buffers, one stage short of its neighbours: in release run 6 one such register set the partition's core skew at
63.2 ps at SS, against 35.6 ps without it. The ECO of each level (``flow/tcl/clock_hang.tcl``) moves every such pin
to the leaf net below that branch whose driver is nearest, passing only buffers, so that the register stays on its
side of any clock gate, and stops if one is left.

At the slice the trunk is built by script before the tree builder runs (``flow/llr_slice/clock_tree.tcl``). It is a
binary tree of ``BUFx24`` buffers in the north strip. Each level halves the columns and sits at their midpoint, so
every column's tap is reached through the same number of stages and the same wire length. Each tap drives three
branches: a buffer in the store channel that drives the partition's ``core_clk`` pin, a ``BUFx12f`` in the north
strip beside the two bank clock pins, which sit on the banks' north edge, and a branch to the column's capture
registers and their clock gates. These nets are typed CLOCK, since the parasitics estimate takes the clock wire
figures only for such nets: as signal nets they were estimated at 32 ohm/um against the 19 of M5, which put the
drops and the bank branch 60 to 125 ps later than the routed layout of run ``llr_slice_route_3`` had them. The north strip's own registers hang on
a branch from the root. A clock gate whose registers lie in several columns is first copied into each of them, and
each copy hangs on its column's branch, so that no gated tree spans the slice. A column's capture registers and
their clock gates are driven straight from a ``BUFx12f`` at the centre of their clock pins, since they span the bank
and store channels (about 70 um). The tree builder then builds only the gated nets below the column branches and
the north strip's branch, from ``BUFx8`` and ``BUFx12f`` with leaf clusters of up to 16 registers within 60 um, as
in the partition. Given a column branch as well, it put two ``BUFx8`` levels (about 65 ps at SS) ahead of the clock
gates, and the capture registers came up to 27 ps late (run ``llr_slice_cts_5``). Before padding, ``clock_balance.tcl`` splits each clock net whose
register clock pins are estimated over 70 ps of slew at SS: its loads are halved along the longer side of their box
until each group spans at most 40 um (width plus height), and each group gets a ``BUFx12f`` at its centre. The tree
builder's APB leaves had taken registers from two bank channels, or from one channel 77 um from their buffer.

After the tree, ``flow/llr_slice/clock_balance.tcl`` pads each clock leaf, the net that drives registers directly,
with buffers in series until its mean arrival matches its target at the slow corner. A leaf that is already late
stays as it is. The target of a column's registers is the arrival at its partition pin plus the partition's own
mean insertion delay, which the partition's run measures and writes beside its views. The bank clock pins are
padded to 20 ps before that, and the north registers to the mean of the columns. A column's capture branch is
first padded as a whole, ahead of its driver, until its latest leaf is within one pad of the target, and its leaves
are then padded alone. Shared leaves are split before the first pad, so that each pad's step is measured on the
leaf that it delays. Other branches are padded at their leaves only, because the tree builder puts a branch's gated
and ungated registers on trees of their own, which in run ``llr_slice_route_2`` left the slice's own registers
274 ps apart.

=========  ==========  ============================  ==================  =================
Clock      Period      Uncertainty, setup / hold     Insertion limit     Skew limit
=========  ==========  ============================  ==================  =================
core       1.000 ns    30 / 8 ps                     595 ps to the       80 ps in a
                                                     partition flop      partition, 100 ps
                                                                         across levels
tx, rx     1.280 ns    40 / 8 ps                     350 ps              80 ps
apb        10.000 ns   300 / 8 ps                    none                none
scan       10.000 ns   300 / 8 ps                    none                none
=========  ==========  ============================  ==================  =================

The core limits span both levels, so each is split between them as below. The partition's share of the skew is
half of its own 80 ps limit, which leaves the slice room for its column taps, its own registers and the SRAM clock
pins, which are scheduled early. The split of the insertion delay follows run ``llr_slice_route_4``, in which the
slice's trunk reached the partition pins 256 to 269 ps after its root at SS.

==============================  ==============  ==================  ==================
Limit (SS and FF)               Whole           Slice share         Partition share
==============================  ==============  ==================  ==================
Insertion, root to flop         595 ps          300 ps to the pin   295 ps from the pin
Skew across the hierarchy       100 ps          60 ps               40 ps
MAC insertion, port to flop     350 ps          30 ps to the pin    320 ps from the pin
==============================  ==============  ==================  ==================

The partition is built to its 40 ps share of the core skew, not only to its own 80 ps limit, and the clock budget
script holds it to that share at SS and FF. A partition skewed by 80 ps to one side would take the skew across the
hierarchy to about 113 ps with the bank clock pins 30 ps early.

2.2 Modes
---------

The design has two modes. In ``func`` the clocks are asynchronous and every crossing is bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. In ``shift`` the tester drives one 100 MHz
waveform onto every clock port. The shift constraints define it on each clock port as a clock of its own
(``scan_clk`` on ``core_clk``, ``scan_clk_tx_P``, ``scan_clk_rx_P`` and ``scan_clk_apb`` at the slice, ``scan_clk_tx``
and ``scan_clk_rx`` in the partition), timed together with no clock groups. Each interface then keeps the mean
arrival of its own tree, and chain hops between domains are timed as synchronous. The crossing exceptions of
``func`` stand in ``shift``, because a scan flop captures its scan input and not D while ``scan_en`` is 1. In
``shift`` ``test_mode`` and ``scan_en`` are 1, and in ``func`` both are 0.

2.3 Reset structure
-------------------

Each domain's reset port enters a reset synchronizer in every partition and at the top. Functional flip-flops use
the synchronizer's output as a synchronous reset. The four outputs of section 1.3 that must be 0 in reset are gated
with it too, which adds a path from the synchronizer's second stage to each of those ports. A reset taken from another domain passes through a plain
``llr_sync`` of the other domain's synchronized reset, so its assertion is synchronous too. A running domain never
sees another domain's reset arrive between two of its own edges.

An asynchronous FIFO end that enters reset keeps its outgoing Gray pointer unchanged until its synchronizer of the
other end's reset shows the other end held as well, and clears it only then. The other end therefore never sees
the pointer jump while it runs. Neither end moves until both are out of reset. The minimum reset lengths of the
interface specification follow from this handshake.

3 Data flow and pipeline
========================

3.1 Ingress and store
---------------------

The core stream enters a register in ``llr_ingress``. A sop word takes the next descriptor and sequence number and
decides the frame's source. The store holds 512 words per port, and frames are stored contiguously in a circular
buffer. Word address A lies in bank A[0] at row A[8:1]. One write bus, ``st_wdata``, serves both banks, since at
most one is written per cycle.

Writes pass through a two-word write buffer in ``llr_store_ctrl``. When a write and a replay read want the same bank,
the read goes first while the buffer has room, and the write goes first when it is full. A buffered write drains in
the next cycle whose bank differs or that brings no new word. With consecutive addresses the write stream alternates
banks, so the buffer never overflows and ingress is never stalled by a bank conflict. The replay reader never reads
a word that is still in the write buffer. It waits for that word's write instead.

A frame's offset counter and the descriptor's length field are 9 bits wide. The ingress gives a frame up at its word
289, before either can wrap: it drops that word and the rest of the frame with one credit each, asks the timeout
unit for a walk, and has the transmit mux owe the error marker at once when the frame is live. The walk frees the
stored words. No walk is asked for when a running walk holds the frame in its snapshot, that is, when its sequence
lies before ``first_base``, because that walk frees it. A walk that starts on the edge of the request clears it
anyway. The oversize test reads only the processing stage's registers. The marker is owed one edge after word
289 is processed, too late for the ``sw_ready`` of a sop taken right after it. So after an eop taken as word 289 of
a live frame, ``sw_ready`` is 0 at a sop of a live frame until the marker is written. The frame's length for this is
read from the processing stage's counter and the word in the stream register.

The window gives the ingress one admission count, ``free_count``, the smaller of the free descriptors and the
sequences still inside the span of the interface specification, section 4.8. Both come from registers, so
``sw_ready`` stays a select among values prepared from registers. The span part is registered from the peer base
before the edge and follows an ACK one cycle late, which only delays admission.

3.2 Descriptor window
---------------------

The window holds ``WINDOW_DEPTH`` descriptors in flip-flops, used as a circular list from the oldest held frame. A
descriptor holds the frame's start address (9 bits), its length in words (9 bits), its ``bytes`` field, whether its
eop has been admitted, and whether a walk has taken it. Its sequence is the oldest frame's sequence plus its
position. Lookups do not rely on a power of two.

ACK(s) and NAK(s) are resolved in one core cycle from the receive FIFO's core-side register: the position of s, the
store space freed, whether the reader's current frame is retired, and, for a NAK during a replay, whether s lies
before ``sent_seq``. That register holds the sequence after the newest frame that the running replay has written whole
to the transmit FIFO, so its compare with s is a difference of two registers, as the reader's is. The first NAK of
``owed_seq`` or of an earlier frame after the edge that follows the start, ``owed_seq`` being the frame that the
replay's start cut, is the peer's answer to that cut (``owed`` is set from the transmit mux's cut report at that
edge), and an equality compare in parallel keeps it from restarting the replay when it names ``owed_seq``. The result
ends at the reader's address register, which sits beside the window, and at the window's own registers. No read of
freed space is issued after that edge. Reads already issued, at most three (the ``st_*`` stage, the SRAM and the
capture register), carry a valid bit and a cut bit to the replay queue, which discards cut words. New credit reaches
the core one cycle after the edge and the earliest new write reaches an SRAM four cycles later, so freed words are not
overwritten before those reads complete. This path fans in from every descriptor and is the partition's main timing
risk.

3.3 Replay
----------

A replay starts from the start address of frame s and reads the store one word per cycle to the newest frame. It
follows a store frame that is still being written word by word. Returned words enter a replay queue of 6 entries
ahead of the transmit mux. A read is issued only while queue entries and reads in flight together number fewer than
6, so the first read after a NAK never waits for a transmit FIFO slot. A new replay start flushes the queue and marks
reads in flight as cut.

The NAK latency is budgeted in core cycles below, against the limit of 6 cycles from the NAK's arrival in the core
domain to its first replay read capture.

======  ==========================================================================
Edge    Event
======  ==========================================================================
0       NAK registered at the core side of the receive FIFO
1       Descriptor of s resolved, start address in the reader's address register
2       ``st_addr_b`` and ``st_ce_b`` registered at the partition output
3       SRAM samples the address, read data 218 ps later
4       Read-capture register at the top samples ``rd_out``
5       Spare for a read delayed one cycle by a write to the same bank
6       Limit
======  ==========================================================================

3.4 Transmit path
-----------------

``llr_tx_mux`` writes the transmit FIFO from the live ingress word, the replay queue, or an error marker. It keeps a
frame-open flag from the words that it has written, and reports each eop that ends a whole frame to the window for
``sent_seq``, and one edge after a replay start the frame that the start cut, for ``owed_seq``. The word chosen on a
replay start's edge is not reported, since it belongs to the stream that the start cuts. The FIFO word is 288 bits:
data (256), sop, eop, bytes (5), error, sequence (12) and first sequence (12).

The FIFO depth follows from the replay loop. A slot freed at the MAC side reaches the core side after the two
synchronizer stages and a register, about 3 core cycles. The mux writes a queued word in the next cycle, and that
word reaches the MAC side after two tx synchronizer stages and a register, about 3 MAC cycles. The loop is about
3 ns + 1 ns + 3.84 ns, or 6.2 MAC cycles. Without the replay queue the reads would be in the loop too (reader,
``st_addr``, SRAM, capture, FIFO write), about 10.8 ns or 8.5 MAC cycles. The FIFO must cover the longer loop with
margin for the Gray code's power of two, so it has 16 entries. The receive control FIFO has 8 entries of 14 bits
(restart, NAK and sequence).

3.5 Timeout walk
----------------

The walker in ``llr_window`` snapshots the held frames and visits one per cycle, oldest first. The snapshot holds
every frame whose sop was taken up to the start edge. A sop in the ingress register commits on that edge and is
counted at once. A sop taken from ``sw_*`` on the start edge commits one edge later and is added to the snapshot in
the walk's first cycle. That frame is made a store frame, so none of it is sent. A frame that is still arriving can
be walked. The ingress then drops its remaining words and returns one credit for each. The walk of a full window
takes ``WINDOW_DEPTH`` cycles plus at most 2 cycles to start, inside the limit of ``WINDOW_DEPTH`` + 8.

A walk ends any replay at its start edge. The reader's reads in flight are cut and the replay queue is flushed,
and since every store frame then belongs to the snapshot, the next frame is live. Its sop is held off for one cycle
while the error marker of the replayed frame is written.

A walk also starts when a frame reaches its word 289. The timeout unit keeps that request pending during a walk in
progress and starts the walk at the edge after it ends. Such a walk is counted as a timeout walk.

3.6 Handshake inputs
--------------------

The handshake inputs ``sw_valid``, ``sw_sop``, ``sw_eop`` and ``mac_tx_ready`` steer wide logic, and at the slice
they arrive behind the top's share of the path. Each reaches only a few registers, and through a final select.

In ``llr_ingress`` the next values of ``sw_ready``, ``accept_open`` and ``accept_live`` are prepared from registers
for every outcome of the word on the port, and the inputs choose among them last. The replay mode that boundary room
depends on is also prepared twice in ``llr_replay``, because an accepted word keeps a replay running
(``live_next_idle`` and ``live_next_taken``). The candidates of ``sw_ready`` are kept as nets through synthesis,
which would otherwise merge the select into the logic ahead of it. The outcomes for ``sw_ready`` are listed below.
Boundary room is the admission condition at a frame boundary (enable, restart, descriptors and, for a live frame,
FIFO room). Frame room is FIFO room while the frame is live.

==========  ==============================  ============================================================
Outcome     Word accepted                   Next ``sw_ready``
==========  ==============================  ============================================================
Idle        none, or neither sop nor eop    Frame room of the open frame, else boundary room
End         eop without sop                 Boundary room, closed after word 289 of a live frame
Start       sop without eop                 Frame room of the open frame, else of the new frame
Single      sop and eop                     Boundary room, with one more descriptor if no frame is open
==========  ==============================  ============================================================

In the transmit path no wide register is loaded on ``mac_tx_ready``. The FIFO's read pointer names the next entry
to be offered, past the word on offer. The transmit FIFO fetches that entry on every cycle in which it is covered,
whether the word on offer is taken or not, and keeps the word that it offered in the previous cycle
(``rd_data_last``). ``llr_tx_side`` registers the load that it made, and on the next cycle its
outputs select that word, the error marker or the held word. A read-end flush while a frame is open makes the
marker owed (``marker_owed``) until it is loaded, ahead of any FIFO word, because the MAC can hold the frame's last
word past the end of the flush. The ``mac_tx_*`` outputs are the same in every cycle
as those of an output register loaded on ``mac_tx_ready``, so the handshake of the interface is unchanged. The
read pointer still advances on the edge of the take, because its Gray copy sets ``wr_free`` in the core domain and
with it ``sw_ready``. The registers that ``mac_tx_ready`` reaches are listed below.

==================================  ==================  =====
Register                            Unit                Bits
==================================  ==================  =====
``offer_valid``                     ``llr_tx_side``     1
``word_loaded``, ``marker_loaded``  ``llr_tx_side``     2
``marker_owed``                     ``llr_tx_side``     1
``rd_valid_q``, ``rd_fresh_q``      ``llr_async_fifo``  2
``rd_bin_q``, ``rd_gray_q``         ``llr_async_fifo``  10
``restart_shown``                   ``llr_port``        1
``restart_shown_count``             ``llr_port``        4
==================================  ==================  =====

The select costs about 280 flip-flops per port over an output register loaded on ``mac_tx_ready``, because the FIFO
keeps its previous word and the output side its held word. The ``mac_tx_*`` outputs leave through the select, which
the 820 ps output budget of the partition covers (constraints, section 3.2).

3.7 Restart handshake
---------------------

The restart state is kept in ``llr_window``. A wait begins at the end of a core reset or when the sequence span stops
a port that holds no frame and has nothing arriving, replayed, owed to or waiting in the transmit FIFO. The latter
returns the sequence, the head, the peer base and the descriptor keys to their reset values, as a core reset would,
and leaves the store addresses, so that no credit moves. A timer in the window raises the request 16 cycles into the
wait and, without a confirmation, drops it after 2,032 more cycles and raises it again 16 cycles later.

The 4-bit restart count advances at each rise of the request. Neither a core reset nor a transmit reset alone
changes it, because it must differ from the count of any request whose confirmation may still be on the link. The
transmit side loads the count again at every rise of its synchronized request, so it needs no clear. The count is
cleared only while the core side is in reset and sees the transmit end in reset too, through an ``llr_sync`` of the
transmit reset synchronizer's output. That gives it a defined value at power-up. A clear also sets
``restart_late``, which moves the first request of the next wait from cycle 16 to cycle 2,048. The peer sends no
confirmation later than 1 us after the transmit reset is asserted, so a duplicate of an older request cannot meet
count 1.

In the transmit domain ``llr_port`` synchronizes the request with ``u_restart_sync`` and registers it as
``restart_shown``, which drives ``mac_tx_restart`` through the gate of the transmit reset. The register follows the
synchronized request only at an edge at which no word stays on offer (``mac_tx_valid`` at 0 or ``mac_tx_ready`` at
1), and ``restart_shown_count`` loads the count at the edge where it rises. The count crosses as held data: the core
changes it only on the edge that raises the request, at least two ``tx_clk`` edges before that load, and clears it
only while the core side is in reset and the request is low. A multiplexer after ``u_tx_side`` drives ``mac_tx_seq``
from the count while ``mac_tx_restart`` is 1, and from the transmit side otherwise. Because ``restart_shown`` never
changes under a held word, neither does ``mac_tx_seq``.

4 Memories
==========

Each port owns two ``fakeram7_256x256`` banks (33.25 x 84 um, single port, pins on M4 at the west edge, 218 ps clock
to output, 50 ps setup and hold, typical view only). Every timing figure that rests on this model is an estimate.

The kit's simulation model of the macro ORs each write into the old contents. Every simulation of the project uses
its own model, ``tb/fakeram7_256x256.sv``, which overwrites on a write and drives an unknown read output in any cycle
in which ``ce_in`` is low. Each bank's capture register is enabled only in the cycle after a read of that bank. The
bank select that forms ``st_rdata`` is a flag registered when that capture register loads, so ``st_rdata`` always
shows the word just captured and no unknown reaches a control output.

5 Design decisions
==================

The decisions below settle cases that the first plan left open. Each has a testbench case.

=====  ============================================================================================
Id     Decision
=====  ============================================================================================
D1     Every frame carries ``mac_tx_first_seq``, the oldest sequence still held and not given up, so
       the peer can tell frames abandoned by a timeout walk from lost ones.
D2     After a core reset the port and the peer exchange a restart request and confirmation before any
       frame is admitted, and every control word before the confirmation is dropped. The request
       carries a restart count, and a request left unconfirmed is repeated with the next count.
D3     A reset taken from another domain is synchronized on assertion as well as release, and a FIFO
       end keeps its pointer until the other end has stopped.
D4     During a replay, a NAK(s) restarts it only once the replay has written frame s whole to the
       transmit FIFO, behind which a restart cuts the stream. The first NAK of the frame that the
       replay's start cut, or of an earlier frame, after the edge that follows the start is the
       peer's answer to that cut. It restarts nothing when it names the cut frame, and the first
       rule decides it otherwise.
D5     Replay reads do not wait for a transmit FIFO slot. A 6-entry replay queue holds their words.
D6     An open live frame becomes a store frame when a NAK starts a replay.
D7     ``sw_nak`` is driven by walks alone. Peer NAKs are answered by the replay.
D8     Credit from every source in one cycle is summed into one ``sw_credit_words`` value.
=====  ============================================================================================

6 Scan
======

Every functional flip-flop is a scan flip-flop in the placed netlist. Scan flops are ``SDFH`` cells, which have only
QN, so chains invert at each flop. Each partition has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The slice
chain i enters above column 0, runs through chain i of ``u_port_0`` to ``u_port_7`` from west to east, and then
returns through the top's own flip-flops column by column from column 7 to column 0, where it leaves. Each chain
takes a band of every column's flops of each domain. Chains are stitched by location and grouped by domain, with a
lockup latch (``DLLx1_ASAP7_75t_R``) at each change of domain, so the slice's part of a chain changes domain once
in each column. No run of one domain ends on a synchronizer's first stage. No shift hop from one chain element to
the next may exceed 175 um at the slice, the column width and the height of the store band above a partition.
After the clock tree is built, the flops of each run of one domain between lockups are reordered so that flops on
the same clock leaf follow each other, leaves in the order of the stitch. A shift path between two leaves
sees their skew and the derate on the unshared clock path, and at the fast corner most such paths missed hold
without a buffer. Clock gates take ``scan_en`` on their test enable. The reset
synchronizers are not scanned.

7 Findings of the protocol models
=================================

The protocol models of the retry rules found the cases below. Their traces are listed as testbench cases in the
protocol model document. The design follows every rule. F3 and F4 also bind the peer, whose part the interface
specification, sections 4.6 to 4.8, states.

=====  =====================================================================================  ==============
Id     Rule                                                                                   State
=====  =====================================================================================  ==============
F1     A NAK of a frame that the running replay has not written whole to the transmit FIFO    In the design
       restarts the replay without end, because the restart cuts that frame's copy and the
       peer answers the cut with the same NAK. The reader runs ahead of the FIFO's write
       end, so D4 judges the NAK by the frames written to the FIFO.
F2     Frames of a walk's snapshot count as given up from the walk's start. The order of      In the design
       their ``sw_nak`` against the sending of later frames is free.
F5     When a walk ends a replay, the frame on the wire gets its error marker at the walk's   In the design
       start, before any new live frame.
F7     A live word and a NAK at one edge: the word already in the ingress register is         In the design
       written to the FIFO before the marker.
F8     The NAK latency limit holds for a frame still held when its first read is issued. The  In the design
       worst case is 5 cycles, with a full write buffer on the first read's bank.
F6     A sop taken on the edge where a walk starts joins the snapshot as a store frame and    In the design
       is given up. The walk ends any replay at that edge, so a sop one edge later is live.
F3     A duplicate restart confirmation from an earlier restart can end a later one. The      In the design
       port puts a restart count of 16 values on ``mac_tx_seq`` during the request and
       accepts only a confirmation that returns it. An unconfirmed request is repeated.
F4     Repeated walks with every frame lost let the sequence run half the space ahead of the  In the design
       peer, and a stale ACK then retires a new frame. A sop is admitted only while its
       sequence is less than 2048 ahead of the peer base, and a port stopped by this rule
       while it holds no frame restarts.
=====  =====================================================================================  ==============
