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
that lost control words cannot stall a run. A register model decodes every APB access and predicts its data and
``apb_pslverr``.

1.2 Clocks and resets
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
                               zero data and bytes, and the open frame's sequence. A held word stays unchanged.
Marker cause                   Each marker follows a NAK, an ACK of that frame, its walk or a core reset.
Order                          Frames go out in sequence. The stream goes back only to a NAKed frame, or to the
                               oldest held frame after ACKs cut that replay, and skips only retired, walked or
                               flushed frames.
``mac_tx_first_seq``           Constant in a frame, not after its sequence, not before a frame surely retired or
                               walked before its sop, and not past a frame that surely was still held.
Credit                         Credit returned never exceeds credit spent, nor the words of frames that a control
                               word or a walk could have freed. After quiescence all credit is back.
Window                         No sop is taken while 64 frames surely hold descriptors.
Walk                           Pulses in sequence order, the oldest held frame first, every frame held at its
                               start included, N frames within N + 8 cycles, credit of each frame in its cycle.
Resets                         ``sw_ready``, credit, ``sw_nak``, ``mac_tx_valid`` and ``apb_pready`` are 0 while
                               their domain is held. ``sw_ready`` stays 0 until the restart confirmation.
                               ``mac_tx_restart`` is 0 during a core reset and rises once after it.
Enable                         No sop is admitted 200 ns after its ``ENABLE`` bit was written 0.
Registers                      Data and ``apb_pslverr`` of every access, no wait states once out of reset,
                               counters within what the port did in the 200 ns before the read.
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
``test=workload``             All eight ports loaded for 7 us with NAKs, measured replays,        R1, R3,   9 us      5.2 s
                              gapped and paused ingress, ``mac_tx_ready`` gaps. Prints the        R10, R11
                              throughput figures and gives the activity for power.
``test=acknak``               ACK of the replayed frame at 24 positions and lengths, repeated     R1, R2,   5 us      2.9 s
                              NAK during a replay, NAK of a frame already read, back-to-back      R4, R9,
                              frames across replay ends, gapped ingress, replays across the       R10, D4,
                              store wrap, NAK with ``mac_tx_ready`` low 20 cycles, NAK during a   D5, D6
                              live frame, loss and corruption.
``test=timeout``              Walk of 51 frames with a 288-word frame arriving and control        R5, D1    6 us      3.3 s
                              words during it, full window, TIMEOUT 0, ACKs holding off the
                              timeout, walk during a replay, lost ACKs and recovery through
                              ``mac_tx_first_seq``, a lost frame, ``ENABLE`` in mid-traffic.
``test=reset_core``           Core reset in mid-traffic with old ACKs and NAKs ahead of the       R6, R8,   7 us      3.0 s
                              confirmation, TICK, TIMEOUT and ENABLE written before it and        D2, D3
                              checked after it, read-back, a second core reset.
``test=reset_port``           Transmit reset alone on four ports, receive reset alone on four     R6, D3    7 us      3.2 s
                              ports with a word in the first cycle after it, APB reset alone
                              with an access in its first cycle.
``test=reset_sweep_fifo``     Transmit and receive resets of minimum length started at 40         R6, D3    8 us      4.2 s
                              points across a FIFO transfer, all resets together from traffic
                              three times.
``test=reset_sweep_config``   Core reset started at 8 points and APB reset at 5 points across     R8        9 us      4.7 s
                              a configuration transfer.
``test=registers``            Every register: defaults, writes and read-back, read-only and       none      7 us      3.3 s
                              unmapped addresses, writes during a configuration transfer, TICK.
``test=window``               Every port sends 650 frames of 1 to 3 words, so each descriptor     R5, R9,   6 us      3.3 s
                              is used about ten times and the sequence passes 600. A NAK every    D6, D8
                              11 to 15 frames, four ACKs that cut a replay, two walks of 46
                              frames with TIMEOUT at 100 to 107 ticks of one cycle, starting
                              at descriptors 0 and 24, with a 288-word frame arriving.
============================  ==================================================================  ========  ========  =====

The runs together take about 37 s of wall time on the project's machine, measured one after another. Each run
ends with ``BENCH PASS`` as its last line only when every check passed.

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

7 Surviving mutants
===================

The sign-off mutant check of commit ``42e134a`` passed at both levels. The mutants that survived it are listed
below, since each still wants a better test. A survivor at the slice lies in one port's copy only.

=======  ========  ==================================================================================
Level    Draw      Survivor
=======  ========  ==================================================================================
port     all       ``llr_tx_mux``: live write enable with the flush and marker terms stuck at 1
port     all       ``llr_tx_side``: bit 2 of the open frame's first sequence stuck at 0
port     all       ``llr_window``: eop flag of descriptor 35 stuck at 1
port     all       ``llr_async_fifo``: read-side pending flag of the receive FIFO stuck at 0
port     control   ``llr_tx_mux``: the flush term of the wire-open flag stuck at 0
slice    all       ``llr_ingress``: the walk-visited term of the live decision stuck at 1 (port 6)
slice    all       ``llr_port_status``: bit 5 of the timeout counter stuck at 0 (port 0)
slice    all       ``llr_reset_sync``: first stage of the transmit reset not reset (port 3)
slice    all       ``llr_read_capture``: bank 0 capture enable taken on writes too (port 3)
slice    control   ``llr_window``: eop flag of descriptor 6 stuck at 1 (port 0)
slice    control   ``llr_async_fifo``: full flag of the transmit FIFO not set on its last entry (port 5)
slice    control   ``llr_async_fifo``: one bit of the receive FIFO's flush state (port 1)
=======  ========  ==================================================================================

