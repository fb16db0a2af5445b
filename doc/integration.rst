.. ----------------------------------------------------------------------
.. integration.rst    Notes for integrating the slice on the die
.. ----------------------------------------------------------------------

=======================================
MURRE-LLR Integration Notes
=======================================

The slice ``llr_slice`` is delivered as a hard block with its GDS, LEF, Liberty views at SS, TT and FF, a netlist,
parasitics and the constraints of both modes. The die carries 32 slices. This note lists what the die must provide
and what it may rely on. Ports and behaviour are given in the interface specification.

1 Clocks and resets
===================

``core_clk`` enters at the centre of the north edge. Each port's ``tx_clk_P`` and ``rx_clk_P`` enter at the south
edge directly below its partition, where the PCS lanes of that port arrive. ``apb_clk`` enters at the north centre
beside the APB pins. Every clock is asynchronous to every other, and the slice needs no phase relation between
them. The slice's core tree starts at its ``core_clk`` pin, so the die's core tree must meet the slice at that pin
with the insertion that the slice's Liberty view states.

Each reset may be asserted asynchronously. It must stay low for the minimum length of interface specification
section 2 while every clock runs. A core reset must be followed by the restart handshake with the link peer, which
the MAC carries as ``mac_tx_restart_P`` and ``mac_rx_restart_P``.

2 Link protocol obligations
===========================

The retry protocol assumes a peer as described in interface specification section 4.7. The MAC must carry
``mac_tx_seq_P``, ``mac_tx_first_seq_P``, the error marker and the restart request to the peer, and return the
peer's ACK, NAK and restart confirmation on ``mac_rx_*_P``. The peer must ignore frames whose sequence precedes its
expected sequence, and move its expected sequence forward to ``mac_tx_first_seq_P``.

3 Switch core obligations
=========================

The core starts with 512 words of credit per port after a core reset, spends one for each word and never sends
without credit. It must accept ``sw_credit_*`` and ``sw_nak_*`` in every cycle, since they have no ready. A
``sw_nak_valid_P`` tells the core that the frame with that sequence was given up by the timeout walk and was not
delivered. The core may receive it for a frame that it is still sending, and must still finish that frame.

4 Physical
==========

The slice is about 620 um wide and 210 um tall. Signals use M1 to M7, and M8 and M9 carry power. The die's grid
feeds the slice on M9, at the bump positions given to sign-off as the power sources. Each port's store pins and
core stream pins lie on the north edge above its column, and its MAC pins on the south edge below it, facing the
SerDes. Keep the die's routing over the slice to M8 and above.

5 Test
======

The slice has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted at 100 MHz with the test clock on
every clock port, ``scan_en`` and ``test_mode`` at 1. Chains invert at each scan flip-flop, and their lengths are
given in the design specification. The reset synchronizers follow the reset ports directly in test mode.
