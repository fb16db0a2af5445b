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
section 3, each of which must be caught with the text that section 3 gives. Neither target runs in CI.

1 Models
========

1.1 Message model
-----------------

The port side holds the descriptor window, the store with the owner of every word, the ingress with its live,
store and drop states, the replay reader, the transmit stream with its error markers, the timeout walk and the
restart state. The peer keeps an expected sequence e and behaves as the interface specification, section 4.7,
assumes. It answers a good frame with sequence e by delivering it and sending ACK(e), a gap, a corrupted frame or an
error marker at or beyond e with NAK(e), and it moves e forward to ``mac_tx_first_seq`` when that lies 1 to half the
sequence space ahead. It confirms every restart request that it sees.

The replay reader runs ahead of the link. A word that it has read waits in a queue of one word until the transmit
mux writes it onto the link, and a replay start or a walk empties that queue, as the design's replay queue is
flushed. The link stands for the transmit FIFO and the wire, which a replay start does not cut. A replay start that
cuts a frame remembers it. The first NAK in the replay that names the cut frame or an earlier frame is taken as the
peer's answer to the cut. It starts no replay when it names the cut frame, and decision 4 decides it otherwise. The
link carries words one way and control words the other, both in order. A message that a state does not expect is an
assertion: a word outside a frame, a sop inside a frame, a marker or restart request inside no frame or inside a
frame, an ACK of a frame still arriving. A book of the frames that the core has sent records which were delivered
and which were given up, and every delivery and every retirement is checked against it.

The model has two start states. In the first the peer timeout is enabled and may start a walk whenever a frame is
held, one core reset may happen, and loss and corruption may hit any frame and any control word until a free choice
stops them for good. In the second the timeout is disabled, as with ``TIMEOUT_P`` at 0, and there is no core reset.
A port that can no longer move is then a deadlock, and every frame must be delivered. Corruption may still hit any
frame, a second copy of one included, but no frame or control word is lost, because a lost word can leave such a
port waiting for good, as the interface specification, section 4.5, allows. With the timeout enabled a walk can always end a wait, so
only the second start state shows a port that waits for good, for example with the store full and a frame still
arriving when the NAK of a damaged copy comes.

Replay restarts are counted once loss stops. With the timeout enabled every replay start counts, a delivery, a walk
or a core reset clears the count, and the count must stay at 3 or below (``RESTART_LIMIT``). With the timeout
disabled only a start that cuts a running replay counts, nothing clears the count, and it must stay at 4 or below
(``RUNNING_LIMIT``). A replay that has ended before the answer to its cut arrives is started again by that answer,
once for each frame, which is why such starts are not counted there.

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

The sizes below are the smallest at which the requests of sections 3 and 5 meet. The message model's store holds
3 words, fewer than two frames of 2 words, so that it can fill while a frame is still arriving. The runs are from
``make model`` at commit ``92b5ee4``, on 4 threads with rumur 2025.02.02 and gcc -O2 -mcx16. Run times vary with the
load of the host.

The table below gives the sizes, the states explored and the run times.

===================  ====================================================  ===========  ========
Model                Size                                                  States       Run time
===================  ====================================================  ===========  ========
``llr_messages``     4 sequence numbers, window 2, store 3 words, frames   6,419,672    148 s
                     of 1 or 2 words, 1 replay word queued, 2 words and
                     2 control words in flight, 1 core reset, 4 restart
                     tags, 5 frame ids, 2 start states
``llr_pipeline``     window 2, store 6 words in 2 banks, frames of 1 to    2,820,156    165 s
                     3 words, replay queue 6, 2 transmit FIFO slots,
                     5 frame ids
===================  ====================================================  ===========  ========

3 Checks
========

Each check is shown to fail on a broken variant of the model, which ``make model-variants`` builds from the model by
a text replacement. A variant is caught only when its checker ends with an error and its log holds the text that the
table below gives for it, where "restart bound failed" stands for ``invariant "replay restarts after loss stops are
bounded" failed``. Every variant is caught, and the target takes about 5 minutes on 4 threads.

=================================  =========  ======================================  ==================================
Variant                            Model      Change                                  Checker must report
=================================  =========  ======================================  ==================================
``no_decision_4``                  messages   Every NAK during a replay restarts it   Restart bound failed
``no_cut_answer``                  messages   No answer to the cut, so decision 4     Restart bound failed
                                              alone decides
``cut_answer_exact_frame``         messages   Only a NAK of the cut frame itself      ``deadlock``
                                              answers the cut
``decision_4_by_reader``           messages   Decision 4 judged by the reader's       Restart bound failed
                                              position
``retire_keeps_words``             messages   Retirement returns credit but keeps     ``invariant "credit equals free
                                              the words                               store words" failed``
``walk_keeps_ingress``             messages   A walked frame still arriving is not    ``ingress writes a frame that is
                                              dropped                                 not held``
``replay_wrong_word``              messages   Reader addresses one word too far       ``replay reads a``
``no_decision_6``                  messages   NAK leaves an open live frame live      ``live word of a frame not on the
                                              (decision 6)                            wire``
``marker_always``                  messages   Marker after every replayed eop         ``error marker with no frame
                                                                                      open``
``walk_leaves_wire_open``          messages   Walk ends a replay without a marker     ``frame starts inside another
                                                                                      frame``
``first_seq_own``                  messages   ``mac_tx_first_seq`` is the frame's     ``peer skipped a frame that was
                                              own sequence                            not given up``
``peer_takes_duplicate``           messages   Peer accepts a frame one behind e       ``peer delivered a frame twice or
                                                                                      a frame never sent``
``restart_without_tag``            messages   Restart confirmation without a tag      ``frame retired by ACK or NAK
                                              (F3)                                    that the peer never delivered``
``no_span_limit``                  messages   No sequence span limit (F4)             ``frame retired by ACK or NAK
                                                                                      that the peer never delivered``
``no_timeout``                     messages   No peer timeout                         ``deadlock``
``confirmation_ignored``           messages   Restart confirmation never taken        ``liveness property "every frame
                                                                                      is delivered or given up"
                                                                                      violated``
``reader_not_moved``               pipeline   Reader register not moved off a         ``reader register``
                                              retired frame
``reads_not_cut``                  pipeline   Cut bit never set                       ``replay word read from free
                                                                                      store space`` or ``word outside
                                                                                      a frame``
``marker_always``                  pipeline   Marker on every cut                     ``error marker after a frame that
                                                                                      ended``
``read_from_write_buffer``         pipeline   Reader ignores the write buffer         ``replay word read from``
``no_bank_rule``                   pipeline   No bank rule                            ``read and write on one bank in
                                                                                      one cycle``
``reads_block_writes``             pipeline   Reads always take the bank from         ``write buffer overflow``
                                              writes
``queue_limit_late``               pipeline   4-entry queue with the limit one too    ``replay queue``
                                              late
``reads_wait_for_fifo``            pipeline   Reads wait for a transmit FIFO slot     ``NAK not at its first read
                                                                                      capture within the limit``
``nak_limit_4``                    pipeline   NAK latency limit of 4 cycles           ``NAK not at its first read
                                                                                      capture within the limit``
``live_after_walk_edge``           pipeline   Live decision ignores a replay ended    ``transmit FIFO written without a
                                              at the sop edge                         free slot``
``sop_outside_snapshot``           pipeline   Sop at the walk's edge left out of the  ``invariant "every frame outside
                                              snapshot                                a replay and a walk has been
                                                                                      sent" failed``
``replay_ends_with_words_queued``  pipeline   A replay that ends with words still     ``invariant "every frame outside
                                              queued                                  a replay and a walk has been
                                                                                      sent" failed``
``drop_keeps_credit``              pipeline   Dropped ingress word returns no credit  ``invariant "credit and credit in
                                                                                      flight equal free store words"
                                                                                      failed``
=================================  =========  ======================================  ==================================

The checker of ``cut_answer_exact_frame`` reports ``deadlock`` after 19,148 states, with a trace of 27 steps from
the start state with the timeout disabled. Frame 0 of 1 word is damaged, and its NAK starts a replay that cuts the
live frame 1 of 2 words. The peer answers the marker with NAK(0), since it still lacks frame 0, and that NAK leaves
the answer owed. The replay's copy of frame 0 is delivered. Frame 2 of 2 words stops after its first word for want
of credit, because frames 1 and 2 fill the store. The replay's copy of frame 1 is damaged, and the peer's NAK(1) is
taken as the answer and starts no replay. The reader then waits inside frame 2, frame 2 waits for the credit of
frame 1, and the peer waits for frame 1.

With the timeout enabled a walk ends every wait and every delivery clears the restart count, so this variant and
``no_cut_answer`` are caught only in the start state without the timeout. There the restart count is never cleared,
and the bound also catches a replay that restarts forever while frames are still delivered. With several threads
the trace that a checker reports and the state count at the error vary between runs. The figures above are from
``make model-variants`` at commit ``92b5ee4``.

4 What the models leave out
===========================

Both models leave out the MAC clock domains. The asynchronous FIFOs are links with no delay in the message model
and a transmit slot count in the pipeline model. Transmit and receive resets, the configuration and status
transfers, the counters and the ``bytes`` field are not modelled.

The message model allows one core reset per run with the timeout enabled and none without it, and any number of
restarts after a sequence span stall. Its reader runs at most one word ahead of the transmit FIFO's write end, where
the design's replay queue and reads in flight allow six. One word is the least lead at which a NAK can meet a frame
whose eop the reader has read and the mux has not yet written to the FIFO. Longer queues are not checked. The store
of 3 words never holds two frames of 2 words at once. Loss and corruption hit the sop word of a frame only, since
the peer judges a frame at its end. Error markers and restart requests are never lost. Credit is returned in the
step that frees it. Oversize frames and their walks are not modelled.

Without the timeout no frame or control word is lost, so a port that waits for a lost word with ``TIMEOUT_P`` at 0
is not checked. The restart count without the timeout leaves out the starts of a replay that has already ended.
Every step sequence from the start state without the timeout can also be taken from the one with it, where the
timeout need never fire, so such starts are bounded there, at 3 between deliveries.

The pipeline model has no peer: any held frame can be named by an ACK or a NAK, an ACK only after the frame's eop.
Control words outside the window are not offered, and frames are named by identity instead of sequence number. The
model holds the rule for the answer to a replay start's cut, but with no peer no check depends on it, and it is
judged by the message model alone. The 6-word store holds at most 6 words for the queue, so the queue limit of 6 is
never reached at this size. It is exercised by the 4-entry variant of section 3. With the write-first rule the write
buffer cannot overflow at any size, because the head always leaves when the buffer is full. At this size a full
buffer never met a bank conflict and an incoming word in the same cycle.

5 Findings and rules
====================

The models found the cases below against the first draft of the rules or had to decide them. Each is written as a
rule for the specification.

=====  ==================================================  ==============================================================
Id     Finding                                             Rule
=====  ==================================================  ==============================================================
F1     A NAK of the frame being replayed that arrives      During a replay, a NAK(s) restarts it only once the replay has
       before the frame's eop is written to the transmit   written s whole to the transmit FIFO (decision 4), so a replay
       FIFO cuts the copy. The peer NAKs the marker, and   start never cuts the copy that its NAK names. The first NAK in
       the replay restarts forever. Judged by the          the replay of the frame that its start cut, or of an earlier
       reader's position, which runs ahead of the FIFO,    frame, is the peer's answer to that cut. It restarts nothing
       decision 4 still lets the NAK in once the reader    when it names the cut frame, and the first rule decides it
       has read the eop. The peer answers the marker of    otherwise. After loss stops, at the model's size, at most 3
       a replay's start with a NAK of the frame that it    restarts follow without a delivery when the timeout is
       expects, the cut frame or an earlier one.           enabled, and at most 4 restarts of a running replay when it is
       Restarting on it cuts the next frame, which is      disabled, one per stale NAK or bad frame still in flight.
       answered alike. When the answer names an earlier
       frame, a later NAK of the cut frame asks for the
       replay's damaged copy. Taken as the answer, it
       starts no replay, and with the timeout disabled
       the port waits for good.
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
  not restart it, and once more after its eop has been taken, which must. With ``TIMEOUT_P`` at 0, damage frame s
  so that its NAK starts a replay that cuts the live frame s + 1, and damage the replay's first whole copy of s + 1
  while the store is full and a frame is still arriving. NAK(s + 1) must start a replay, every frame must be
  delivered, and no walk may start.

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
