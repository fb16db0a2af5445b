.. ----------------------------------------------------------------------
.. design_review.rst    Review of the plan and its coverage
.. ----------------------------------------------------------------------

=======================================
MURRE-LLR Design Review
=======================================

The plan was reviewed against the requirements before design work began. Each finding below gives the failing case,
its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Bench
runs are named by their ``+test`` argument. Findings that need a layout are covered by the whole sign-off runs of
the first full pass, and the table says so while those runs are outstanding.

1 First review
==============

The first review read the plan in three independent passes. Its findings are listed below.

=====  ==================================================  ========  ==================================  ==========================
Id     Failing case                                        Severity  Fix                                 Covered by
=====  ==================================================  ========  ==================================  ==========================
R1     Write-first banking with a write every other        high      Two-word write buffer; the read     ``acknak`` (gapped
       cycle holds the reader at half rate, so replays               goes first while the buffer has     ingress during a replay),
       reach the MAC at 64% of line rate                             room                                ``workload`` figures,
                                                                                                         pipeline model
R2     Back-to-back frame after a replay's last eop was    high      Source decided per frame at its     ``acknak`` (frames across
       half sent to the store, so it left without sop                sop; live only with no replay and   the end of a replay)
                                                                     an empty read pipeline
R3     Throughput figure counted ingress only, over        medium    Two figures over one replay span,   ``workload``, goals
       mismatched cycles                                             at ``sw_*`` and at ``mac_tx_*``     ``bench_replay_*``
R4     Kit SRAM model ORs writes and starts unknown, so    medium    Own macro model, overwrite on       ``acknak`` (replays past a
       replays after a store wrap are corrupt                        write, unknown output without       store wrap), four-state
                                                                     ``ce_in``                           run
R5     Walk of a frame still arriving loses the credit of  high      Walker frees stored words; ingress  ``timeout`` (288-word
       its remaining words                                           drops the rest and returns one      frame walked mid-arrival,
                                                                     credit each                         credit balance), message
                                                                                                         model
R6     Core reset alone restarts one FIFO end, which then  high      Either domain's reset flushes both  ``reset_core``,
       reads stale ACKs                                              ends of each FIFO                   ``reset_port``,
                                                                                                         ``reset_sweep_fifo``
R7     One shift clock on every clock port needs about     medium    One shift clock per clock port,     Sign-off in ``shift``:
       35,000 hold buffers at FF                                     timed together                      partition passes (release
                                                                                                         run 2); slice -19.4 ps at
                                                                                                         FF on 14 scan endpoints
                                                                                                         (release run 2), +18.9 ps
                                                                                                         after the second ECO round
                                                                                                         (slack run on a copy);
                                                                                                         flat shift passes at SS
                                                                                                         and FF (release run 2)
R8     Core reset alone leaves the core-side               medium    Core side requests a full           ``reset_core`` (write,
       configuration at its defaults                                 configuration transfer on leaving   reset the core alone,
                                                                     reset                               check timeout and
                                                                                                         read-back)
R9     ACK of the replayed frame at its last issued word   medium    Valid and cut bits on reads in      ``acknak`` (ACK at every
       sends eop, error, two stray words and eop                     flight; marker only if the eop was  word position), pipeline
                                                                     not sent                            model
R10    Bank select from the capture enable shows the       high      Select flag registered when the     Every replay of every run,
       other bank's old word                                         capture register loads              word by word
R11    8-entry transmit FIFO is shorter than the replay    medium    16 entries, derived in the          ``workload``,
       loop                                                          specification, section 3.4          ``replay_tx_words_per_cycle``
R12    One-cycle ACK path crosses the partition from       medium    Receive FIFO register and reader    Placed SS timing
       south to north                                                address register beside the window  (``llr_port_place_4``,
                                                                                                         +215.7 ps); routed
                                                                                                         sign-off setup +10.3 ps
                                                                                                         (``llr_port_route_4``)
R13    SRAM clocks 60 ps early use the whole 100 ps core   medium    SRAM clocks 15 to 30 ps early       Clock budget script on
       skew window                                                                                       release run 7: core skew
                                                                                                         80.6 ps at SS and 67.1 ps
                                                                                                         at FF (pass)
R14    Crossing D pins need about 190 ps of hold delay at  medium    Crossing exceptions stand in        Sign-off hold in
       FF in shift                                                   ``shift``                           ``shift`` passes in the
                                                                                                         partition
                                                                                                         (``llr_port_route_4``)
=====  ==================================================  ========  ==================================  ==========================

2 Second review
===============

The second review worked cases through the plan without running anything. Every case held for the plan, and each
was settled by a design decision of the specification, section 5.

=====  ==================================================  ========  ==================================  ==========================
Id     Failing case                                        Severity  Fix                                 Covered by
=====  ==================================================  ========  ==================================  ==========================
S1     After a timeout the peer cannot tell frames given   high      D1, ``mac_tx_first_seq`` on every   ``timeout`` (lost ACKs and
       up from lost ones, so the port stops delivering               frame                               a lost frame, then walk)
S2     An ACK still on the link across a core reset        high      D2, restart request and             ``reset_core`` (old ACKs
       retires a new frame of the same number                        confirmation before admission       ahead of the confirmation)
S3     Asynchronous assertion of another domain's reset    medium    D3, synchronized assertion and      ``reset_core``,
       leaves the MAC with a frame open and no marker                pointers held until the other end   ``reset_sweep_fifo``;
                                                                     has stopped                         crossings check
S4     The marker that ends s + 1 provokes another NAK(s)  high      D4, during a replay no restart      ``nak_fixed_latency``
       and restarts s without end                                    until the replay has written s      (64-word frames at 52 ns,
                                                                     whole to the transmit FIFO          288-word frames at 337
                                                                                                         and 340 ns, of which
                                                                                                         only 340 ns loops
                                                                                                         without the fix at the
                                                                                                         bench's clock phases),
                                                                                                         message model with the
                                                                                                         reader's lead,
                                                                                                         ``nak_cut_answer`` (the
                                                                                                         cut answered with a NAK
                                                                                                         of an earlier frame)
S5     NAK latency waits for a slot in a full transmit     medium    D5, 6-entry replay queue; reads     ``acknak`` (``mac_tx_ready``
       FIFO                                                          never wait for a FIFO slot          low 20 cycles), RTL
                                                                                                         latency assertion
S6     A live frame still arriving at a NAK either hangs   high      D6, the frame becomes a store       ``acknak``
       the port or mixes with replayed words                         frame
=====  ==================================================  ========  ==================================  ==========================

3 Review of the boundary, clock and protocol changes
====================================================

The changes of the last RTL batch were reviewed against the requirements and the changed plan alone: the split of
the port budgets and clock limits between the levels, the partition's gate copies, the skid select at
``mac_tx_*``, the final select on ``sw_*``, the restart count, the sequence span and the oversize frame. The
review worked cases through the plan without running anything. Its findings are listed below.

=====  ==================================================  ========  ==================================  ==========================
Id     Failing case                                        Severity  Fix                                 Covered by
=====  ==================================================  ========  ==================================  ==========================
R3-1   The partition's ``mac_tx_*`` output budget of       high      Output budget 820 ps: 640 ps, 25    Flat timing in ``func``
       680 ps counts from its registers, which clock                 ps of strip path and the            at SS on release run 7's
       about 155 ps after the slice's port edge, so a                partition's 155 ps (constraints,    layouts: setup +18.8 ps
       partition that just meets it misses flat setup                section 3.2)                        over every path (pass)
R3-2   A transmit reset cleared the restart count, so      high      Count kept through a core or a      ``protocol``
       after an overlapping core and transmit reset a                transmit reset alone and cleared    (overlapping resets with
       duplicate confirmation of count 1 still on the                only when both overlap; the first   four old confirmations
       link ends the new wait, and old ACKs retire new               request after a clear rises 2,048   and old ACKs on the link)
       frames                                                        cycles into the wait (interface,
                                                                     section 4.6)
R3-3   The ``sw_*`` outputs kept a 70 ps allowance on      medium    Output budget 650 ps                Flat timing in ``func``
       the route whose input path measures 126 ps                                                        at SS on release run 7's
                                                                                                         layouts: setup +18.8 ps
                                                                                                         over every path (pass)
R3-4   Nothing held the partition to its 40 ps share of    medium    Clock budget script judges the      Clock budget script,
       the core skew; at 80 ps the hierarchy reaches                 partition's core skew against 40    partition scope
       about 113 ps                                                  ps at SS and FF                     35.6 ps at SS and 21.4
                                                                                                         ps at FF on release run
                                                                                                         7
R3-5   The -80 ps MAC input minimum left out the slice's   low       Minimum -110 ps                     Boundary hold count
       strip buffer, so the slice would still repair                                                     (``scripts/
       about 15 ps of hold                                                                               boundary_hold_count.tcl``)
                                                                                                         on release run 3's final
                                                                                                         slice: no hold buffer
                                                                                                         behind the 128 MAC inputs
R3-6   The 350 ps MAC insertion limit spans both levels    low       Split 30 ps to the pin and 320 ps   Clock budget script,
       and was not split                                             from it (specification, 2.1)        hierarchy scope
R3-7   ``mac_tx_seq`` changes under a word that is         low       ``mac_tx_restart`` changes only at  ``protocol`` (word held
       offered and not taken when ``mac_tx_restart``                 an edge where no word stays on      240 MAC cycles across a
       rises, so a marker held through the handshake                 offer; RTL assertion                core reset)
       leaves with its old sequence after it                         ``held_word_steady``
R3-8   An oversize frame that a running walk has already   low       No walk of its own for a frame in   ``protocol`` (frames of
       given up still starts a second walk, which gives              the snapshot of a walk that starts  289 and 400 words walked
       up the healthy frames admitted meanwhile                      by the edge after word 289          before word 289)
R3-9   Wording: the transmit fetch read as sending the     low       Specification 3.6 and constraints   Not applicable
       word just taken again; the ingress select read                3.2 and 3.3 corrected
       as one level; section references
=====  ==================================================  ========  ==================================  ==========================

The case for R3-7 also found that after a core reset while the MAC holds a word of an open frame longer than the
flush lasts, the frame's error marker was never sent (interface, sections 2.1 and 4.3), on the RTL before the fixes
as well. The transmit side now keeps the marker owed until it is sent, and the same case covers it.
