.. ----------------------------------------------------------------------
.. verification.rst    Slice testbench, reference model and runs
.. ----------------------------------------------------------------------

=======================================
MURRE-LLR Verification
=======================================

The slice is verified by one self-checking testbench, ``llr_slice_tb``, written from the interface specification.
It instantiates ``llr_slice`` as ``dut`` and tests the eight partitions where they stand. The reference model and
the peer live in the package ``llr_ref_pkg``. The bench runs under Verilator (``--binary --timing``) with the
project's SRAM model, ``tb/fakeram7_256x256.sv``.

1 Testbench
===========

1.1 Structure
-------------

Each port has one model object with three parts, called once per edge of the port's clocks.

==============  ==============  ====================================================================================
Part            Clock           Function
==============  ==============  ====================================================================================
Core driver     ``core_clk``    Frames of 1 to 288 words with random data, sequences counted at each admitted sop,
                                credit spent and returned, stray words outside frames, gap patterns
MAC receiver    ``tx_clk_P``    ``mac_tx_ready`` patterns, stream checks, the peer of interface section 4.7
Peer sender     ``rx_clk_P``    Cumulative ACKs, NAKs, restart confirmations, programmed loss and corruption
==============  ==============  ====================================================================================

The frame data is a hash of port, reset epoch, admission number and word, so a word of another frame, epoch or
position never matches. The peer keeps the expected sequence, moves it forward to ``mac_tx_first_seq``, delivers
a whole frame without error at the expected sequence and answers anything else with a NAK of the expected
sequence. It repeats a NAK only after the replay of that frame has begun, or after 1.5 us when a later frame was
seen and nothing has been delivered for 300 ns. It sends its cumulative ACK again after 1 us without one, so
that lost control words cannot stall a run. On each rise of ``mac_tx_restart`` it forgets the link state, reads the
restart count from ``mac_tx_seq``, returns it on ``mac_rx_seq`` 4 MAC cycles later and repeats that confirmation
every 900 ns while the request stays up. A register model decodes every APB access and predicts its data and
``apb_pslverr``.

1.2 Window depth
----------------

``WINDOW_DEPTH`` is a parameter of the partition that no port shows, and the bench neither overrides a parameter
nor reads one inside the design. Every run therefore measures it at the ports once the first restart handshake has
ended. With every ACK held, each port is offered one-word frames until a sop has waited 40 core cycles with
``mac_tx_ready`` high. The frames admitted by then fill the window, so their number is the depth. Every port must
give the same number, and it must lie in the 32 to 96 of the interface specification. The run prints it (``window
depth 32, measured at every port``), then ACKs the frames and goes on.

The model and the runs take every depth-dependent number from the measured value. The window check uses it, the
full-window walk offers the depth plus 6 frames, the walk with a frame arriving offers the depth minus 2 one-word
frames (at most 50), and the window run walks about 70% of the window starting at descriptor 0 and at three eighths
of the depth, with its timeout lengthened by 4 cycles for every 3 frames over 45.

1.3 Clocks and resets
---------------------

The clocks below are generated with fixed delays. Every port has its own phase of the MAC clocks.

==============  ==========  ==========================================
Clock           Period      First rising edge
==============  ==========  ==========================================
``core_clk``    1.000 ns    0.55 ns
``tx_clk_P``    1.280 ns    0.75 ns + 0.149 ns x P
``rx_clk_P``    1.280 ns    1.01 ns + 0.113 ns x P
``apb_clk``     10.000 ns   7.3 ns
==============  ==========  ==========================================

Every run starts with all resets asserted together at their minimum lengths of the interface specification,
section 2, and checks nothing before each domain's reset has been released. The random numbers come from the
bench's own generator, seeded by ``+seed``, so a run repeats exactly on any netlist.

2 Checks
========

Every run applies the checks below on every port. A failed check prints ``ERROR`` with the time and port, then
``BENCH FAIL`` and the reason, and stops the run through ``$error``.

=============================  ====================================================================================
Check                          Rule
=============================  ====================================================================================
Delivery                       Every word at ``mac_tx_*`` matches the frame, word, bytes and sequence sent by the
                               core. Every frame admitted is delivered to the peer or given up by ``sw_nak``.
Stream form                    Frames start with sop and end with eop or a marker. A marker has eop and error,
                               zero data and bytes, and the open frame's sequence and ``mac_tx_first_seq``. A
                               held word stays unchanged.
Marker cause                   Each marker follows a NAK, an ACK of that frame, its walk or a core reset.
Order                          Frames go out in sequence. The stream goes back only to a NAKed frame, or to the
                               oldest held frame after ACKs cut that replay, and skips only retired, walked or
                               flushed frames.
``mac_tx_first_seq``           Constant in a frame, not after its sequence, not before a frame surely retired or
                               walked before its sop, and not past a frame that surely was still held.
Credit                         Credit returned never exceeds credit spent, nor the words of frames that a control
                               word or a walk could have freed. After quiescence all credit is back.
Window                         No sop is taken while the measured depth of frames surely hold descriptors.
Walk                           Pulses in sequence order, the oldest held frame first, every frame held at its
                               start included, N frames within N + 8 cycles, credit of each frame in its cycle.
                               A frame still arriving when it is walked has each later word taken in the cycle
                               it is offered.
Resets                         ``sw_ready``, credit, ``sw_nak`` and ``mac_tx_valid`` are 0 while their domain is
                               held. ``sw_ready`` stays 0 until the confirmation of the current restart count.
                               ``mac_tx_restart`` is 0 during a core reset and rises after it.
APB release                    ``apb_pready`` is 0 at the assertion of ``apb_rst_n`` and in every cycle while it
                               lasts, 0 after edges 1 and 2 counted from the first edge with ``apb_rst_n`` at 1,
                               and 1 after every later edge. Each access has exactly the wait states that this
                               gives for the edge that began its access phase (one for a setup phase after edge
                               1, none after edge 2).
Restart handshake              ``mac_tx_seq`` carries the count in bits 3 to 0 while ``mac_tx_restart`` is 1, one
                               more than the last request, or 0 or 1 after a transmit reset. Without a confirmation
                               of its count the request falls after 2,032 cycles (within 4 ns at the port) and
                               rises again 16 cycles later with the next count. It falls for good only after a
                               confirmation of its count. A word sent under the request is a marker or the rest of
                               an open frame, with the count as its sequence.
Sequence span                  A restart without a core reset comes only after 2048 frames past the peer base with
                               every frame retired or walked. The sequence then starts again at 0 with the credit
                               carried over.
Oversize frame                 Words from the 289th on are taken and their credit may return at once. No word past
                               the 288th is sent. The walk that follows gives the frame up, and its first
                               ``sw_nak`` comes 5 edges after word 289 (start edge 2 edges after it) when no walk
                               was in progress.
Enable                         No sop is admitted 200 ns after its ``ENABLE`` bit was written 0.
Registers                      Data and ``apb_pslverr`` of every access, counters within what the port did in the
                               200 ns before the read.
Unknowns                       No unknown on a control output once its domain is out of reset.
=============================  ====================================================================================

3 Runs
======

The runs are selected by ``+test``. The table below gives what each covers, the findings of the design review
and the decisions and protocol model findings of the specification that it answers, and its simulated length at
depth 32. The wall times are single runs, four at a time, on a shared machine with a load of about 12.

============================  ==================================================================  ========  ========  =====
Run                           Cases                                                               Covers    Sim time  Wall
============================  ==================================================================  ========  ========  =====
``test=workload``             All eight ports loaded for 7 us with NAKs, measured replays,        R1, R3,   9.3 us    3.5 s
                              gapped and paused ingress, ``mac_tx_ready`` gaps. Prints the        R10, R11
                              throughput figures and gives the activity for power. Then on
                              every port six 4-word store frames back to back during a replay,
                              each sop taken in the cycle after the eop before it (section 4).
``test=acknak``               ACK of the replayed frame at 24 positions and lengths, repeated     R1, R2,   5.3 us    1.6 s
                              NAK during a replay, NAK of a frame already read, back-to-back      R4, R9,
                              frames across replay ends, gapped ingress, replays across the       R10, D4,
                              store wrap, NAK with ``mac_tx_ready`` low 20 cycles, NAK during a   D5, D6
                              live frame, loss and corruption.
``test=timeout``              Walk of one-word frames (the depth minus 2, at most 50) with a      R5, D1    9.1 us    2.7 s
                              288-word frame arriving and control words during it, full window,
                              TIMEOUT 0, ACKs holding off the timeout, walk during a replay,
                              lost ACKs and recovery through ``mac_tx_first_seq``, a lost frame,
                              ``ENABLE`` in mid-traffic. Then on every port a walk of a live
                              frame that ``mac_tx_ready`` has stalled, and 63 one-frame walks
                              that ``TIMEOUTS`` must count.
``test=reset_core``           Core reset in mid-traffic with old ACKs and NAKs ahead of the       R6, R8,   6.6 us    2.0 s
                              confirmation, TICK, TIMEOUT and ENABLE written before it and        D2, D3
                              checked after it, read-back, a second core reset.
``test=reset_port``           Transmit reset alone on four ports, receive reset alone on four     R6, D3    7.2 us    2.2 s
                              ports with a word in the first cycle after it, APB reset alone
                              with an access whose setup phase follows edge 1 (one wait state)
                              and one after edge 2 (none).
``test=reset_sweep_fifo``     Transmit and receive resets of minimum length started at 40         R6, D3    13.6 us   4.1 s
                              points across a FIFO transfer. A transmit reset inside a live and
                              inside a replayed frame with the link idle after it. Both port
                              resets twice in a row, 2 to 10 ns apart, in traffic. Receive
                              resets of a quiet link with ``DROPS`` compared exactly. All
                              resets together from traffic three times.
``test=reset_sweep_config``   Core reset started at 8 points and APB reset at 5 points across     R8        9.9 us    3.2 s
                              a configuration transfer.
``test=registers``            Every register: defaults, writes and read-back, read-only and       none      7.0 us    1.8 s
                              unmapped addresses, writes during a configuration transfer, TICK.
``test=window``               Every port sends 650 frames of 1 to 3 words, so each descriptor     R5, R9,   8.7 us    2.8 s
                              is used many times and the sequence passes 600. A NAK every 11 to   D6, D8
                              15 frames, four ACKs that cut a replay, two walks of about 70% of
                              the window with a 288-word frame arriving, starting at descriptor
                              0 and at three eighths of the depth. A NAK of a live frame still
                              arriving in each descriptor. A core reset with a 288-word frame
                              open at the MAC, its marker held back by ``mac_tx_ready``.
``test=protocol``             Traces T6, T4 and T3 of the protocol models, the lost               F3, F4,   10.8 us   2.4 s
                              confirmation and oversize frames, as listed below.                  F6
``test=nak_fixed_latency``    Five frames back to back on each port, the first damaged once,      S4, D4,   7.7 us    3.8 s
                              with the peer of interface section 4.7 replying to every eop and    F1
                              marker after one fixed latency, at eight pairs of frame length and
                              latency. Every frame delivered once and in order, and REPLAYS
                              up by exactly 1 (section 3.3).
``test=reset_edge``           Each reset asserted between two edges of its clock while the        none      see 3.4   see
                              output that it must hold at 0 is 1: ``sw_ready`` with the core                          3.4
                              reset, ``mac_tx_valid`` and ``mac_tx_restart`` with the transmit
                              reset, ``apb_pready`` with the APB reset. The output is 0 from
                              the first edge on and no transfer is taken, then the port
                              recovers (section 3.4).
``test=nak_cut_answer``       Two 4-word frames and six of 288 words on each port with TIMEOUT    D4        9.3 us    2.6 s
                              0, the peer of interface section 4.7 replying after one fixed
                              latency of 64 to 300 ns. The first copy of frame s + 3 and the
                              first whole copy of s + 4 are damaged. Every frame delivered once
                              and in order within a derived bound, no walk, and REPLAYS up by
                              exactly 2 (section 3.5).
``test=reset_core``,          The core reset run with every register and memory bit of the        R6        6.6 us    not
``verilator+rand+reset+2``    design started at random. It failed before the async FIFO cleared                       timed
                              its write pointer in ``W_DONE``, the state in which it could
                              power up.
============================  ==================================================================  ========  ========  =====

Each run ends with ``BENCH PASS`` as its last line only when every check passed. Every run begins with the depth
measurement of section 1.2, which takes about 0.1 us. Sign-off takes at most twelve runs of a bench, so it runs
``nak_fixed_latency``, ``reset_edge`` and ``nak_cut_answer`` as one,
``+test=nak_fixed_latency,reset_edge,nak_cut_answer``. Runs named in a list separated by commas follow each other in
that order after one start-up.

3.1 Protocol run
----------------

The protocol run holds the cases of the protocol model traces that change the link protocol, and the oversize
frame. They are listed below in the order in which they run.

=================  ==========================================================================================
Case               Stimulus and check
=================  ==========================================================================================
Walk edge (T6)     On every port, twice: a 30-word frame is NAKed, its replay is held by ``mac_tx_ready`` for
                   89 MAC cycles, and TIMEOUT is 120 ticks of one cycle. A one-word frame is offered 118 to 133
                   cycles after the NAK, which sweeps its sop from 8 cycles before the walk's first
                   ``sw_nak`` to 7 after it. A frame taken 3 or more edges before that ``sw_nak`` (on the start
                   edge or earlier) must be walked and never sent, one taken later must be sent once and not
                   walked, and no sop may be taken on the edge after the start edge. Both sides of the edge
                   must be reached.
Span stop (T4)     Ports 0 and 1, TIMEOUT the depth plus 12 and plus 20 ticks of one cycle, so that each walk
                   ends 8 cycles before the next begins, no control word answered. One-word frames run from the
                   peer base until the port stops at the sop 2048 past it, the walks give every frame up, and
                   ``mac_tx_restart`` rises after the last ``sw_nak``. An ACK held from the first frame reaches
                   the port ahead of the confirmation, and ``DROPS`` must rise by exactly 1. The stopped sop is
                   then admitted as sequence 0.
Old confirmation   A core reset, after which every port receives the confirmation of its previous count and an
(T3)               ACK(0) ahead of the confirmation of the new count, 40 MAC cycles later. ``sw_ready`` stays 0
                   until the new confirmation, ``DROPS`` reads exactly 2, and the new frame 0 returns no credit
                   in the 300 ns before its own ACK is sent.
Lost confirmation  A core reset with a 60 ns receive reset over each port's first confirmation. On ports 0 to 3
                   the peer sends one confirmation per request, so only the port's repeated request, 2,032
                   cycles after the first, can end the handshake, and it must do so exactly once. On ports 4 to 7
                   the peer repeats its confirmation after 900 ns.
Oversize frame     Last in the run. Frames of 289 and 700 words sent live on ports 2 and 3, and of 300 and 576
                   words behind a 40-word frame whose NAK starts a replay on ports 4 and 5, with TIMEOUT 0. Each
                   is taken whole, given up by a walk whose first ``sw_nak`` comes 5 edges after word 289, never
                   sent past word 288, and the three frames after it are delivered.
=================  ==========================================================================================

The peer of ports 0 to 3 in the lost confirmation case does not repeat its confirmation, which the interface
specification asks of the peer. This is deliberate, since otherwise the peer's repeat and not the port's would end
the handshake.

3.2 Window depth
----------------

The bench is run at depths 32, 64 and 96. For 64 and 96 a scratch clone of the commit has the default of
``WINDOW_DEPTH`` in ``rtl/llr_port.sv`` changed, and the bench is built on the clone.
The committed design stays at 32. Each depth was run on commit ``e1db89b`` with ``signoff run
signoff/llr_slice.toml -j 2 --only design,bench``, and the bench measured the depth it was built at (``window depth
64, measured at every port`` and ``window depth 96``). Both runs passed, 32 of 32 bench items each, in 801 s and
795 s. The table below gives the result of each run at each depth. At depth 32 it gives the sign-off bench of the
test command, which passed in the CI dry run of commit ``fe91034``, whose RTL and bench are those of ``e1db89b``.

============================  ==========  ==========  ==========
Run                           Depth 32    Depth 64    Depth 96
============================  ==========  ==========  ==========
``test=workload``             pass        pass        pass
``test=acknak``               pass        pass        pass
``test=timeout``              pass        pass        pass
``test=reset_core``           pass        pass        pass
``test=reset_port``           pass        pass        pass
``test=reset_sweep_fifo``     pass        pass        pass
``test=reset_sweep_config``   pass        pass        pass
``test=registers``            pass        pass        pass
``test=window``               pass        pass        pass
``test=protocol``             pass        pass        pass
``test=nak_fixed_latency``    pass        pass        pass
``test=reset_edge``           pass        pass        pass
``test=nak_cut_answer``       pass        pass        pass
============================  ==========  ==========  ==========

The fixed latency, reset edge and cut answer runs are one bench entry,
``test=nak_fixed_latency,reset_edge,nak_cut_answer``, and its three rows give that entry's result. The cut answer
run came after the depth runs of ``e1db89b``. On the RTL of commit ``4328e4f`` it was run on its own scratch builds
at each depth, alone and as part of the entry, and passed each time. At depth 96 it fails on the RTL of commit
``8ebb3d6``, as at depth 32 (section 3.5), with ``frames 101 to 104 not delivered in 6.41 us``. On commit ``f6ceca0``, before the
transmit-reset case of the NAK rule, the reset edge run failed at every depth, as section 3.4 describes. A span
stop without a restart was seen once at depth 64 on earlier RTL and not since, and its cause was not traced.

3.3 Fixed latency run
---------------------

In this run the peer of each port behaves exactly as interface section 4.7 states, without the repeat limits of
section 1.1. It answers every frame's eop and every error marker after one fixed latency, counted from the
``tx_clk`` edge at which the MAC takes the word to the ``rx_clk`` edge that puts the reply on ``mac_rx_*``. The
port samples the reply one ``rx_clk`` cycle later. The reply is a cumulative ACK of a frame delivered whole at the
expected sequence e, and NAK(e) for a damaged frame, a later frame and a marker. Frames and markers before e get
no reply. The bench fails if a reply is put on ``mac_rx_*`` more than one cycle after its time.

Each port sends frames s to s + 4 back to back after the depth measurement, and the peer damages frame s once.
Every latency is shorter than the time that the MAC takes to send one frame, so the replay starts while s + 1 is
going out and its start cuts s + 1 with a marker. The peer answers that marker with NAK(s), because it has not yet
received s, and it decides that NAK before it has seen the replay's copy of s. This NAK names a frame before the
one that the start cut, so it is the answer to the cut but does not hold the replay by the second rule of interface
section 4.4, and the first rule decides it. When the NAK reaches the port the replay has not written the copy of s whole, so the replay goes on, the copy
delivers s and ``REPLAYS_P`` rises by exactly 1.

The pairs of frame length and latency are listed below, one a port, all eight at once. The last column gives the
words of the replay's stream, up to and including the eop of the copy of s, that the MAC has still to take at the
``rx_clk`` edge that puts the marker's NAK(s) on ``mac_rx_*``. The figures were read from a scratch copy of the
bench that logs every word and reply, and they are the same at depths 32, 64 and 96.

======  ===========  ==========  ==========
Port    Frame words  Latency     Words left
======  ===========  ==========  ==========
0       64           52.0 ns     23
1       288          337.0 ns    26
2       288          340.0 ns    24
3       128          134.0 ns    23
4       200          227.0 ns    22
5       32           12.0 ns     22
6       64           55.0 ns     21
7       32           10.0 ns     24
======  ===========  ==========  ==========

Interface section 4.4 keeps the replay going when at least 24 words are left, and it leaves the outcome free below
that. On ports 0 and 3 to 6 the run therefore holds the port to the outcome without a restart, which this RTL gives
and the specification does not require. A design that restarted there would deliver s, send it a third time and
fail the run while meeting the specification.

The run checks that the five frames are delivered once each and in order, that s is sent exactly twice, and that
``REPLAYS_P`` read before and after the case differs by 1, and it prints that difference for each port. A case
fails when s is sent a third time or when its frames are not delivered within the time of seven frames at half the
MAC rate and six replies, plus 1 us. It then runs on for 1 us and reports the copies of s, the frames delivered and
the rise of ``REPLAYS_P``.

On commit ``f6ceca0`` the run passes at depths 32, 64 and 96, and ``REPLAYS_P`` rises by exactly 1 on every port.
It simulates 7.7 us at each depth. Run alone, two runs at a time on the shared machine with a load of about 13, it
takes 3.8 s at depth 32, 4.7 s at 64 and 6.9 s at 96. On the RTL of commit ``4c0dc5e``, which judged a NAK during
a replay by the reader's position, it fails first with ``port 0, 64-word frames, replies 52.0 ns after the word:
frame 33 sent 16 times, 0 of 5 frames delivered in 1280 ns, REPLAYS up 14, bound 1``.

3.4 Reset edge run
------------------

The reset edge run asserts each reset between two edges of its clock while the output that interface section 2.1
holds at 0 during that reset is 1. From the first edge after the assertion until the release, the bench checks
the output at every edge, before the edge changes it, and fails if the other side of a transfer (``sw_valid``,
``mac_tx_ready``, or ``apb_psel`` with ``apb_penable``) was 1 there too. It also checks the output 10 ps after the
assertion. The cases below run in this order.

=================  ==========================================================================================
Case               Stimulus and check
=================  ==========================================================================================
Core reset         Four rounds in traffic of 4 to 40 words. ``core_rst_n`` falls 131, 382, 633 and 884 ps
                   before a ``core_clk`` edge at which port 0 offers a word with ``sw_ready`` at 1, for
                   100.3 ns. ``sw_ready`` of every port must be 0. After the release ``sw_ready`` stays 0 until
                   the restart confirmation, and frame 0 of every port must be delivered.
Transmit reset     In each of those rounds, once ``mac_tx_restart`` of a port has risen after the core reset,
under the request  ``tx_rst_n`` of that port falls 595 to 1,224 ps before a ``tx_clk`` edge, at four offsets
                   per port over the rounds, for 50 ns. The peer confirms 80 MAC cycles after a rise, so the
                   request is still up. ``mac_tx_valid`` and ``mac_tx_restart`` must be 0. The request must
                   show again with the same count on ``mac_tx_seq``, and the handshake must end on its
                   confirmation.
Transmit reset     Two rounds on every port, each at its own offset of 595 to 1,224 ps before a ``tx_clk`` edge
with words         at which ``mac_tx_valid`` and ``mac_tx_ready`` are 1. The outputs must be 0, and every port
                   must deliver a frame within 350 ns after the last port's release.
APB reset          Beside the transmit resets, four rounds in which ``apb_rst_n`` falls 0.131, 2.5, 5.0 and
                   9.7 ns before the ``apb_clk`` edge that would complete a write in its access phase, for
                   200.3 ns plus that offset. ``apb_pready`` must be 0 and the write must not complete. A read
                   with its setup phase after edge 1 follows the release, with one wait state, and ``TICK``
                   and ``TIMEOUT_P`` read their defaults.
=================  ==========================================================================================

The bench's own reset check of section 2 begins at the second edge of each reset, as every other run has it. Only
this run checks the first.

On commit ``f6ceca0`` the run fails at depths 32, 64 and 96 in the transmit reset with words case, after every
check of the earlier cases has passed. At depth 32 it fails first with ``port 5: no frame delivered in the 350 ns
after a transmit reset`` at 5,144 ns, and at 64 and 96 on ports 4 and 2 near 5.2 us. In the failing cases traced
with a scratch copy of the bench that logs every word (ports 0 and 5 at depth 32, port 6 at 96), the transmit
reset falls while a replay is running, and the replay goes on as long as frames keep arriving. The frame that was
going to the transmit FIFO at the flush is abandoned on the wire, and the replayed frames that reach the FIFO
before its core end leaves its hold are discarded. The peer answers the first frame after the release with a NAK of the abandoned
frame. That NAK restarts nothing, because the replay has not written the frame whole (interface specification,
section 4.4, first rule), and the replay goes on with later frames without sending it. The peer of section 1.1
does not repeat the NAK within the 350 ns. Interface section 2.1 has the abandoned frame dealt with by an ACK, a
NAK or the timeout. Commit ``695ddda`` counts every frame up to the reader's as written whole while the FIFO's core
end is held (interface specification, section 4.4), and on it the run passes at depth 32 at both levels.

On the RTL of commit ``4c0dc5e``, whose three outputs fell only at the first edge after the assertion of their
reset, the run fails first with ``port 0: sw_ready is 1 and a word was taken at core_clk edge 1 of core_rst_n
asserted 0.131 ns before edge 1``.

3.5 Cut answer run
------------------

In this run the peer of each port replies as in the fixed latency run (section 3.3), ``TIMEOUT_P`` is 0, so no walk
can recover a frame, and ``mac_tx_ready`` stays at 1. The core offers a word whenever it has credit and keeps within
its 512 words. Each port sends frames s and s + 1 of 4 words and frames s + 2 to s + 7 of 288 words back to back.
The peer damages the first copy of s + 3 and the first copy of s + 4 that reaches it whole at the expected
sequence.

Every latency is shorter than the 368.6 ns that one 288-word frame takes on the MAC, so NAK(s + 3) starts a replay
while s + 4 is going out, and the replay's start cuts s + 4 with a marker. The peer answers that marker with
NAK(s + 3), because it still lacks s + 3. The replay's copy of s + 3 is delivered. Frame s + 5 stops after 224
words for want of credit, since s + 4 still holds 288 words of the store. The replay's copy of s + 4 is damaged, and
the peer sends NAK(s + 4). By interface section 4.4 the NAK(s + 3) was the answer to the cut, so NAK(s + 4) must
start a replay, and its copy of s + 4 delivers the frame.

The time allowed for a case is derived from the words that the MAC must take. Frames s to s + 7 hold 1,736 words.
Each of the two replays sends the store again, at most 512 words, and the frame that its start cut may have lost up
to 288 words, so at most 3,336 words are taken, 4.27 us at the MAC rate. Each of the eight frames and each of the two
NAKs may wait for one reply, with 50 ns for the transfers between clocks. With 1 us of margin the bound is 6.41 us
at a latency of 64 ns and 8.77 us at 300 ns. A port whose frames are not all delivered by then fails the run with
the first frame missing, the time at which the MAC last took a word and the rise of ``REPLAYS_P``. Once the port
has settled, the run checks that the eight frames were delivered once each and in order, that no ``sw_nak_valid``
pulse came and ``TIMEOUTS_P`` did not rise, and that ``REPLAYS_P`` rose by exactly 2, one for each damaged copy.
``TIMEOUT_P`` returns to its default after the last port.

The latencies are listed below, one a port, all eight at once, with the results of the run alone on the RTL of
commit ``4328e4f`` at depth 32. The delivery time runs from the sop of frame s on ``sw_*`` to the delivery of s + 7.
On every port s + 3 was sent twice and s + 4 three times, its first copy cut by the replay's start.

======  ==========  ===============  ==============  ==========
Port    Latency     REPLAYS rise     Last delivery   Bound
======  ==========  ===============  ==============  ==========
0       64 ns       2                3,143.5 ns      6.41 us
1       100 ns      2                3,214.2 ns      6.77 us
2       160 ns      2                3,334.8 ns      7.37 us
3       220 ns      2                3,454.2 ns      7.97 us
4       300 ns      2                3,768.1 ns      8.77 us
5       80 ns       2                3,175.7 ns      6.57 us
6       130 ns      2                3,278.5 ns      7.07 us
7       260 ns      2                3,538.6 ns      8.37 us
======  ==========  ===============  ==============  ==========

The run alone simulates 9.3 us and takes 2.6 s on the shared machine with a load of about 12. The whole entry
simulates 19.6 us, inside the watchdog's 25 us, and takes 5.3 s. On the RTL of commit ``8ebb3d6``, which took only
a NAK of the cut frame for the answer to the cut, the run fails. Run alone, it stops at the first failing port with
``port 0, replies 64.0 ns after the word: frames 37 to 40 not delivered in 6.41 us, mac_tx_valid idle since
5123.3 ns, REPLAYS up 1``, and in the entry with the same message for frames 69 to 72 at 19,907 ns. The other ports
are not reported, since the run stops at the first failure. The fixed latency and reset edge runs pass on that
commit.

4 Throughput figures
====================

The workload run prints ``FIGURE replay_words_per_cycle`` and ``FIGURE replay_tx_words_per_cycle``. A measured
replay starts with the first replayed word at ``mac_tx_*`` and ends with the last word of the frames admitted
when its NAK was sent. The first figure is the number of words taken on ``sw_*`` in the core cycles of measured
replays in which the bench offered a word, divided by those cycles. The second is the number of words taken on
``mac_tx_*`` in measured replays, divided by the MAC cycles in which ``mac_tx_ready`` was high. Both must be 1.0,
and the run fails below that.

The peer corrupts a frame for a measured replay only while the port holds less than 180 words, counting the rest
of the frame still arriving. Its NAK waits until no frame is part way in at the ingress, and the next frame is
288 words long, so credit and descriptors cannot run out and the replay stays active for the whole span. A frame
still arriving would otherwise hold the reader to the ingress rate, which the specification allows.

The measured replays never see a frame boundary at the ingress, so the run ends with a case for it on every port.
Each port sends two 20-word frames, and the peer NAKs the first while ``mac_tx_ready`` is held low for 100 MAC
cycles. The replay of 40 words cannot drain into the 16-word transmit FIFO and stays active, and six 4-word frames
are then offered back to back as store frames. Interface section 4.1 has store frames accepted at one word per
cycle, so the sop of each frame after the first must be taken in the cycle after the eop before it. A late sop fails
the run with the port, the frame and the cycles that it waited.

5 Running
=========

The bench is built from the project root, with the RTL, the bench files and the SRAM model:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module llr_slice_tb -Mdir build/tb \
       tb/llr_ref_model.sv tb/llr_slice_tb.sv rtl/*.sv tb/fakeram7_256x256.sv \
       tb/cells/ICGx1_ASAP7_75t_R.v -o sim
   build/tb/sim +test=acknak

The plusargs below are accepted.

=================  ==========  ===========================================================
Plusarg            Default     Meaning
=================  ==========  ===========================================================
``+test=NAME``     workload    Run of section 3, or several separated by commas
``+seed=N``        1           Seed of the frame data, lengths, gaps and loss
``+scale=X``       1.0         Factor on the traffic time of the longer cases
``+errors=N``      1           Errors printed before the run stops
``+verbose=N``     0           1 prints each walk and measured replay
=================  ==========  ===========================================================

6 Limits
========

The bench drives the core and the peer as the interface specification assumes them. It never sends a sop inside
an open frame, and it holds each word until it is taken. Control word outcomes near a reset or a walk are judged
by bounds, because their exact cycle is free. The scan inputs stay at 0, and the scan chains are checked by the
scan shift simulation, not by this bench. Verilator simulates two states, so the unknown checks act only in the
four-state simulation.

7 Coverage and mutants
======================

The figures below are from ``signoff run --only lock,design,bench,mutants,coverage`` at each level at depth 32,
as the test command runs it, on commit ``d60914f`` (a CI dry run from a clean clone). The release run's sign-off
of the same commit drew the same mutants with the same verdicts at both levels. The partition is counted where it stands in the slice. At the partition level a mutant sits in every
copy of ``llr_port``, and at the slice in one port's copy only.

The table below gives coverage. The limit is 90% of lines and of branches.

=========  ======================  ======================
Level      Lines                   Branches
=========  ======================  ======================
slice      100% (785 of 785)       100% (323 of 323)
port       100% (661 of 661)       100% (268 of 268)
=========  ======================  ======================

The ``test_mode`` arm of ``llr_reset_sync`` passes the reset port straight to the scan tester and is reached only
through the test pins, so both configurations exclude it with that reason.

The table below gives the mutants caught.

=======  ========  ============  ==============
Level    Draw      Caught        Bar
=======  ========  ============  ==============
port     all       28 of 30      85%
port     control   20 of 20      70%
slice    all       26 of 30      85%
slice    control   18 of 20      70%
=======  ========  ============  ==============

The survivors of that run and of the runs before it are listed below as the tool printed them. Where a reason is
given, no check at the slice ports can see the change. The two rows marked as caught since survived the run on
commit ``8cf583f`` and were caught in the run above by the cases named. The last two rows survived the run above.
The workload run's case for back-to-back store frames came after it, and catches the last one.

=======  ==========================================================  ============================================
Level    Survivor as printed                                         Reason
=======  ==========================================================  ============================================
port     ``llr_tx_mux.sv:92: '!fifo_flush && !marker_owed'``         A live word never meets an owed marker, as
         ``stuck at 1, in the logic of write_live``                  the RTL assertion ``live_word_room`` shows
                                                                     in every run built with assertions.
port     ``llr_async_fifo.sv:244: u_rx_fifo.rd_pending_q stuck``     A read-end reset shorter than the flush
         ``at 0``                                                    handshake; the core reset's 100 ns minimum
                                                                     outlasts it.
port     ``llr_window.sv:129: window_clear stuck at 0 in``           Slot 12 keeps its power-up key until frame
         ``g_slot[12].load_start``                                   12 writes it, and every later key there is
                                                                     the reset one. From a start of all ones the
                                                                     key matches no sequence that can be in the
                                                                     window by then. Caught since by the
                                                                     ``reset_core`` run with a random start,
                                                                     which NAKs each of the first twelve frames.
                                                                     A copy is seen only when its random key is
                                                                     below 12, so the catch rests on the seed.
slice    ``llr_async_fifo.sv:145: u_port_1.u_tx_fifo.wr_state[0]``   The write pointer is cleared one edge later,
         ``stuck at 0 in 'wr_state == W_FLUSH' (wr_clear)``          in ``W_DONE``. The request is high in both
                                                                     states and the acknowledge follows it, so
                                                                     ``W_DONE`` sees every acknowledge that
                                                                     ``W_FLUSH`` saw. One left from the last
                                                                     flush finds the pointer clear already,
                                                                     because words are pushed only in ``W_RUN``.
slice    ``llr_reset_sync.sv:15: u_port_3.u_tx_reset.stage_first``   The transmit reset is released one MAC
         ``is never reset``                                          cycle earlier. The release latency is free.
slice    ``llr_replay.sv:134: '!replay_active || replay_end'``       A sop during a replay waits for room in the
         ``stuck at 1, in u_port_2.u_ingress.live_next``             transmit FIFO, which only a live frame
                                                                     needs. Caught since by the ``acknak`` run,
                                                                     in which port 2 offers twelve one-word store
                                                                     frames while a replay holds the FIFO full.
slice    ``llr_async_fifo.sv:203: 'wr_room == '0' stuck at 0``       The full flag only gates the push, and the
         ``(u_port_5.u_tx_fifo.wr_full_q)``                          mux writes only into an entry that its own
                                                                     count shows free.
slice    ``llr_async_fifo.sv:156: bit 0 after 'wr_state_next =``     The write end falls back from its flush
         ``W_DONE' stuck at 0 (u_port_1.u_rx_fifo)``                 state until it sees the acknowledge, and the
                                                                     flush masks a stale word before it leaves.
slice    ``llr_read_capture.sv:37: u_port_3.u_store_ctrl.st_we_0``   A write of bank 0 also loads its capture
         ``stuck at 0 in '!st_we_0' (g_store[3].u_capture.``         register and selects it, one cycle after
         ``read_done_0)``                                            the write. The replay queue samples
                                                                     ``st_rdata`` at the edge after the capture
                                                                     loads, the same edge at which the write's
                                                                     load and select take effect, so the read's
                                                                     word is taken before it changes.
slice    ``llr_ingress.sv:152: '!(live_next_taken && live_limit)'``  ``sw_ready`` falls for one cycle after every
         ``inverted in 'boundary_ready_taken &&``                    eop of a frame of two or more words, so a
         ``!(live_next_taken && live_limit)', in the logic of``      sop right behind it waits. Caught since by
         ``u_port_7.u_ingress.boundary_ready_limit``                 the ``workload`` run, in which every port
                                                                     offers six 4-word store frames back to back
                                                                     during a replay (section 4).
=======  ==========================================================  ============================================

8 Protocol run
==============

The protocol run passes at depth 32 on the RTL of commit ``5ef8c1e``. On the RTL before it, the live 289-word
oversize frame stopped the run on the RTL assertion ``live_word_room`` (``%Error: llr_tx_mux.sv:197: Assertion
failed in llr_slice_tb.dut.u_port_2.u_tx_mux.live_word_room`` at 10795 ns): a live sop right behind word 289,
which was also the frame's eop, was taken before the marker was owed. The ingress now holds ``sw_ready`` at 0 for
such a sop until the marker is written.

On the RTL before the walk's start edge was fixed, the walk edge case failed with ``port 3: frame 66, taken -4
cycles from the walk's first sw_nak, was walked and also sent``. In the first frame after such a walk the sop waited
until the replayed frame's marker and the sop had transmit FIFO slots, 7 edges after the start edge here, which
the interface specification leaves open.

The protocol run also holds the cases of the review findings R3-2, R3-7 and R3-8 (design review, section 3): core
and transmit resets that overlap twice after a completed restart, with four duplicate confirmations of the old
count and old ACKs still arriving; a word held by the MAC for 240 cycles across a core reset; and frames of 289 and
400 words that a timeout walk gives up before their word 289. Each failed on the RTL before its fix, for example
``sw_ready is 1 before the restart confirmation reached the port`` for R3-2 and ``mac_tx_restart 0 to 1 and
mac_tx_seq 0x004 to 0x002 under a word held since 11778.2 ns`` for R3-7. The held-word case also found the missing
marker of a frame open across a core reset, on the RTL before these fixes as well: ``port 0 did not settle within
3000 ns ... open 1``. With the fixes the slice's runs take 42 s together, over the 40 s that sign-off aims at, since
the first restart request after the power-up clear now rises 2,048 cycles into the wait.
