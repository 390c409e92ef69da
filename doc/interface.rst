fpk_top interface
=================

This is what is seen at the ports and registers of ``fpk_top``. The flit
format, CRC, FEC and packing rules are in the specification
(Lifeline-FPK transmit flit packer, Flit layout), and the two documents
together are enough to verify the block from its ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.05 GHz
   * - ``pclk``
     - in
     - 1
     -
     - PHY clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit side reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``mc_ndr_valid``
     - in
     - 1
     - core_clk
     - NDR header offered
   * - ``mc_ndr_ready``
     - out
     - 1
     - core_clk
     - NDR header accepted
   * - ``mc_ndr_hdr``
     - in
     - 48
     - core_clk
     - NDR header, opaque to the block
   * - ``mc_drs_valid``
     - in
     - 1
     - core_clk
     - DRS header and line offered
   * - ``mc_drs_ready``
     - out
     - 1
     - core_clk
     - DRS accepted
   * - ``mc_drs_hdr``
     - in
     - 48
     - core_clk
     - DRS header, opaque to the block
   * - ``mc_drs_data``
     - in
     - 512
     - core_clk
     - the 64-byte line, byte b in bits 8b+7:8b
   * - ``rxl_ack_valid``, ``rxl_ack_seq``
     - in
     - 1, 10
     - core_clk
     - the far end received our flits up to ``rxl_ack_seq``
   * - ``rxl_nak_valid``, ``rxl_nak_seq``
     - in
     - 1, 10
     - core_clk
     - the far end asks for a replay from ``rxl_nak_seq``
   * - ``rxl_txack_valid``, ``rxl_txack_seq``
     - in
     - 1, 10
     - core_clk
     - acknowledgement to send to the far end
   * - ``rxl_crd_valid``, ``rxl_crd_count``
     - in
     - 1, 8
     - core_clk
     - credits to return to the far end
   * - ``pipe_tx_data``
     - out
     - 1024
     - pipe_tx_clk
     - one half-flit per tx_clk cycle
   * - ``pipe_tx_start``
     - out
     - 1
     - pipe_tx_clk
     - high with the first half of every flit, idle flits included
   * - ``pipe_tx_rate``
     - out
     - 1
     - pipe_tx_clk
     - 0 at 64 GT/s, 1 at 32 GT/s
   * - ``pipe_tx_clk``
     - out
     - 1
     -
     - forwarded tx_clk, 1.0 GHz or 500 MHz
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - cfg_clk
     - register request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - cfg_clk
     - register acknowledge and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan_clk
     - scan shift enable and test mode, 0 in functional modes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - sixteen scan chains

West port
---------

Both west interfaces use valid and ready. A transfer takes place on a
core_clk rising edge where valid and ready are both high. The sender holds
valid and the payload stable until the transfer. Ready is a register output
gated only by the reset, so it never depends on valid in the same cycle.
Each interface accepts at most one header per cycle, and both may transfer in
the same cycle.

Every accepted header leaves in exactly one flit. NDR headers leave in the
order they were accepted, and so do DRS headers. An NDR and a DRS accepted
in the same or nearby cycles may leave in either order.

``mc_ndr_ready`` and ``mc_drs_ready`` are low while ``core_rst_n`` is
asserted, from the moment it falls, and until the core has left reset.

Ready follows the pool rule of the specification (Lifeline-FPK transmit
flit packer, Core pipeline). A pool entry is freed at the core_clk edge that
ends the cycle in which the half carrying its header is chosen, and the rule
counts it as free already in that cycle. Behind a full window (128 flits
unacknowledged), with no replay pending and the TX FIFO empty, an ack
sampled at core_clk edge a that frees k flits lets them launch back to back.
Their halves are chosen in the cycles that end at edges a+2 to a+2k+1 and
free their entries at those edges, one half at each edge, so ready can be
high from edge a+2 and the first west transfer can take place at edge a+3.

North port
----------

The ``rxl_`` inputs have no handshake. Each is a one-cycle event, sampled on
every core_clk edge whether or not the core clock is running internally,
and all four may arrive in the same cycle.

- ``rxl_ack_seq`` inside the unacknowledged window frees flits up to it.
- ``rxl_nak_seq`` inside the window frees the flits before it and starts a
  replay from it, after the flit in progress. A nak during a replay restarts
  the replay from its number.
- ``rxl_nak_seq`` equal to next, one past the newest flit, frees every flit
  and replays nothing, and the next new flit carries SEQ.
- An ack during a replay that frees the whole window ends the replay. The
  flits already read from the replay buffer are still sent, at most 32 of
  them, counted as flits whose first half leaves on ``pipe_tx_data`` after
  the core_clk edge that samples the ack. The replay reads a flit only while
  the flits it has read and not yet seen leave the TX FIFO fit in the FIFO's
  32 flits.
- Numbers outside the window are ignored, and counted in WINDOW_ERRORS. An
  ack and a nak in the same cycle are applied ack first, and the nak is
  judged against the window that the ack leaves.
- After ``core_rst_n`` the window is empty until the first new flit, so
  every ack and every nak but one of number 0 is ignored. A nak of number 0
  names next.
- ``rxl_txack_seq`` is carried, as command ACK, by the next new flit. A later
  request before that flit replaces the number. An acknowledgement carried
  by a flit that a drain discards is not sent again.
- ``rxl_crd_count`` adds to the credits waiting, which saturate at 65,535.
  Each new flit carries all credits waiting at its launch in bytes 242-243.
  A credit event of count 0 changes nothing.
- A waiting acknowledgement or credit causes a new flit to be sent even
  with no header to carry.

Events are ignored while the core is in reset. That lasts while
``core_rst_n`` is asserted and for the two core_clk edges after its release
that its reset synchronizer takes (three where the release meets the
synchronizer's setup window). A release that falls on a core_clk edge meets
that edge's setup window, and the edge counts as the first after the
release. The first event captured is the one sampled on the next edge,
normally the third. The west readies rise after that edge,
so the first west transfer takes place one edge later.

East port
---------

``pipe_tx_data``, ``pipe_tx_start`` and ``pipe_tx_rate`` are registers on
tx_clk and are timed against ``pipe_tx_clk``. Half-flit byte j is on
``pipe_tx_data[64*(j%16) + 8*(j/16) +: 8]``, so flit byte i goes to lane
i mod 16 and lane L is ``pipe_tx_data[64L+63:64L]``. Half A is sent first.
A flit never has a gap between its halves. When no complete flit is queued,
the idle flit is sent.

Flits carrying the same sequence number can appear more than once, only
after a nak or a tx-side reset, and then always as command SEQ with their
own number.

From the first tx_clk edge after ``tx_rst_n`` falls until its release,
``pipe_tx_data``, ``pipe_tx_start`` and ``pipe_tx_rate`` are 0. The first
flit after release is an idle flit.

At a rate change, tx_clk switches between pclk and pclk/2 without a pulse
shorter than 500 ps, and ``pipe_tx_rate`` changes in the first tx_clk cycle
of the new rate. No half is lost or repeated by the change.

Register port
-------------

``cfg_req`` is raised with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable,
and held until ``cfg_ack`` is seen high. ``cfg_ack`` is high for exactly one
cfg_clk cycle, and ``cfg_rdata`` is valid in that cycle of a read. The
requester lowers ``cfg_req`` in the next cycle and keeps it low for at least
one cycle before the next request. Addresses are byte addresses of 32-bit
registers, and bits 1:0 are ignored. Unmapped addresses, 0x040 and above
included, read as 0 and ignore writes.

The register port takes a request at the first cfg_clk edge that samples
``cfg_req`` high once the port is out of reset. Its two-stage reset
synchronizer (specification, Resets) releases the port at the second
cfg_clk edge after ``cfg_rst_n`` rises, or at the third when the release
meets the first edge inside its setup or hold window, and the port takes no
request at that edge or before it. A request raised before the releasing
edge, or held high across the release, is taken at the next edge (the third
after the release, or the fourth) whatever its address, and one raised
later at the edge that first samples it.
``cfg_ack`` rises at the edge that takes the request for a read of ID,
CTRL, STATUS or an unmapped address and for a write to a read-only or
unmapped address. For a read of a core-domain register and for a CTRL write
it rises at most 5 cfg_clk cycles after the edge that takes the request,
with or without a rate switch in progress, because the request crosses to
core_clk or pclk and its acknowledge comes back, each through a two-stage
synchronizer. This holds while the core, or for a CTRL write the tx side,
is out of reset (Access rules).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4650_4B01
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 RATE: 0 for 64 GT/s, 1 for 32 GT/s
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 RATE_ACTIVE: the rate in effect on tx_clk
   * - 0x010
     - FLIT_COUNT
     - RO
     - 0
     - new payload flits, each counted once, a flit whose FIFO write a drain
       discards included, wrapping, core domain
   * - 0x014
     - NAK_COUNT
     - RO
     - 0
     - naks that started a replay (inside the window), wrapping, core
       domain
   * - 0x018
     - SEQ_STATE
     - RO
     - 0
     - bits 9:0 next sequence number, bits 25:16 oldest unacknowledged
   * - 0x01C
     - WINDOW_ERRORS
     - RO
     - 0
     - bits 15:0 ACK_IGNORED, bits 31:16 NAK_IGNORED: captured acks and
       naks that the window logic ignored, 16 bits each, wrapping, core
       domain

Unused bits read as 0.

Access rules
~~~~~~~~~~~~

- A CTRL write loads RATE into the pclk domain through a handshake, and
  ``cfg_ack`` for the write is returned only after the load has been taken.
  Writing the value already in effect changes nothing on tx_clk.
- A CTRL write that changes the rate has the new rate in effect before its
  ``cfg_ack``, so the next write never finds a switch in progress. The first
  tx_clk cycle at the new rate starts at most 5 pclk cycles after the pclk
  edge that takes the load, and ``cfg_ack`` rises at least 10 pclk cycles
  after that edge.
- FLIT_COUNT, NAK_COUNT, SEQ_STATE and WINDOW_ERRORS are read through a
  handshake with the core, which wakes the core clock. The value is sampled
  on one core_clk edge and held, so a counter read while it increments
  returns either the value before or the value after that increment, never
  a mix. Both halves of WINDOW_ERRORS come from the same edge.
- ACK_IGNORED counts each captured ack that is not accepted. NAK_IGNORED
  counts each captured nak that neither starts a replay nor names next. An
  ack that is accepted in the same cycle as an accepted nak further on is
  not counted. A nak inside the range that the same cycle's ack frees is
  counted. A nak of next is never counted, with an empty window too.
- WINDOW_ERRORS is cleared by ``core_rst_n`` only. ``tx_rst_n`` and
  ``cfg_rst_n`` leave it unchanged.
- RATE_ACTIVE follows the rate in effect through a two-stage synchronizer
  on cfg_clk, up to three cfg_clk edges behind it.
- A CTRL write made while the tx side is in reset is acknowledged after the
  tx side leaves it and then takes effect. A load taken before ``tx_rst_n``
  is undone by it: the rate returns to 64 GT/s, CTRL keeps the written value
  and RATE_ACTIVE reads 0.
- ``cfg_ack`` is low while ``cfg_rst_n`` is asserted. A request cut by
  ``cfg_rst_n`` is not acknowledged and must be repeated. A request still
  held high when ``cfg_rst_n`` is released is taken as a new request, at
  the third cfg_clk edge after the release at the earliest (Register port).
  A CTRL write cut by ``cfg_rst_n`` may or may not take effect, and
  RATE_ACTIVE shows which.
- ``cfg_rst_n`` returns CTRL to 0 and leaves FLIT_COUNT, NAK_COUNT,
  SEQ_STATE and WINDOW_ERRORS, which ``core_rst_n`` clears. The rate in
  effect is unchanged, as RATE_ACTIVE shows.
- A core-domain read while ``core_rst_n`` is asserted completes after the
  core leaves reset, with the reset values. A read cut by ``core_rst_n``
  returns exactly the value sampled before the reset, or the reset value
  sampled after the release.

Resets
------

Each reset is asserted asynchronously and may be asserted at any time. Its
effect alone and its minimum length are given in the specification
(Lifeline-FPK transmit flit packer, Resets). In every case, no port accepts
a transfer while the logic behind it is in reset: ``mc_ndr_ready`` and
``mc_drs_ready`` fall when ``core_rst_n`` falls, ``cfg_ack`` stays low while
``cfg_rst_n`` is low, and ``rxl_`` events are ignored until the core has
left reset. The first transfer after a reset can take place in the first
cycle in which ready is high again. The ``rxl_`` inputs, which have no
ready, are captured from the edge at which the core leaves reset, one edge
before that cycle (North port).

A reset of ``core_rst_n`` alone is a link-layer reset: the far end must
reset its receiver too, and sequence numbers restart at 0. A reset of
``tx_rst_n`` alone loses no accepted response: every unacknowledged flit is
sent again, as SEQ, after the reset.

Scan
----

In scan_shift, ``scan_mode`` and ``scan_en`` are 1, every flop is clocked by
``scan_clk`` and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Scan
chains are inserted in the layout. In the RTL, ``scan_out`` is 0 and
``scan_in`` is unused.

In the functional modes ``scan_clk`` may run, at up to 100 MHz, or be held.
With ``scan_mode`` at 0 the test muxes keep it from every flop, so each
output has the same value at the same time as with ``scan_clk`` held low.

Changes since release 1.1
-------------------------

This document describes release 2.2, whose changes at the ports are listed
in the specification (Lifeline-FPK transmit flit packer, Changes since
release 2.1). Release 2.0 kept the ports and timing of release 1.1. Against
release 1.1 the document of release 2.0:

- adds the WINDOW_ERRORS register at 0x01C and its counting rules (Register
  port, North port), which read as 0 in release 1.1;
- states how acks and naks between ``core_rst_n`` and the first new flit are
  taken, which release 1.1 described as all ignored, and that events are
  ignored until the core has left reset, where release 1.1 named only the
  time while ``core_rst_n`` is asserted (North port);
- states the edge at which a pool entry is freed (West port), the replayed
  flits still sent after an ack that ends a replay (North port) and
  ``scan_clk`` in the functional modes (Scan), none of which the design
  changed for.
