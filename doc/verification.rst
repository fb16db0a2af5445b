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
and the decisions of the specification, section 5, that it answers, and its length measured on the RTL of this
revision.

============================  ==================================================================  ========  ========  =====
Run                           Cases                                                               Covers    Sim time  Wall
============================  ==================================================================  ========  ========  =====
``test=workload``             All eight ports loaded for 7 us with NAKs, measured replays,        R1, R3,   9 us      5.0 s
                              gapped and paused ingress, ``mac_tx_ready`` gaps. Prints the        R10, R11
                              throughput figures and gives the activity for power.
``test=acknak``               ACK of the replayed frame at 24 positions and lengths, repeated     R1, R2,   5 us      2.9 s
                              NAK during a replay, NAK of a frame already read, back-to-back      R4, R9,
                              frames across replay ends, gapped ingress, replays across the       R10, D4,
                              store wrap, NAK with ``mac_tx_ready`` low 20 cycles, NAK during a   D5, D6
                              live frame, loss and corruption.
``test=timeout``              Walk of 31 frames (51 at depth 96) with a 288-word frame arriving   R5, D1    9 us      4.1 s
                              and control words during it, full window, TIMEOUT 0, ACKs holding
                              off the
                              timeout, walk during a replay, lost ACKs and recovery through
                              ``mac_tx_first_seq``, a lost frame, ``ENABLE`` in mid-traffic.
                              Then on every port a walk of a live frame that ``mac_tx_ready``
                              has stalled, and 63 one-frame walks that ``TIMEOUTS`` must count.
``test=reset_core``           Core reset in mid-traffic with old ACKs and NAKs ahead of the       R6, R8,   7 us      3.3 s
                              confirmation, TICK, TIMEOUT and ENABLE written before it and        D2, D3
                              checked after it, read-back, a second core reset.
``test=reset_port``           Transmit reset alone on four ports, receive reset alone on four     R6, D3    7 us      3.4 s
                              ports with a word in the first cycle after it, APB reset alone
                              with an access in its first cycle.
``test=reset_sweep_fifo``     Transmit and receive resets of minimum length started at 40         R6, D3    13 us     6.8 s
                              points across a FIFO transfer. A transmit reset inside a live and
                              inside a replayed frame with the link idle after it. Both port
                              resets twice in a row, 2 to 10 ns apart, in traffic. Receive
                              resets of a quiet link with ``DROPS`` compared exactly. All
                              resets together from traffic three times.
``test=reset_sweep_config``   Core reset started at 8 points and APB reset at 5 points across     R8        9 us      4.4 s
                              a configuration transfer.
``test=registers``            Every register: defaults, writes and read-back, read-only and       none      7 us      3.1 s
                              unmapped addresses, writes during a configuration transfer, TICK.
``test=window``               Every port sends 650 frames of 1 to 3 words, so each descriptor     R5, R9,   11 us     6.0 s
                              is used about ten times and the sequence passes 600. A NAK every    D6, D8
                              11 to 15 frames, four ACKs that cut a replay, two walks of 46
                              frames with TIMEOUT at 100 to 107 ticks of one cycle, starting
                              at descriptors 0 and 24, with a 288-word frame arriving. A NAK
                              of a live frame still arriving in each of the 64 descriptors. A
                              core reset with a 288-word frame open at the MAC, its marker
                              held back by ``mac_tx_ready``.
``test=reset_core``,          The core reset run with every register and memory bit of the        R6        7 us      not
``verilator+rand+reset+2``    design started at random. It failed before the async FIFO cleared                       timed
                              its write pointer in ``W_DONE``, the state in which it could
                              power up.
============================  ==================================================================  ========  ========  =====

The wall times are each run's best of three, run one after another on a shared machine. The runs together take
about 39 s measured this way, where the bench of commit ``42e134a`` takes 34 s. Each run ends with ``BENCH PASS``
as its last line only when every check passed.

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

5 Running
=========

The bench is built from the project root, with the RTL, the bench files and the SRAM model:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module llr_slice_tb -Mdir build/tb \
       tb/llr_ref_model.sv tb/llr_slice_tb.sv rtl/*.sv tb/fakeram7_256x256.sv -o sim
   build/tb/sim +test=acknak

The plusargs below are accepted.

=================  ==========  ===========================================================
Plusarg            Default     Meaning
=================  ==========  ===========================================================
``+test=NAME``     workload    Run of section 3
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

Both checks below were run on this working tree, whose bench changes are not committed yet. The partition is
counted where it stands in the slice. At the partition level a mutant sits in every copy of ``llr_port``, and at
the slice it sits in one port's copy only.

7.1 Coverage
------------

The sign-off coverage check was run by ``signoff run signoff/llr_slice.toml -j 3 --only coverage`` and by the same
command on ``signoff/llr_port.toml``. The table below compares the bench of commit ``42e134a`` with this working
tree. The limit is 90% of lines and of branches at each level.

=========  ======================  ======================  ======================  ======================
Level      Lines, ``42e134a``      Branches, ``42e134a``   Lines, working tree     Branches, working tree
=========  ======================  ======================  ======================  ======================
slice      99.71% (681 of 683)     99.26% (269 of 271)     100% (682 of 682)       100% (269 of 269)
port       99.64% (557 of 559)     99.07% (214 of 216)     100% (558 of 558)       100% (214 of 214)
=========  ======================  ======================  ======================  ======================

The bench of commit ``42e134a`` missed two places. The write end of a FIFO that meets a new reset while it waits
for the acknowledge to fall (``llr_async_fifo``, lines 160 and 161) is now reached by the port resets given twice
in a row in ``test=reset_sweep_fifo``. The ``test_mode`` arm of ``llr_reset_sync`` passes the reset port straight
to the scan tester and is reached only through the test pins, so both configurations exclude it with that reason.

7.2 Mutants
-----------

The sign-off mutant check was run by ``signoff run signoff/llr_port.toml -j 3 --only bench,mutants`` and by the same
command on ``signoff/llr_slice.toml``. Both passed. The counts are given below against those of commit ``42e134a``.

=======  ========  ====================  ===========================================  ==============
Level    Draw      ``42e134a``           Working tree                                 Bar
=======  ========  ====================  ===========================================  ==============
port     all       26 of 30              28 of 30, one more set aside and redrawn     85%
port     control   19 of 20              20 of 20                                     70%
slice    all       26 of 30              28 of 30, one more proved equal and redrawn  85%
slice    control   17 of 20              18 of 20                                     70%
=======  ========  ====================  ===========================================  ==============

The survivors of commit ``42e134a`` are listed below with the case that catches each now.

=======  ========  ==================================================================  ==============================
Level    Draw      Survivor                                                            Caught by
=======  ========  ==================================================================  ==============================
port     all       ``llr_tx_mux``: live write enable with the flush and marker terms   survives, see below
                   stuck at 1
port     all       ``llr_tx_side``: bit 2 of the open frame's first sequence stuck     marker's first sequence, core
                   at 0                                                                reset of ``test=window``
port     all       ``llr_window``: eop flag of descriptor 35 stuck at 1                NAK in every descriptor,
                                                                                       ``test=window``
port     all       ``llr_async_fifo``: read-side pending flag of the receive FIFO      survives, see below
                   stuck at 0
port     control   ``llr_tx_mux``: the flush term of the wire-open flag stuck at 0     transmit reset with an idle
                                                                                       link, ``test=reset_sweep_fifo``
slice    all       ``llr_ingress``: the walk-visited term of the live decision stuck   walked frame taken every
                   at 1 (port 6)                                                       cycle, ``test=timeout``
slice    all       ``llr_port_status``: bit 5 of the timeout counter stuck at 0        63 walks and ``TIMEOUTS``,
                   (port 0)                                                            ``test=timeout``
slice    all       ``llr_reset_sync``: first stage of the transmit reset not reset     survives, see below
                   (port 3)
slice    all       ``llr_read_capture``: bank 0 capture enable taken on writes too     survives, see below
                   (port 3)
slice    control   ``llr_window``: eop flag of descriptor 6 stuck at 1 (port 0)        NAK in every descriptor,
                                                                                       ``test=window``
slice    control   ``llr_async_fifo``: full flag of the transmit FIFO not set on its   survives, see below
                   last entry (port 5)
slice    control   ``llr_async_fifo``: one bit of the receive FIFO's flush state       survives, see below
                   (port 1)
=======  ========  ==================================================================  ==============================

The survivors that remain are listed below as the tool prints them, each with the reason that no check at the slice
ports can see it. None of them changes behaviour that the interface specification defines, so each stays until
the bars need it.

=======  ==========================================================  ============================================
Level    Survivor as printed                                         Reason
=======  ==========================================================  ============================================
port     ``rtl/llr_tx_mux.sv:91: '!fifo_flush && !marker_owed'``     A live word never meets an owed marker, as
         ``stuck at 1 in '!fifo_flush && !marker_owed &&``           the RTL assertion ``live_word_room`` shows
         ``live_write', in the logic of u_tx_mux.write_live``        in every run built with assertions. A word
                                                                     loaded during a flush is refused by the held
                                                                     FIFO end, whose flush lasts many cycles.
port     ``rtl/llr_async_fifo.sv:241: u_rx_fifo.rd_pending_q``       The flag holds the request after a read-end
         ``stuck at 0``                                              reset shorter than the flush handshake. The
                                                                     receive FIFO's read end is reset by the
                                                                     core reset, whose 100 ns minimum outlasts
                                                                     the handshake many times over.
slice    ``rtl/llr_reset_sync.sv:15:``                               The transmit reset is released one MAC
         ``u_port_3.u_tx_reset.stage_first is never reset``          cycle earlier. The release latency is free.
slice    ``rtl/llr_read_capture.sv:37: u_port_3.u_store_ctrl.``      Bank 0 also captures after its writes, but
         ``st_we_0 stuck at 0 in '!st_we_0', in the logic of``       the select flag follows the last read, and
         ``g_store[3].u_capture.read_done_0``                        the port takes ``st_rdata`` only in the
                                                                     cycle after a read is captured.
slice    ``rtl/llr_async_fifo.sv:200: 'wr_room == '0' stuck at``     The full flag of the transmit FIFO only
         ``0 in 'if (wr_push) begin', in the logic of``              gates the push, and the mux writes only
         ``u_port_5.u_tx_fifo.wr_full_q``                            into an entry that its own count shows free.
slice    ``rtl/llr_async_fifo.sv:153: bit 0 of the value after``     The write end falls back from its flush
         ``'wr_state_next = W_DONE;' stuck at 0, in the logic of``   state until it sees the acknowledge, so its
         ``u_port_1.u_rx_fifo.wr_state_next (Yosys's $mux, pin``     request toggles. The read end can load a
         ``Y, bit 0 of 2)``                                          stale word in a gap, but the request is back
                                                                     a cycle later and the flush masks the word
                                                                     before it leaves the FIFO. The quiet-link
                                                                     receive resets would catch a word that got
                                                                     out.
=======  ==========================================================  ============================================
