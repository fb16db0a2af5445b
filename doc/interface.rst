.. ----------------------------------------------------------------------
.. interface.rst    Ports, registers and behaviour at the boundary
.. ----------------------------------------------------------------------

=======================================
MURRE-LLR Interface Specification
=======================================

MURRE-LLR is the link-level retry slice of a switch die. The slice, ``llr_slice``, serves eight 200G ports through
eight copies of the port partition ``llr_port`` (``u_port_0`` to ``u_port_7``). This document states what is seen at
the ports and registers of both levels, fully enough to build a testbench from. The internal structure is described
in the design specification.

1 Conventions
=============

Every signal is active high unless its name ends in ``_n``. A transfer on a valid/ready pair takes place at a rising
edge of its clock when both are 1. At the slice, per-port signals carry the port number as a suffix, for example
``mac_tx_data_3[255:0]`` or ``tx_clk_5``. Sequence numbers are 12 bits wide and compare modulo 4096. ``WINDOW_DEPTH``
is the number of frame descriptors per port. It is 32 in the delivered design and may be set from 32 to 96.

A frame is 1 to 288 words of 256 bits. Its first word carries start of packet (sop), its last word end of packet
(eop), and a one-word frame carries both. The ``bytes`` field on the eop word gives the bytes used in that word,
minus one. It is not defined on other words.

2 Clocks and resets
===================

The following table lists the clocks. They are asynchronous to each other.

===================  ===============  ==========  ==================================================
Slice port           Partition port   Period      Source
===================  ===============  ==========  ==================================================
``core_clk``         ``core_clk``     1.000 ns    Switch core
``tx_clk_P``         ``tx_clk``       1.280 ns    PCS transmit side of port P
``rx_clk_P``         ``rx_clk``       1.280 ns    PCS receive side of port P (recovered)
``apb_clk``          none             10.000 ns   Control fabric
===================  ===============  ==========  ==================================================

Each domain has an active-low reset that may be asserted at any time, asynchronously, and is released
synchronously inside the design. The minimum lengths below cover the slowest clock whose synchronizer or handshake
the reset must clear, with a margin of two. All clocks must run while a reset is asserted.

================  ==============  ==========================================================================
Reset             Minimum length  Derivation
================  ==============  ==========================================================================
``core_rst_n``    100 ns          Reaches the APB side of the configuration and status transfers (3 APB
                                  cycles, 30 ns) and returns (3 core cycles), twice over; covers the FIFO
                                  ends in the MAC domains (3 MAC cycles each way, 8 ns)
``tx_rst_n_P``    50 ns           Reaches the core end of the transmit FIFO (3 core cycles) and returns
                                  (3 MAC cycles), about 8 ns, with the reset synchronizers, twice over
``rx_rst_n_P``    50 ns           As ``tx_rst_n_P``, for the receive FIFO
``apb_rst_n``     200 ns          Reaches the core side of the transfers (3 core cycles) and returns
                                  (3 APB cycles), about 35 ns, twice over, plus the register defaults'
                                  first transfer request
================  ==============  ==========================================================================

2.1 What each reset does alone
------------------------------

A **core reset** empties every window, restarts each port's sequence at 0, discards all stored frames and flushes
both FIFOs of every port at both ends. ``sw_ready_P`` falls to 0 when ``core_rst_n`` is asserted, so that no word is
taken at the next edge, and stays 0 until the configuration transfer and the restart handshake (section 4.6) have
completed. The core must treat its credit as 512 words per port again when it releases ``core_rst_n``. The transmit
side of each port, which is not reset, ends an open frame with an error marker (section 4.3) and then sends nothing
until the core side runs again. Control words received meanwhile are lost. The APB registers keep their values, and
the core side requests a full configuration transfer when it leaves reset, so the ports run on the written
configuration again.

A **transmit reset** of port P flushes the transmit FIFO of that port at both ends. ``mac_tx_valid_P`` and
``mac_tx_restart_P`` fall to 0 when ``tx_rst_n_P`` is asserted and stay 0 while it lasts. The MAC is reset with it,
so no error marker is sent. A restart request in progress shows again with the same count once the transmit side has
left reset. The restart count is kept, unless the transmit reset overlaps a core reset (section 4.6). The FIFO's core
end leaves its hold at most 13 core cycles after ``tx_rst_n_P`` rises. Replayed frames that reach the FIFO before
then are discarded whole and stay held. At the core side, the frame whose words were being written to the FIFO at
the flush is abandoned on the wire: its remaining words are still stored, and it stays in the store until an ACK, a
NAK or the timeout deals with it. The core side
resumes sending at the next frame boundary. A replay in progress goes on, and its words up to the next frame start
are discarded. While the FIFO is held in reset, a live frame cannot start, so ``sw_ready_P`` is 0 at a sop for a
frame that would be live.

A **receive reset** of port P flushes the receive FIFO at both ends. Control words in flight and words presented on
``mac_rx_*_P`` while it lasts and at the first 6 ``rx_clk`` edges after it ends are lost, and words at the 7th and
8th edges may be lost. A later cumulative ACK, a NAK or the timeout recovers the frames that they
named, and a lost restart confirmation is recovered by the repeated request (section 4.6). Nothing else changes.

An **APB reset** restores the register defaults. ``apb_pready`` falls to 0 when ``apb_rst_n`` is asserted and stays 0
while it lasts. The release passes a two-stage synchronizer. Counting as edge 1 the first rising edge of ``apb_clk``
at which ``apb_rst_n`` is 1, the register block leaves reset at edge 2, and ``apb_pready`` is 1 from edge 3 on, in
every cycle until the next reset. The first transfer that the block accepts therefore completes at edge 4. A
transfer whose setup phase is the cycle after edge 2 completes there without a wait state, and one whose access
phase began earlier is held by wait states until edge 4, with read data taken after the block left reset. The
defaults reach the core domain by the normal configuration transfer, which the APB side starts when it leaves
reset. The status counters in the core domain are not reset, and reads show them again once the next status
transfer has completed.

A reset of any one domain never makes another domain accept a transfer that the logic behind it cannot take. Two or
more resets may overlap in any order. Each behaves as stated, and the design is in the state of their union once
all have ended.

3 Slice ports
=============

The slice ports are listed below. P runs from 0 to 7. Delays are the budgets that the slice constraints give,
counted from the mean clock arrival at the registers.

3.1 Core stream, credits and NAKs (``core_clk``)
------------------------------------------------

=======================  =====  =====  ================================================================
Port                     Dir    Width  Meaning
=======================  =====  =====  ================================================================
``sw_valid_P``           in     1      Word offered
``sw_ready_P``           out    1      Word accepted when ``sw_valid_P`` is also 1
``sw_data_P``            in     256    Frame data
``sw_sop_P``             in     1      First word of a frame
``sw_eop_P``             in     1      Last word of a frame
``sw_bytes_P``           in     5      Bytes used in the eop word, minus one
``sw_credit_valid_P``    out    1      Credit returned this cycle
``sw_credit_words_P``    out    10     Number of words of credit returned, 1 to 512
``sw_nak_valid_P``       out    1      A frame was given up by the timeout walk
``sw_nak_seq_P``         out    12     Sequence number of the frame given up
=======================  =====  =====  ================================================================

Inputs have 450 ps of input delay and outputs 500 ps of output delay.

3.2 MAC transmit (``tx_clk_P``)
-------------------------------

=========================  =====  =====  ==============================================================
Port                       Dir    Width  Meaning
=========================  =====  =====  ==============================================================
``mac_tx_valid_P``         out    1      Word offered to the MAC
``mac_tx_ready_P``         in     1      Word taken when ``mac_tx_valid_P`` is also 1
``mac_tx_data_P``          out    256    Frame data (0 on an error marker)
``mac_tx_sop_P``           out    1      First word of a frame
``mac_tx_eop_P``           out    1      Last word of a frame, or an error marker
``mac_tx_bytes_P``         out    5      Bytes used in the eop word, minus one (0 on an error marker)
``mac_tx_error_P``         out    1      Error marker: the frame ends here and must be discarded
``mac_tx_seq_P``           out    12     Sequence of the frame, or the restart count (section 4.6)
``mac_tx_first_seq_P``     out    12     Oldest sequence still held for replay, on every word
``mac_tx_restart_P``       out    1      Restart request, a level (section 4.6)
=========================  =====  =====  ==============================================================

``mac_tx_ready_P`` has 576 ps of input delay and the outputs 640 ps of output delay. Outside a transmit reset, once
``mac_tx_valid_P`` is 1 it stays 1, with every other transmit output unchanged, ``mac_tx_restart_P`` and
``mac_tx_seq_P`` included, until the word is taken.

3.3 MAC receive control (``rx_clk_P``)
--------------------------------------

=========================  =====  =====  ==============================================================
Port                       Dir    Width  Meaning
=========================  =====  =====  ==============================================================
``mac_rx_valid_P``         in     1      A control word from the peer, for one cycle; there is no ready
``mac_rx_nak_P``           in     1      1 for NAK, 0 for ACK
``mac_rx_restart_P``       in     1      Restart confirmation; ``mac_rx_nak_P`` is ignored
``mac_rx_seq_P``           in     12     Sequence named by the ACK or NAK, or the confirmed restart count
=========================  =====  =====  ==============================================================

The inputs have 512 ps of input delay. The peer may present a control word in every cycle.

3.4 APB3 (``apb_clk``)
----------------------

==================  =====  =====  ======================================================================
Port                Dir    Width  Meaning
==================  =====  =====  ======================================================================
``apb_psel``        in     1      Slave selected
``apb_penable``     in     1      Access phase
``apb_pwrite``      in     1      Write
``apb_paddr``       in     12     Byte address
``apb_pwdata``      in     32     Write data
``apb_prdata``      out    32     Read data, valid in the access phase while ``apb_pready`` is 1
``apb_pready``      out    1      0 in reset and up to the third edge after it (section 2.1), then 1
``apb_pslverr``     out    1      Error response, valid in the access phase
==================  =====  =====  ======================================================================

The inputs and outputs have 4.5 ns of delay.

3.5 Clocks, resets and test (no data clock)
-------------------------------------------

==================  =====  =====  ======================================================================
Port                Dir    Width  Meaning
==================  =====  =====  ======================================================================
``core_clk``        in     1      Core clock
``core_rst_n``      in     1      Core reset
``tx_clk_P``        in     1      Transmit clock of port P
``tx_rst_n_P``      in     1      Transmit reset of port P
``rx_clk_P``        in     1      Receive clock of port P
``rx_rst_n_P``      in     1      Receive reset of port P
``apb_clk``         in     1      APB clock
``apb_rst_n``       in     1      APB reset
``scan_en``         in     1      Scan shift enable, 0 in functional mode
``test_mode``       in     1      Test mode, 0 in functional mode
``scan_in``         in     8      Scan chain inputs
``scan_out``        out    8      Scan chain outputs (0 in the RTL; the chains are stitched in layout)
==================  =====  =====  ======================================================================

4 Behaviour of one port
=======================

4.1 Admission and credit
------------------------

Each port starts with 512 words of credit in the core after a core reset. The core spends one credit for each word
that it transfers and never transfers a word without credit. The port returns credit on ``sw_credit_words_P`` when
it frees store space. In one cycle the count is the sum of every source that frees words in that cycle: frames
retired by an ACK or a NAK, frames given up by the timeout walk, and words dropped at the ingress. The port never
returns more credit than was spent.

A frame is admitted at its sop word, which takes a descriptor and the next sequence number. The first frame after
the restart handshake gets sequence 0. ``sw_ready_P`` at a sop is 1 only when the port is enabled (``ENABLE``
register), the restart handshake has completed, a descriptor is free, the sop's sequence lies within the span of
section 4.8, and, for a frame that will be live, the transmit FIFO can take a word. Within a frame ``sw_ready_P``
depends only on the transmit path for a live frame and is 1 for every other frame. ``sw_ready_P`` does not depend on
``sw_valid_P``.

A word offered with ``sw_valid_P`` outside a frame (no sop and no frame open) is accepted, dropped, and its credit
returned.

The source of a frame is decided at its sop. A frame is **live** when no replay is active and no replayed word is in
flight, and its sop is not taken on the start edge of a timeout walk (section 4.5). Its words go to the transmit
FIFO and to the store, so it is accepted at the MAC rate, about 0.78 words per core cycle. Any other frame is a
**store frame**. Its words go to the store only and are accepted at one word per cycle, and the replay reader sends
it. A live frame that is still arriving when a NAK starts a replay becomes a store frame at that edge. Its remaining
words go to the store only, and the replay sends the whole frame again.

4.2 Transmit stream
-------------------

Frames appear on ``mac_tx_*_P`` in sequence order, except that a replay goes back to the named sequence. Each word
of a frame carries the frame's sequence on ``mac_tx_seq_P``. ``mac_tx_first_seq_P`` carries, on every word of the
frame, the sequence of the oldest frame that the port held for replay when the frame's sop was written to the
transmit FIFO, counting only frames that no timeout walk has given up. When the port holds no older frame it is the
frame's own sequence. A frame is either sent whole or cut by an error marker. A cut frame is never resumed, and a
later replay sends it from its sop.

4.3 Error marker
----------------

An error marker is a word of its own with ``mac_tx_eop_P`` and ``mac_tx_error_P`` at 1, ``mac_tx_sop_P``,
``mac_tx_data_P`` and ``mac_tx_bytes_P`` at 0, and the sequence of the frame that it ends. It follows the last word
sent of a frame whenever the stream leaves that frame before its eop: a replay that starts or moves on, a timeout
walk of the frame, an ACK that retires the frame during its replay, and a core reset. No marker is sent when the last
word sent was the frame's eop.

4.4 ACK and NAK
---------------

A control word names a sequence s. It is **in the window** when s is the sequence of a frame held by the port whose
sop has been admitted, and, for an ACK, whose eop has been admitted too. A control word that is not in the window is
dropped and counted in ``DROPS_P``. So is every control word received while a timeout walk is in progress, every
control word but the expected confirmation while the restart handshake is waiting (section 4.6), and a restart
confirmation received at any other time.

ACK(s) retires every frame from the oldest held frame to s. Their store space returns as credit. If the replay is
reading a retired frame, it stops at once, ends that frame with an error marker unless its eop was already sent, and
continues with the oldest frame still held. Words of retired frames already read from the store are discarded.

NAK(s) retires every frame before s, as an ACK of s minus 1 would, and then:

* when a replay is active and it has not yet written the whole of frame s to the transmit FIFO, the replay goes on
  as it is, because the copy of s that it sends answers the NAK;
* when a replay is active, its start cut frame s with an error marker, and no NAK of s or of an earlier frame has been
  acted on after the core edge that follows that start, the replay goes on as it is too, because the NAK is the peer's
  answer to that marker, sent before the peer saw the replay;
* otherwise a replay starts from s. The stream ends the frame that it was sending with an error marker unless its
  eop was already sent, discards every replayed word in flight, and sends frame s and every later frame from the
  store. The replay ends when every stored word has been sent and no frame is arriving at the ingress. The next
  frame is then live. ``REPLAYS_P`` counts each start.

A replay start cuts the stream behind the words already in the transmit FIFO, which holds 16 words, so a copy
written whole to the FIFO reaches ``mac_tx_*_P`` whole unless a reset flushes the FIFO. A NAK received during a
replay therefore never cuts the replay's copy of the frame that it names. The peer's answer to the marker of a
replay's start names the cut frame once the peer has every frame before it, and by the second rule it does not cut
the next frame either, which the peer would answer alike. While the peer lacks an earlier frame, its answer names
that frame instead and the first rule decides it. A later NAK of the cut frame then answers the replay's own copy,
and it starts a replay as the first rule allows. With the peer of section 4.7 and no further loss, the
frame that a replay start names is delivered by its copy, or was delivered before, so the replays without a delivery
are bounded, and every frame is delivered after a bounded number of replays or given up by a walk. A peer that does
not answer every marker makes the second rule take a later NAK, of the cut frame or an earlier one, for the answer.
When that NAK names the cut frame, the peer's next NAK or the timeout starts the replay.

A transmit reset breaks the first two rules, since the FIFO's flush and hold discard the replayed words (section
2.1). While the FIFO's core end is held, every frame up to the one that the reader is in counts as written whole,
and no answer to a marker is owed, so a NAK of such a frame starts a replay.

At the ports the rule reads as follows. During a replay, a NAK(s) that is not dropped and is presented on
``mac_rx_*_P`` after the MAC has taken the eop of that replay's copy of s starts a replay again, unless s is the frame
that the replay's start cut and no NAK of s or of an earlier frame has been acted on after the core edge that follows
that start. Either outcome can happen for a NAK sampled at the ``rx_clk`` edge right after the one that sampled the
NAK that started the replay. A NAK sampled later is counted. A NAK(s) presented while at least 24 words of the
replay's transmit stream, up to and including that eop, are still to be taken does not, and words that the replay has
yet to send count too. Between the two cases, either outcome can happen. The transmit stream counts every word on
``mac_tx_*_P``, error markers included. The frame that a replay's start cut is the one whose error marker follows the
words sent before that start.

The first replay read of a NAK that starts a replay is presented to the store at most 4 core cycles after the NAK
leaves the receive FIFO (at the 5th or 6th core edge after the ``rx_clk`` edge that samples it on ``mac_rx_*_P``),
so its data is captured at the top within 6 core cycles. When a write and a replay read want
the same bank, the read goes first unless the write buffer is full, and neither the ingress nor the replay loses
rate.

4.5 Timeout walk
----------------

The timeout counter of a port clears whenever an ACK or NAK in the window is acted on, and whenever the port holds
no frame outside a walk. Otherwise it counts timer ticks (section 6). When it reaches ``TIMEOUT_P`` (not 0), a walk
starts and the counter clears. A count that reaches ``TIMEOUT_P`` during a walk starts the next walk at the edge
after the running walk ends, as for an oversize frame (section 4.9). ``TIMEOUT_P`` at 0 disables the timeout. Frames
whose ACK or NAK is lost then stay held until a later control word, the walk of an oversize frame or a core reset,
so a silent peer stops admission once the window or the store is full.

The edge at which a walk starts is its start edge. The walk takes a snapshot of every frame whose sop has been
taken on ``sw_*_P`` up to and including the start edge, one still arriving among them, and visits them oldest first,
one per core cycle. For each frame it raises ``sw_nak_valid_P`` for one cycle with the frame's sequence on
``sw_nak_seq_P``, returns the credit of the words stored so far in the same cycle, and ends the frame with an error
marker if it is on the wire. ``sw_nak_valid_P`` of the oldest frame is 1 in the cycle after the second edge from the
start edge, and a full window is walked within ``WINDOW_DEPTH`` + 8 core cycles of the start edge. ``TIMEOUTS_P``
counts each walk.

A frame whose sop is taken on the start edge is a store frame of the snapshot. It is given up like the others and
never appears on ``mac_tx_*_P``. Any replay in progress ends at the start edge, and frames whose sop is taken after
it are live. When the walk ends a replay, ``sw_ready_P`` is 0 for a sop at the edge after the start edge, because
the error marker of the replayed frame on the wire is written first.

If the frame still arriving at the ingress is walked, the ingress keeps accepting its remaining words up to its eop
and drops them, returning one credit for each dropped word. New frames are admitted during the walk into descriptors
outside the snapshot, and they are sent live. Their sequence numbers continue from the last one given. From the
walk's start, ``mac_tx_first_seq_P`` is at least the first sequence after the snapshot.

4.6 Restart handshake
---------------------

The port runs the restart handshake when a core reset ends, and when the sequence span stops it while it holds no
frame (section 4.8). While the handshake waits, ``sw_ready_P`` is 0 at every sop, and every control word but the
expected confirmation is dropped and counted in ``DROPS_P``. The handshake stops an ACK or a confirmation that was on
the link before it from acting on the new sequence, which starts again at 0.

The port makes its request 16 core cycles after the wait begins (after a core reset, the wait begins when the core
side leaves reset, two ``core_clk`` edges after ``core_rst_n`` is seen high). The request and its fall reach
``mac_tx_restart_P`` through three ``tx_clk`` stages. ``mac_tx_restart_P`` changes only at a ``tx_clk`` edge at which
no word stays on offer, that is, where ``mac_tx_valid_P`` was 0 before the edge or the word was taken at it. While the
MAC holds a word, a rise or a fall waits. While ``mac_tx_restart_P`` is 1, ``mac_tx_seq_P`` carries the restart count
in bits 3 to 0, with bits 11 to 4 at 0, whether a word is offered or not.

The count has 16 values and advances by 1 with each request, from 15 to 0. A core reset alone and a transmit reset
alone leave it as it is, so that a confirmation of a request made before the reset cannot match. It is set to 0 only
while a core reset and a transmit reset of the port are asserted together, as at power-up. It is cleared when
``core_rst_n`` and ``tx_rst_n_P`` are both 0 for at least 10 ns, and kept when one of them is released at least 10 ns
before the other is asserted. Between the two, either can happen. After a clear, the first request is made 2,048 core
cycles after the wait begins instead of 16, and carries count 1. A confirmation sent for a request before the clear
has left the link by then (see the peer's duties below), so it cannot match the new count 1.

A control word with ``mac_rx_restart_P`` at 1 is the expected confirmation when it arrives while the request is up
and ``mac_rx_seq_P`` equals the current count, bits 11 to 4 included. The port then lowers ``mac_tx_restart_P``,
gives the next frame sequence 0, and starts admitting frames. Without such a confirmation the port lowers the
request 2,032 core cycles after making it, keeps it low for 16 core cycles, and makes it again with the next count. A
confirmation that arrives later with the older count is dropped. A lost confirmation, for example one lost to a
receive reset, so costs at most one repeat.

A word offered while ``mac_tx_restart_P`` is 1 can only be an error marker or a word of a frame already given up. It
carries the count in place of its sequence from its first cycle on offer until it is taken.

The peer must do the following for every request, a rise of ``mac_tx_restart_P``:

* forget the old link state, expect sequence 0, and discard every word received while ``mac_tx_restart_P`` is 1;
* send a confirmation, ``mac_rx_restart_P`` at 1 with ``mac_rx_seq_P`` equal to the ``mac_tx_seq_P`` that it sees
  with the request, so that it reaches ``mac_rx_*_P`` within 1 us of the rise;
* repeat that confirmation at least once every 1 us until it sees ``mac_tx_restart_P`` at 0, since a single
  confirmation can be lost;
* stop confirming when ``mac_tx_restart_P`` falls or the transmit side is reset, so that no confirmation reaches
  ``mac_rx_*_P`` later than 1 us after the fall or after ``tx_rst_n_P`` is asserted.

4.7 Peer behaviour assumed
--------------------------

The design assumes a peer that keeps an expected sequence e, starting at 0 after a restart. A frame with sequence e
that arrives whole and without error is delivered, and e advances. ``mac_tx_first_seq_P`` beyond e, that is 1 to
2047 ahead of it, moves e forward to it. A frame or marker with a sequence before e (1 to 2048 behind it) is ignored.
Any other frame, an error marker, or a gap makes the peer send NAK(e). The peer sends cumulative ACKs of delivered
frames, and runs the restart handshake as section 4.6 states.

4.8 Sequence span
-----------------

The port keeps a peer base b, the oldest sequence that the peer can still expect. It is 0 after a restart, s + 1
after an ACK(s) that is acted on, and s after a NAK(s) that is acted on. A walk leaves it as it is. A sop is
admitted only while its sequence q is less than 2048 ahead of b, that is while (q - b) modulo 4096 is at most 2047.
At the sop whose sequence would be b + 2048, ``sw_ready_P`` is 0 until an ACK or a NAK moves b. The limit follows an
ACK or a NAK one core cycle after the edge at which it is acted on.

A port stopped by this rule while it holds no frame, with no frame arriving, no replay and nothing left in the
transmit FIFO, runs the restart handshake of section 4.6 and starts again at sequence 0. A port that still holds
frames waits for an ACK, a NAK or the timeout walk that gives them up.

4.9 Oversize frame
------------------

A frame is at most 288 words long. When word 289 of a frame (a word after 288 words without an eop) is taken at an
edge a, the port gives the frame up:

* word 289 and every later word of the frame up to its eop are accepted and dropped, each returning one credit;
* if the frame is live, its error marker follows its word 288 on ``mac_tx_*_P``;
* a walk as in section 4.5 starts at edge a + 2, or at edge a + 1 when the timeout starts one there. When a walk
  is already in progress, it starts at the edge after that walk ends. It gives up every frame held, the oversize
  frame with them, with ``sw_nak_valid_P`` and the credit of its stored words. ``TIMEOUTS_P`` counts it.

The walk applies only to a frame that no walk has taken. When the frame belongs to the snapshot of a walk that
starts at or before edge a + 1 (its sop was taken up to that walk's start edge), no walk starts for it, and that walk
gives it up as section 4.5 states, with one ``sw_nak_valid_P``. ``TIMEOUTS_P`` counts that walk only. Word 289 and
the later words are still dropped with one credit each. A live frame gets one error marker, after the last of its
words sent, which is word 288 unless the walk reached the frame earlier.

No descriptor field wraps, and the frame is never sent whole.

5 Ordering where requests meet
==============================

The outcome where requests can meet on one address or resource is listed below.

=====================================  ===================================================================
Requests                               Outcome
=====================================  ===================================================================
ACK and timeout walk in one cycle      The walk wins. The control word is dropped and counted.
ACK or NAK during a walk               Dropped and counted.
NAK and replay of the same frame       As section 4.4: no restart until the replay has written the frame whole
                                       to the transmit FIFO, nor for the frame that the replay's start cut
                                       while no NAK of it or of an earlier frame has been acted on after
                                       the edge that follows the start.
NAK while a replay is active           Frames before s retire first, then the rule above decides.
ACK of the frame being replayed        Reader stops on that edge; marker unless its eop was sent.
Write and replay read on one bank      The read goes first while the write buffer has room. Data read is
                                       never older than a write that was accepted before it.
Credit from retirement and ingress     Summed into one ``sw_credit_words_P`` value in the same cycle.
APB write during a configuration       The register takes the value at once. The transfer in progress
transfer                               completes and another follows, so the core domain ends with the last
                                       value written.
APB read of a counter during a         Returns the last completed snapshot. Order between the read and
status transfer                        counter events in the same 200 ns is free.
Control word during restart wait       Dropped and counted unless it is the confirmation with the current
                                       count (section 4.6).
Confirmation and repeated request      A confirmation that reaches the port on the edge that would lower the
                                       request, or earlier, ends the handshake. A later one carries the old
                                       count and is dropped.
Sop on a walk's start edge             Joins the snapshot as a store frame and is given up, never sent.
Oversize frame during a walk           In the walk's snapshot: the running walk gives it up and no walk
                                       of its own follows. Otherwise its walk starts at the edge after the
                                       running walk ends.
=====================================  ===================================================================

6 Registers
===========

The APB register block has the map below. Addresses are byte addresses and every register is 32 bits wide. An
access to any other address, to an address with ``apb_paddr[1:0]`` not 0, or a write to a read-only register returns
``apb_pslverr`` at 1 and changes nothing. A read with an error returns 0. Unused bits read as 0.

==============  ===================  ======  ============  =====================================================
Address         Name                 Access  Reset         Fields
==============  ===================  ======  ============  =====================================================
0x000           ``ID``               RO      0x4C4C5231    Block identifier
0x004           ``TICK``             RW      0x000003E7    [15:0] timer tick every ``TICK`` + 1 core cycles
0x008           ``ENABLE``           RW      0x000000FF    [7:0] port P admits frames while bit P is 1
0x020 + 4 P     ``TIMEOUT_P``        RW      0x00000040    [15:0] timeout in ticks, 0 disables
0x100 + 16 P    ``FRAMES_P``         RO      0             [15:0] frames admitted, modulo 65536
0x104 + 16 P    ``REPLAYS_P``        RO      0             [15:0] replays started
0x108 + 16 P    ``TIMEOUTS_P``       RO      0             [15:0] walks started, by the timeout or a frame
0x10C + 16 P    ``DROPS_P``          RO      0             [15:0] control words dropped
==============  ===================  ======  ============  =====================================================

A write to ``TICK``, ``ENABLE`` or a ``TIMEOUT_P`` register starts a configuration transfer of all of them to the
core domain. The new values take effect there within 200 ns of the write's access phase. When an APB reset follows
a write within 200 ns, the core domain may run on the written values until the defaults arrive, or not at all.
Clearing an ``ENABLE`` bit
stops admission at the next sop. A frame already admitted completes, and ACKs, NAKs, replays and timeouts go on.

The counters live in the core domain, count on core reset from 0 and wrap. The APB side holds a snapshot that is
renewed continuously. A read returns a value that the counter held no more than 200 ns before the read's setup
phase. After a core reset the counters read 0 once a snapshot has completed. ``FRAMES_P`` counts admitted sops,
``REPLAYS_P`` the replay starts, ``TIMEOUTS_P`` the walks, started by the timeout or by an oversize frame (section
4.9), and ``DROPS_P`` the dropped control words.

7 Partition ports
=================

The partition ``llr_port`` has the ports of one slice port, without the suffix, and those below, which connect it
to the top. It has a parameter ``WINDOW_DEPTH``.

==================  =====  =====  ======================================================================
Port                Dir    Width  Meaning
==================  =====  =====  ======================================================================
``st_addr_0``       out    8      Row address of bank 0
``st_ce_0``         out    1      Bank 0 access
``st_we_0``         out    1      Bank 0 write (with ``st_ce_0``)
``st_addr_1``       out    8      Row address of bank 1
``st_ce_1``         out    1      Bank 1 access
``st_we_1``         out    1      Bank 1 write (with ``st_ce_1``)
``st_wdata``        out    256    Write data of the bank being written
``st_rdata``        in     256    Read data, as section 7.1 states
``timer_tick``      in     1      Timer tick, one cycle long
``cfg_enable``      in     1      Port enable from the ``ENABLE`` register
``cfg_timeout``     in     16     ``TIMEOUT_P``
``stat_frames``     out    16     Counter behind ``FRAMES_P``
``stat_replays``    out    16     Counter behind ``REPLAYS_P``
``stat_timeouts``   out    16     Counter behind ``TIMEOUTS_P``
``stat_drops``      out    16     Counter behind ``DROPS_P``
``scan_en``         in     1      As at the slice
``test_mode``       in     1      As at the slice
``scan_in``         in     8      Scan chain inputs of the partition
``scan_out``        out    8      Scan chain outputs of the partition
==================  =====  =====  ======================================================================

7.1 Store interface timing
--------------------------

Every ``st_*`` output comes from a register. At most one bank is written per cycle, and ``st_wdata`` carries its
word. A read of bank b is issued by ``st_ce_b`` = 1 and ``st_we_b`` = 0 in cycle t. The macro samples it at the edge
that ends cycle t. The top's capture register of bank b loads ``rd_out`` at the next edge, and a select flag
registered at that same edge steers ``st_rdata``. So ``st_rdata`` shows the word of a read issued in cycle t during
cycle t + 2, and keeps showing the last captured word until another read is captured. At most one read is issued per
cycle. ``st_addr_b`` bit 0 of a word address is the bank: word address A is row A[8:1] of bank A[0].

The configuration inputs are static between transfers, which update them on one core edge. The counters change on
core edges.
