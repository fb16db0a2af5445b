.. ----------------------------------------------------------------------
.. protocol_models.rst    Murphi models of the replay and ordering rules
.. ----------------------------------------------------------------------

=======================================
MURRE-LLR Protocol Models
=======================================

The replay and ordering rules of ``llr_port`` are checked with two Murphi models before the window, the replay reader
and the transmit mux are written. ``model/llr_messages.m`` holds the messages between one port and its peer.
``model/llr_pipeline.m`` holds the core-domain pipeline that reads the window and the replay pointer and writes them
later, one core cycle per step. Both are explicit-state models at the smallest size at which requests collide, and
both are checked exhaustively by rumur. ``make model`` builds and runs them from ``build/model/`` and fails when
either reports an error or does not finish within 300 s. ``make model-variants`` runs the broken variants of
section 3, each of which must be caught by the check that it names. Neither target runs in CI.

1 Models
========

1.1 Message model
-----------------

The port side holds the descriptor window, the store with the owner of every word, the ingress with its live,
store and drop states, the replay reader, the transmit stream with its error markers, the timeout walk, the restart
state and the peer timeout as a free choice. The peer keeps an expected sequence e and behaves as the interface
specification, section 4.7, assumes. It answers a good frame with sequence e by delivering it and sending ACK(e), a
gap, a corrupted frame or an error marker at or beyond e with NAK(e), and it moves e forward to
``mac_tx_first_seq`` when that lies 1 to half the sequence space ahead. It confirms every restart request that it
sees.

The replay reader runs ahead of the link. A word that it has read waits in a queue of one word until the transmit
mux writes it onto the link, and a replay start or a walk empties that queue, as the design's replay queue is
flushed. The link stands for the transmit FIFO and the wire, which a replay start does not cut. A replay start that
cuts a frame remembers it, and the first NAK of that frame in the replay is taken as the peer's answer to the cut.
The link carries words one way and control words the other, both in order. Loss and corruption may hit any frame and
any control word until a free choice stops them for good. A message that a state does not expect is an assertion: a
word outside a frame, a sop inside a frame, a marker or restart request inside no frame or inside a frame, an ACK of
a frame still arriving. A book of the frames that the core has sent records which were delivered and which were
given up, and every delivery and every retirement is checked against it.

1.2 Pipeline model
------------------

One rule step is one core clock edge. Its free inputs are the core's word (idle, a sop with a length of 1 to 3, or
the next word), the control word entering the receive FIFO's core-side register (none, or ACK or NAK of any held
frame), the peer timeout, and whether the MAC side frees a transmit FIFO slot. The step updates, in this order, the
SRAM, the capture register, the transmit mux, the replay queue, the read issue with the bank rule, the write buffer,
the walk or the ACK and NAK resolution, the ingress register and the credit. The tables are the descriptor window,
the owner and content of every store word, the two-word write buffer, the 6-entry replay queue and the three read
stages (``st_*``, SRAM, capture), each with valid and cut bits.

The only stalls are those that the specification states: the reader waits for a word that is in the ingress
register or the write buffer, for room in the replay queue, and for a bank that a full write buffer takes. There is
no bypass. The latency table of the design specification, section 3.3, is the timing: the NAK is registered at edge
0, the reader's address register loads at edge 1, ``st_*`` at edge 2, the SRAM samples at edge 3 and the capture
register at edge 4. A word sampled from ``sw_*`` at edge t enters the write buffer at t+1 and reaches ``st_*`` at
t+2 at the earliest. Credit freed at an edge reaches the core at the next edge, and the modelled core spends it at
once.

2 Sizes and runs
================

The sizes below are the smallest at which the requests of sections 3 and 5 meet. The runs are from ``make model`` on
3 threads with rumur 2025.02.02 and gcc -O2 -mcx16.

===================  ====================================================  ===========  ========
Model                Size                                                  States       Run time
===================  ====================================================  ===========  ========
``llr_messages``     4 sequence numbers, window 2, store 4 words, frames   9,485,920    281 s
                     of 1 or 2 words, 1 replay word queued, 2 words and
                     2 control words in flight, 1 core reset, 4 restart
                     tags, 5 frame ids
``llr_pipeline``     window 2, store 6 words in 2 banks, frames of 1 to    2,746,236    235 s
                     3 words, replay queue 6, 2 transmit FIFO slots,
                     5 frame ids
===================  ====================================================  ===========  ========

3 Checks
========

Each check below is shown to fail on a broken variant of the model, which ``make model-variants`` builds from the
committed model by a text replacement. Every variant is caught.

================================================  =========  ==============================================
Check                                             Model      Broken variant that trips it
================================================  =========  ==============================================
Credit equals free store words, and every word    messages   Retirement returns credit but keeps the words
held is owned by its frame                        pipeline   Dropped ingress word returns no credit
The ingress writes only a free word of the        messages   A walked frame still being sent is not dropped
newest held frame
A replay reads only its own frame's words         messages   Reader addresses one word too far
Frames go out whole or cut by a marker, with      messages   NAK leaves an open live frame live (decision 6)
their own words in order (at port and peer)
Peer never delivers a frame twice                 messages   Peer accepts a frame one behind e
Peer never skips a frame that was not given up    messages   ``mac_tx_first_seq`` is the frame's own sequence
A frame is retired by ACK or NAK only after the   messages   Restart confirmation without a tag, and no
peer delivered it                                            sequence span limit (section 5, F3 and F4)
Error marker only after a frame left open         messages   Marker after every replayed eop
                                                  pipeline   Marker on every cut
No frame starts inside another                    messages   Walk ends a replay without a marker
Replay restarts without progress stay bounded     messages   No decision 4, and decision 4 judged by the
(at most 3 after loss stops)                                 reader's position
No deadlock (a state with no step)                messages   No peer timeout
Liveness: every frame is delivered or given up    messages   Restart confirmation never taken
and the port runs again
No read of freed space after the ACK edge         pipeline   Reader register not moved off a retired frame
Cut words are discarded                           pipeline   Cut bit never set
Reader never reads a word in the write buffer     pipeline   Reader ignores the write buffer
One operation per bank per cycle (freed words     pipeline   No bank rule
not overwritten before reads in flight sample)
Write buffer never overflows                      pipeline   Reads always take the bank from writes
Replay queue never overflows                      pipeline   4-entry queue with the limit one too late
NAK at its first read capture within 6 cycles     pipeline   Reads wait for a transmit FIFO slot, and a
                                                             limit of 4 cycles
Transmit FIFO written only with a free slot       pipeline   Live decision ignores a replay ended at the
                                                             sop edge
Every frame outside a replay and a walk is sent   pipeline   Sop at the walk's edge left out of the
                                                             snapshot, and a replay that ends with words
                                                             still queued
================================================  =========  ==============================================

The variant that judges decision 4 by the reader's position fails the restart bound after 343,334 states and 5 s on
3 threads, with a trace of 27 steps. Frame 0 of 2 words is hit, and the peer NAKs it and the later frame 1. The
replay has read both words of frame 0 and written one to the link when the second NAK(0) restarts it and cuts the
copy, and the peer NAKs the marker.

4 What the models leave out
===========================

Both models leave out the MAC clock domains. The asynchronous FIFOs are links with no delay in the message model
and a transmit slot count in the pipeline model. Transmit and receive resets, the configuration and status
transfers, the counters and the ``bytes`` field are not modelled.

The message model allows one core reset per run, and any number of restarts after a sequence span stall. Its reader
runs at most one word ahead of the transmit FIFO's write end, where the design's replay queue and reads in flight
allow six. One word is the least lead at which a NAK can meet a frame whose eop the reader has read and the mux has
not yet written to the FIFO. Longer queues are not checked. The model checks that the rule for the answer to a
replay start's cut keeps every property, but it does not count the replays that the rule saves. Loss and corruption
hit the sop word of a frame only, since the peer judges a frame at its end. Error markers and restart requests are
never lost. Credit is returned in the step that frees it.

The pipeline model has no peer: any held frame can be named by an ACK or a NAK, an ACK only after the frame's eop.
Control words outside the window are not offered, and frames are named by identity instead of sequence number. The
6-word store holds at most 6 words for the queue, so the queue limit of 6 is never reached at this size. It is
exercised by the 4-entry variant of section 3. With the write-first rule the write buffer cannot overflow at any
size, because the head always leaves when the buffer is full. At this size a full buffer never met a bank conflict
and an incoming word in the same cycle.

5 Findings and rules
====================

The models found the cases below against the first draft of the rules or had to decide them. Each is written as a
rule for the specification.

=====  ==================================================  ==============================================================
Id     Finding                                             Rule
=====  ==================================================  ==============================================================
F1     A NAK of the frame being replayed that arrives      During a replay, a NAK(s) restarts it only once the replay has
       before the frame's eop is written to the transmit   written s whole to the transmit FIFO (decision 4), so a replay
       FIFO cuts the copy. The peer NAKs the marker, and   start never cuts the copy that its NAK names. The first NAK of
       the replay restarts forever. Judged by the          the frame that the start cut answers that cut and restarts
       reader's position, which runs ahead of the FIFO,    nothing. After loss stops at most 3 restarts follow at the
       decision 4 still lets the NAK in once the reader    model's size, one per stale NAK or bad frame still in flight.
       has read the eop.
F2     A frame admitted during a walk carries              The frames of a snapshot are given up at the walk's start.
       ``mac_tx_first_seq`` past the snapshot, so the      The order of ``sw_nak_valid`` for a snapshot frame against the
       peer delivers it before the walker reaches the      sending of later frames is free.
       older frames.
F3     A duplicate restart confirmation of an earlier      While ``mac_tx_restart`` is 1 the port presents a restart
       restart ends a later one (a core reset during a     count, incremented at each restart, on ``mac_tx_seq``. The peer
       restart) before the peer has seen the new           confirms every request it sees and returns the count on
       request. An ACK from before the reset then          ``mac_rx_seq``. The port takes only a confirmation with its
       retires a new frame. With 2 tags the model still    current count. The peer must repeat its confirmation, because
       fails, with 4 it passes.                            a single confirmation can be lost.
F4     Repeated walks with every frame lost let the        The port admits a sop only while its sequence is less than
       sequence run half the space past the peer's         2048 ahead of the oldest sequence the peer can still expect:
       expected sequence or past a stale control word.     the last ACK's sequence plus 1, the last NAK's sequence, or 0
       A stale ACK(0) then retired a new frame 0.          after a restart. A port stopped by this rule while it holds no
                                                           frame runs the restart handshake. The peer's "beyond e" means
                                                           1 to 2047 ahead.
F5     A walk ends the replay at its start, and new        When a walk ends a replay, the replayed frame on the wire gets
       frames are sent live at once. A replayed frame      its error marker at the walk's start, before any live frame.
       left open until the walker's visit interleaves
       with them.
F6     A timeout on the edge that takes a sop during a     A frame is live only when no replay is active before and after
       replay ends the replay. Made live, the frame has    its sop edge. A sop taken on the edge where a walk starts
       no transmit FIFO slot. Made a store frame outside   belongs to the snapshot and is given up.
       the snapshot, it is never sent.
F7     A NAK and a live word meet at one edge.             The live word in the ingress register is written to the FIFO
                                                           on the NAK's edge, and the marker follows. The word taken
                                                           from ``sw_*`` on that edge is already a store word.
F8     An ACK or walk can retire frame s before the        The NAK latency holds for a frame still held. The worst case
       NAK's first read of s is captured.                  is 5 cycles, with a full write buffer taking the bank of the
                                                           first read. Reads waiting for a FIFO slot exceed 6 cycles.
F9     A frame can be retired while words of it are        Such writes still reach the SRAM. Writes leave the buffer in
       still in the ingress register or write buffer.      order, so a later frame's write to the same word lands last,
                                                           and the reader waits while either is pending.
F10    The replay cannot end while a frame arrives, as     The replay ends when the reader is past the newest eop and no
       the reader then waits inside it, but it can end     read or queued word remains. A sop on the ending edge keeps
       with words still queued.                            the replay running.
F11    With the assumed peer no ACK names a frame whose    None. The interface rule that drops such an ACK is kept as a
       eop has not been admitted.                          safeguard.
=====  ==================================================  ==============================================================

The design follows every rule above. Under F3 the count has 16 values, and a request left without its
confirmation is repeated with the next count, which the model leaves out. Under F4 the stopped port restarts only
once it holds no frame and its transmit path is empty. Under F6 the walk also ends the replay at its start edge, so
the frame taken one edge later is live, as the model has it.

6 Cases for the testbench
=========================

Each counterexample above is a testbench case. The events are given at the ports of one partition, with ``s``
naming a sequence number.

T1 (F1)
  With ``mac_tx_ready`` held at 1, send frames s to s + 4 back to back and damage frame s once. Let a peer as the
  interface specification, section 4.7, assumes answer every eop and every error marker after one fixed latency,
  counted from the ``tx_clk`` edge that takes the word: 64-word frames at 52 ns, and 288-word frames at 337 ns.
  Every frame must be delivered, frame s by the first replay. With 64-word frames at 150 ns sent back to back for
  20 us, every frame must be delivered and the replays must not grow with the frames sent. In a replay of 288-word
  frames, present NAK(s) again while at least 24 words of the replay's copy of s are still to be taken, which must
  not restart it, and once more after its eop has been taken, which must.

T2 (F2)
  Send frame 0 and hold every control word. Let the timeout start a walk, and offer frame 1 (1 word) in the cycle
  after the walk starts. Frame 1 must appear with ``mac_tx_first_seq`` equal to 1, and ``sw_nak_seq`` 0 may appear
  before or after it.

T3 (F3)
  Complete a restart but hold back a second confirmation. Send frame 0. Assert ``core_rst_n`` for its minimum length,
  then present the held confirmation with the old count and an ACK(0). ``sw_ready`` must stay 0 and ``DROPS_P`` must
  count both. Then confirm with the current count. Frame 0 of the new epoch must not be retired before an ACK that
  follows it.

T4 (F4)
  Set a short ``TIMEOUT_P`` and answer nothing, so that every frame is walked. Send 1-word frames. At the sop whose
  sequence would be 2048 past the last one the peer confirmed, ``sw_ready`` must stay 0 and ``mac_tx_restart`` must
  rise once the walk has ended. A late ACK held from the start must be dropped.

T5 (F5)
  Start a replay of a 3-word frame with NAK(s). Let the timeout start a walk after the replay's first word and offer
  a new frame at once. ``mac_tx_*`` must show the marker for s before the new frame's sop.

T6 (F6)
  During a replay, let the timeout start a walk on the edge that takes a sop, and sweep the sop over the cycles
  around that edge. The frame taken on the walk's edge must get ``sw_nak`` and never appear on ``mac_tx_*``. A frame
  taken one cycle later must be sent live.

T7 (F7)
  Send a 3-word live frame and present NAK of it so that it reaches the window while the frame's second word is in
  the ingress register. The wire must show sop, word 1, the marker, and then the whole frame from the store.

T8 (F8)
  Write a store frame one word per cycle during a replay, and present NAK(s) for a frame whose first word lies in the
  bank of the write buffer's head while the buffer holds two words. The first read of s must be captured 5 cycles
  after the NAK leaves the receive FIFO. Sweep the NAK over the ingress phases, and check 6 cycles as the limit.
  Present NAK(s) and then ACK(s) one cycle later: no word of s may appear after the marker.

T9 (F8, F9)
  Present NAK(s) and, one cycle later, ACK(s) and ACK of the frame after s, at every word position of a replay of
  3-word frames. No retired frame's word may follow its marker, and the data of every frame sent must match.

T10 (F10)
  Offer back-to-back frames while a replay ends, with ``mac_tx_ready`` low for a while so that the replay queue
  holds words, and sweep the sop over the ending cycles. Each frame must be sent whole once, live or from the store.
