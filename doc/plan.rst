Lifeline-FPK transmit flit packer
=================================

``fpk_top`` takes S2M responses from the DRAM controller of a CXL 3 memory
expander and sends them to the PHY as latency-optimized 256-byte flits, one
128-byte half per core cycle, on one x16 PIPE TX port at 64 GT/s or 32 GT/s.
It is one hardened level in ASAP7 with core_clk at 1.05 GHz, about 93,200
placed cells with the spares and 28 SRAM macros. This document is the specification. What is
seen at the ports and registers is in the interface specification
(fpk_top interface), which the testbench is written from.

Units
-----

Responses enter on the west, wait in the header pool and the staging RAM, are
packed into halves in the centre and leave on the east through the TX FIFO.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
     - Clock
   * - ``u_ingress``
     - ``fpk_ingress``
     - NDR and DRS skid registers (I0), pool and staging write (I1)
     - I0 on the free core clock, I1 gated
   * - ``u_pool``
     - ``fpk_pool``
     - ``POOL_ENTRIES`` entries in flops: header, type, staging line, age matrix
     - gated core clock
   * - ``u_staging``
     - ``fpk_staging``
     - eight 128x64 macros side by side, 128 lines of 64 bytes, line allocator
     - gated core clock on both ports
   * - ``u_select``
     - ``fpk_select``
     - slot choice, staging read pointer, launch control, pool release
     - gated core clock
   * - ``u_build``
     - ``fpk_build``
     - crossbar into the half (stage B) and the stage C register
     - gated core clock
   * - ``u_crc``
     - ``fpk_crc``
     - CRC-48 of a half
     - combinational
   * - ``u_fec``
     - ``fpk_fec``
     - check bytes of three interleaved Reed-Solomon codewords
     - gated core clock
   * - ``u_replay``
     - ``fpk_replay``
     - sequence numbers, acknowledgement window, four 256x256 macros, replay,
       north capture, status reads
     - capture on the free core clock, rest gated
   * - ``u_txfifo``
     - ``fpk_txfifo``
     - sixteen 64x64 macros, 64 halves, Gray pointers in flit units, drain
     - gated core clock write, tx_clk read
   * - ``u_pipe_tx``
     - ``fpk_pipe_tx``
     - idle flit insertion, PIPE output register, rate and start outputs
     - tx_clk
   * - ``u_txclk``
     - ``fpk_txclk``
     - pclk/2 divider, glitch-free rate mux, forwarded clock, rate load
     - pclk
   * - ``u_regs``
     - ``fpk_regs``
     - register file, rate load and status read handshakes
     - cfg_clk

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers ``fpk_sram_128x64``, ``fpk_sram_64x64``,
``fpk_sram_256x256``, ``fpk_clock_gate``, ``fpk_clock_mux``,
``fpk_clock_or``, ``fpk_clock_buffer``, ``fpk_sync`` and ``fpk_reset_sync``.

Flit layout
-----------

A flit is two halves of 128 bytes. Flit byte i is half A byte i for i < 128
and half B byte i - 128 otherwise. Inside the core a half holds its byte j
in bits 8j+7:8j. The TX FIFO's write port permutes the half into PIPE lane
order, so each FIFO macro holds one lane and its read data goes straight to
the output register.

.. list-table::
   :header-rows: 1

   * - Half
     - Flit bytes
     - Field
   * - A
     - 0-1
     - flit header
   * - A
     - 2-15
     - slot 0, H-slot (14 bytes)
   * - A
     - 16-111
     - slots 1 to 6, G-slots (slot s at bytes 16s to 16s+15)
   * - A
     - 112-121
     - slot 7, first 10 bytes
   * - A
     - 122-127
     - CRC of bytes 0-121
   * - B
     - 128-133
     - slot 7, last 6 bytes
   * - B
     - 134-145
     - slot 8, HS-slot (12 bytes)
   * - B
     - 146-241
     - slots 9 to 14, G-slots (slot s at bytes 146+16(s-9))
   * - B
     - 242-243
     - credit return, 16 bits, byte 242 holds bits 7:0
   * - B
     - 244-249
     - CRC of bytes 128-243
   * - B
     - 250-255
     - FEC check bytes

Flit header
~~~~~~~~~~~

The header is a 16-bit value H with H[7:0] in byte 0 and H[15:8] in byte 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - type
     - 0 idle, 1 payload, 2 and 3 reserved
   * - 3:2
     - command
     - 0 SEQ (number is this flit's sequence number), 1 ACK (number
       acknowledges the far end's flits), 2 and 3 reserved
   * - 5:4
     - reserved
     - 0
   * - 15:6
     - number
     - 10 bits

A new payload flit carries ACK when an acknowledgement is waiting to be sent,
and SEQ otherwise. A flit that carries ACK has the implicit number of the
next new flit, one more than the newest new flit sent before it (0 for the
first after ``core_rst_n``). Replayed flits do not advance it, and the
receiver counts it. A replayed flit always carries SEQ with its own number,
so the receiver can drop duplicates, and an acknowledgement is never carried
by a replayed flit.

Header slots
~~~~~~~~~~~~

Slots 0 and 8, and any G-slot that does not carry data, are header slots.
Byte 0 of a header slot is its format. Header position p (0 or 1) occupies
slot bytes 1+6p to 6+6p, with header bit 8k+b in slot byte 1+6p+k, bit b. The
HS-slot has position 0 only, and slot 7 never carries headers. Every unused
byte is zero, so an empty header slot is all zeros.

.. list-table::
   :header-rows: 1

   * - Format bit
     - Meaning
   * - 0
     - position 0 holds a header
   * - 1
     - the header at position 0 is a DRS (read response) header
   * - 2
     - position 1 holds a header
   * - 3
     - the header at position 1 is a DRS header
   * - 7:4
     - zero

Packing rules
~~~~~~~~~~~~~

A data chunk is 16 bytes of a 64-byte line. Chunk c holds line bytes 16c to
16c+15, and line byte b is ``mc_drs_data[8b+7:8b]`` of the response. A chunk
fills its G-slot, so the receiver finds data by position alone:

- A DRS header stands only at position 0 of slot 0 (half A) or of slot 8
  (half B). Its four chunks fill slots 1 to 4 or slots 9 to 12 of the same
  half, in order. A DRS header appears nowhere else.
- A half carries at most one line. A half may start a line only if the
  line's staging read is issued from the registered read pointer in the
  cycle that the half is chosen, so the data always follows its header and
  no other data stands between them.
- NDR headers take fixed positions, in age order: in half A, slot 0
  position 1, slot 5 positions 0 and 1, slot 6 position 0; in half B, slot 13
  positions 0 and 1, slot 14 positions 0 and 1. They are filled from the
  first position, with no empty position before a used one. A half takes
  every NDR in the pool at its choice, the oldest four if more wait. The
  limit of four is the lever on the slot-choice loop.
- Slot 7, slot 6 position 1, slot 8 position 1 and the data slots of a half
  that carries no line are empty. Slot 0 position 0 and slot 8 position 0 are
  empty in a half without a line.
- NDR headers leave in arrival order, and DRS headers leave in arrival
  order. An NDR and a DRS may leave in either order relative to each other.

With reads queued, every half carries one line, which is the required
throughput of one 64-byte response per half at 64 GT/s. A third line per
flit is not used. In exchange, no line crosses a half, the data crossbar is
static, and the design never needs two staging reads in one cycle.

CRC
~~~

The CRC is 48 bits with generator 0x42F0_E1EB_A9EA (x^48 implicit), register
preset to all ones, no reflection and no final inversion. Message bits enter
most significant bit first, from the lowest byte upwards. Half A's CRC
covers flit bytes 0-121, and half B's covers flit bytes 128-243. The CRC is
stored most significant byte first: bits 47:40 go to byte 122 (half A) or
byte 244 (half B).

A software model of one bit step, with ``r`` the 48-bit register and ``d``
the message bit::

   feedback = ((r >> 47) & 1) ^ d
   r = ((r << 1) & 0xFFFF_FFFF_FFFF) ^ (0x42F0_E1EB_A9EA if feedback else 0)

FEC
~~~

Three Reed-Solomon codewords over GF(2^8), with field polynomial
x^8+x^4+x^3+x^2+1 and alpha = 0x02, protect bytes 0-249. Byte i belongs to
codeword i mod 3 over the whole flit, check bytes included, so bytes that
follow each other on a lane (i and i+16) always lie in different codewords.

.. list-table::
   :header-rows: 1

   * - Codeword
     - Data bytes
     - Check bytes (p1, p0)
   * - 0
     - 0, 3, ..., 249 (84 bytes)
     - 252, 255
   * - 1
     - 1, 4, ..., 247 (83 bytes)
     - 250, 253
   * - 2
     - 2, 5, ..., 248 (83 bytes)
     - 251, 254

The data bytes d_0 to d_(k-1) of a codeword, in increasing byte index, are
the coefficients of m(x) = d_0 x^(k-1) + ... + d_(k-1). The check bytes are
p1 x + p0 = x^2 m(x) mod g(x), with g(x) = (x + 1)(x + alpha) = x^2 + 3x + 2.
A received codeword is clean when it evaluates to zero at x = 1 and at
x = alpha.

Idle flit
~~~~~~~~~

The idle flit has type 0, all other header bits, slots and the credit field
zero, and its CRCs and check bytes computed by the rules above. It is a
constant, so ``u_pipe_tx`` sends it without the core clock.

Core pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I0
     - ingress skid registers (free clock)
   * - I1
     - pool write, staging line write
   * - P
     - staging read pointer: register holding the oldest ready DRS entry and
       its line, one cycle ahead of its use
   * - S
     - slot choice: NDR picks by age, the DRS at the read pointer, launch
       decision, pool release; staging read issued
   * - B
     - crossbar into the half, staging read data taken, or a replayed half
       taken from the replay buffer
   * - C
     - CRC and FEC into the stage C register
   * - W
     - write to the TX FIFO and, for new flits, to the replay buffer; the FIFO
       flit pointer advances when half B is written

Half A of a flit is chosen at S in one cycle and half B in the next, so late
NDRs and newly arrived lines take half B's slots. Stages B, C and W never
stall: a flit is launched at S only when the FIFO has room for it counting
every flit still in the pipeline, and half B always follows half A. The room
is decided a cycle ahead from a registered free count, so at most 31 new
flits are queued in the FIFO. A flit is launched when an NDR is ready, the
read pointer P is valid, or an acknowledgement or credits wait.

The two west ready outputs share one register. It is high in the next cycle
when the pool entries in use after this cycle's releases, plus the responses
in I0, plus two if ready is high now, are at most ``POOL_ENTRIES`` - 2. The
releases are the entries that the half chosen in this cycle frees, the DRS
entry of its line and its NDR entries (the oldest four ready at most), so
they count as free already in the cycle of the choice. With this, every half
carries one line at 8 entries too while reads are queued, whatever the share
of NDRs. The rule never looks at the valid inputs, so near a full pool ready
alternates. The I0 registers are written into the pool and the staging RAM
at the next gated edge, so I1 is the pool and staging write itself. An NDR
takes the lowest free pool entry and a DRS the highest, both chosen a cycle
ahead. Staging lines are allocated by a 7-bit counter, because DRS entries
leave in arrival order and never number more than the pool.

The slot-choice loop runs from the pool's ready vector through the picks back
to the pool's ready bits in one cycle. The rank of each ready NDR entry is a
count of older ready NDR entries from the age matrix, saturated at four, and
pick k is the one-hot vector of entries with rank k. The crossbar, the CRC
and the FEC work from the registered one-hot picks. The staging read address
is never computed in the loop: the P register holds the oldest ready DRS
entry, and the next P value is the oldest ready DRS entry other than the one
taken this cycle.

Latency
~~~~~~~

From the core_clk edge where a header is taken at the west port (edge 0),
with no contention:

.. list-table::
   :header-rows: 1

   * - Edge
     - NDR
     - DRS
   * - 0
     - I0
     - I0
   * - 1
     - I1
     - I1, staging write
   * - 2
     - S
     - P
   * - 3
     - B
     - S, staging read
   * - 4
     - C
     - B
   * - 5
     - W, half A
     - C
   * - 6
     - W, half B, pointer advance
     - W, half A
   * - 7
     -
     - W, half B, pointer advance

On the tx side, the Gray write pointer passes two synchronizer stages, the
read is issued from the second stage's output, and the output register takes
the macro's data one tx_clk cycle later. The first half leaves on the next
flit boundary, at most one tx_clk cycle later. Including the phase between
the clocks, a DRS header reaches ``pipe_tx_data`` within 7 core_clk plus 6
tx_clk cycles (12.66 ns at 64 GT/s) against the budget of 8 core_clk plus 6
tx_clk cycles (13.62 ns).

Replay and acknowledgement
--------------------------

Sequence numbers are 10 bits. After ``core_rst_n`` the first new flit is
number 0, and each new flit takes the next number. Every half is written to
the replay buffer at address {sequence[6:0], half} in the cycle that it is
written to the FIFO, so the buffer holds 128 flits. The unacknowledged window
runs from the oldest unacknowledged flit to the newest launched flit. A
number s lies in the window when (s - oldest) mod 1024 is less than
(next - oldest) mod 1024, where next is the number of the next new flit.

- ``rxl_ack_valid`` with s in the window frees flits up to and including s.
- ``rxl_nak_valid`` with s in the window frees the flits before s and starts
  a replay of every flit from s to the newest. A nak during a replay restarts
  it from its s.
- A nak may also name next, one past the newest flit. It frees every flit
  and replays nothing, and the next new flit carries SEQ.
- Numbers outside the window are ignored. An ack and a nak in one cycle are
  applied ack first, and the nak is judged against the updated window. A nak
  and a tx-side reset together replay from the oldest flit.
- An ack during a replay that frees the flit the replay would continue from
  moves the replay to the new oldest flit. If it frees the whole window, the
  replay ends.
- With 128 flits unacknowledged, no new flit is launched. The window counts a
  flit from its launch at S.

A replay waits until stages S to W are empty, so the flit in progress is
finished. The flits still unsent in the TX FIFO are then discarded by a
drain, so the replay does not queue behind flits that the receiver would
drop. The drain completes only in a cycle in which stages S to W are empty.
The replay engine then reads the buffer one half per cycle into stage B, each
flit as SEQ with its own number. A replay read is issued only while the FIFO
fill, the halves in stages B to W and the new half fit in the FIFO. Stage C
computes new CRCs and check bytes. Replayed flits keep their slots and credit
field. New flits wait until the last replayed half has been written.

From the core_clk edge that samples an accepted nak, the first half of the
first replayed flit reaches ``pipe_tx_data`` within 15 core_clk plus 42
tx_clk cycles, and no half of a flit sent before the nak reaches it later
than 6 core_clk plus 9 tx_clk cycles after that edge. From the release of
``tx_rst_n`` the first replayed half follows within 12 core_clk plus 46
tx_clk cycles, and no flit queued at the tx reset leaves after the first
tx_clk edge that follows the fall of ``tx_rst_n``. These bounds are made of
the flit in progress, the synchronizer round trips of the drain handshake or
of the reset, a drain of 32 flits at one flit per tx_clk cycle and the path of
a new flit from stage B to the output register.

After ``core_rst_n`` the window is empty, and no new flit is launched until
the first drain has completed. Until then every ack is outside the window
and ignored, and so is every nak but one of number 0. That nak names next,
so it is taken like any nak of next, and the first new flit carries SEQ.
The receive link layer must be reset with the
core, so that no ack or nak that the far end sent before the link-layer reset
reaches ``fpk_top`` after that drain. The replay model (Replay protocol
models, Rules added) found that such a message, accepted against the new
window, frees or replays the wrong flits.

The far end's receiver is expected to send nak(E) for every corrupted flit,
also while it already waits for a replay, and to drop SEQ flits numbered
ahead of E while it waits. The replay model (Replay protocol models,
Decisions) shows that a receiver that sends only one nak can hang the link
when the replayed flit is corrupted again.

Ignored acks and naks are counted in WINDOW_ERRORS,
so that a far end whose numbers have drifted out of the window does not
look like a quiet link. The counts follow the window logic above exactly.

- ACK_IGNORED counts every captured ack that is not accepted, that is, whose
  number is outside the window.
- NAK_IGNORED counts every captured nak that neither starts a replay nor
  names next.
- With an ack and a nak in one cycle, each is counted on its own terms. An
  ack accepted together with a nak further on is not counted, although the
  nak alone would have freed the same flits. A nak inside the range that the
  same cycle's ack frees is outside the updated window, so it is counted.
- A nak of next is not counted, also with an empty window, since it forces
  SEQ on the next new flit.
- Events are not captured, so not counted, while the core is in reset:
  during ``core_rst_n`` and on the two core_clk edges after its release
  that the reset synchronizer takes (Resets). The first event captured is
  sampled on the next edge, normally the third, one edge before the first
  west transfer can take place.
  ``core_rst_n`` clears both counts, and ``tx_rst_n`` and ``cfg_rst_n`` leave
  them.

Both counts are 16 bits and wrap from 65,535 to 0. They are kept in
``u_replay`` beside NAK_COUNT, on the gated core clock, which every captured
event wakes, so events that arrive while the core clock is stopped at idle
are counted too.

The acknowledgement that the receive side asks for (``rxl_txack_valid``) and
the credits it returns (``rxl_crd_valid``) are captured on the free clock.
The latest acknowledgement number waits for the next new flit. Credits add
up, saturating at 65,535, and each new flit carries all credits waiting at
its launch. A waiting acknowledgement or waiting credits cause a flit to be
built even with no header to send.

The Replay protocol models check these rules.

Idle and clock gating
---------------------

The core datapath clock is stopped by ``u_core_gate`` at the root of core_clk
when nothing is left to do. The enable is the OR of:

- the synchronized core reset, held for two synchronizer stages and two gated
  edges after its release, so every gated flop sees its reset;
- a valid I0 or I1 register;
- a valid pool entry;
- any valid stage from P to W, or a half B still to be chosen;
- a replay or drain pending or in progress;
- a captured ack, nak, acknowledgement request or credit not yet taken by
  the gated logic;
- a status read request, and a tx-side reset seen by the core;
- ``scan_mode``, as the gate's test enable.

Each request term is held until the gated logic takes it. The free branch
holds I0, the wake logic, the north capture registers, the status request
synchronizer and the FIFO read-pointer synchronizer, so a pulse never lands
on a stopped flop. With no complete flit in the FIFO, ``u_pipe_tx`` sends the
idle flit, so the link stays up with the core clock stopped.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - core_clk
     - west pin
     - 0.952 ns
     - core units, staging and replay macros, FIFO write side
   * - pclk
     - east pin
     - 1.0 ns
     - divider, rate mux control
   * - pclk_div2
     - divider buffer output in ``u_txclk``
     - 2.0 ns
     - slow branch of the rate mux
   * - tx_clk
     - rate mux output
     - 1.0 ns at 64 GT/s, 2.0 ns at 32 GT/s
     - FIFO read side, ``u_pipe_tx``
   * - pipe_tx_clk
     - forwarded tx_clk on its port
     - as tx_clk
     - the PHY
   * - cfg_clk
     - south pin
     - 5.0 ns
     - ``u_regs``
   * - scan_clk
     - south pin
     - 10 ns
     - every flop in scan_shift, through the test mux at each root

The modes are func_64g (tx_clk from pclk), func_32g (tx_clk from pclk_div2)
and scan_shift (``scan_mode`` and ``scan_en`` at 1).

The rate mux has a clock gate on each branch. The fast branch's enable is a
pclk flop and the slow branch's a pclk_div2 flop, and each rises only after
the other branch's enable has fallen. The gates latch their enables in the
low phase, so tx_clk never has a pulse shorter than 500 ps. The timing of
both enables into their gates is checked in both functional modes.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - core_clk
     - tx_clk
     - FIFO write pointer (Gray, flit units), drain request, core reset
       state, the core side's view of the tx reset
     - two-stage synchronizer; pointer bits within 400 ps of each other
   * - tx_clk
     - core_clk
     - FIFO read pointer (Gray), drain done, tx reset state, the tx side's
       view of the core reset
     - two-stage synchronizer on the free core clock
   * - tx_clk
     - core_clk
     - FIFO read data
     - none needed: the macro's read port is on tx_clk
   * - cfg_clk
     - pclk
     - rate request and value
     - level request and acknowledge, value held by the requester
   * - cfg_clk
     - core_clk
     - status request and address
     - level request and acknowledge, address held until the next request,
       also across ``cfg_rst_n``
   * - core_clk
     - cfg_clk
     - status data
     - held by the core until the request falls, also across ``core_rst_n``
   * - tx_clk
     - cfg_clk
     - rate in effect
     - two-stage synchronizer of a quasi-static level

Outside a pointer reset, a Gray pointer never moves by more than one step
between two edges of its clock.

Resets
------

``core_rst_n``, ``tx_rst_n`` and ``cfg_rst_n`` are asserted asynchronously
and released through ``fpk_reset_sync`` in their own domain. Functional flops
reset synchronously from the synchronizer output, so they map to scan flops.
Every ready or acknowledge output is ANDed with the synchronizer output, so
it falls at once when its reset is asserted and no port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect alone
     - Minimum length
   * - ``core_rst_n``
     - Link-layer reset: pool, staging, pipeline, sequence numbers, window
       and replay state are lost, waiting credits and a waiting
       acknowledgement request are dropped, and the next new flit is number
       0. The FIFO pointers keep their values. The tx side discards the
       flits written before the reset and sends idle flits until new flit
       0, and the core drains the FIFO after release before it writes. The
       far end's receiver must leave reset with the core, and no payload
       flit of the old link follows the release.
     - 40 ns
   * - ``tx_rst_n``
     - The tx side stops and its output registers clear. The rate returns
       to 64 GT/s. The FIFO pointers keep their values. The core stops
       launching at a flit boundary, and after release it drains the FIFO and
       replays every unacknowledged flit by itself.
     - 40 ns
   * - ``cfg_rst_n``
     - Returns CTRL to 0 and leaves FLIT_COUNT, NAK_COUNT, SEQ_STATE and
       WINDOW_ERRORS, which ``core_rst_n`` clears. The rate in effect does
       not change.
     - 100 ns

Each side sees the other's reset through a synchronizer. The write pointer
resets while the core is in reset and the core's view of ``tx_rst_n`` shows
the tx side in reset, and the read pointer while the tx side is in reset and
its view of ``core_rst_n`` shows the core in reset. Each side also holds its
FIFO logic until the other side has seen it leave reset, which it learns
through a second synchronizer on that view:

- the tx side neither compares the pointers nor reads until the core side's
  view of the tx reset, synchronized back, shows the release;
- the core side reads its free count as zero and holds ``drain_done`` low
  until the tx side's view of the core reset, synchronized back, shows the
  release.

A pointer is therefore reset only while both sides are in reset, each
side's reset counted until the other side has seen it end, and it never
moves by several bits while the other side uses it. The round trip puts two
to three core_clk edges, two to three tx_clk edges and a register into the
time from the ``tx_rst_n`` release to the tx side's first read, and the same
into the time from the ``core_rst_n`` release to the first ``drain_done``.

The minimum lengths must cover the reset synchronizer of the domain, the
two gated edges and the round trip of the assertion: the other side must
see the reset, and its view must come back, before the side leaves reset.
The round trip takes at most three core_clk and three tx_clk cycles, about
9 ns with the 2 ns tx_clk of 32 GT/s (tx_clk returns to pclk a few pclk
cycles into a tx reset). A power-up reset of both sides needs three edges of
the other clock and one of its own before each pointer is reset, at most
about 8 ns. The 40 ns of ``core_rst_n`` and ``tx_rst_n`` cover both with a
wide margin. ``cfg_rst_n`` needs one cfg_clk edge behind its synchronizer
and no round trip, because each handshake waits for the acknowledge of the
last one to fall, and its 100 ns cover that too.

The tx side drains the FIFO by itself and reads no flit after its own reset,
and from the time it sees the core in reset until it has caught up with the
write pointer after seeing the core leave reset. The flits queued at a
tx-side reset are thus discarded and sent again by the core's replay, and
no flit written before a core reset leaves after its release. The first
flit after a tx-side reset is an idle flit.

Drain
~~~~~

The drain empties the FIFO without sending its flits. The core raises
``drain_request`` only with stages S to W empty and holds it until
``drain_done`` rises, then lowers it, and ``drain_done`` falls in turn. The
tx side, at its next flit boundary, stops reading and steps its read pointer
one flit per tx_clk cycle until it equals the synchronized write pointer,
sending idle flits meanwhile, then raises ``drain_done``.

Floorplan
---------

The core is sized so that the synthesized cells, every flop counted at its
scan twin's area, and the 28 macros fill 62% of it, with a height of 1.3
times the width. At 40 pool entries that is (9,415 + 17,164) um2 / 0.62 =
42,900 um2, a core of 181.4 x 236.5 um and a die of 183.5 x 238.7 um. The
outline is fixed since release 1.1, and the starting utilization is measured
the same way against it and held to at most 62.0%: the layout check reports
it from the floorplan database, with the spares beside it. Release 2.2's
netlist fills (9,715.2 + 17,164.4) um2, 62.7%, and 63.0% with the spares, so
the target stands open (release 2.1: 62.6% and 63.0%).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - east
     - TX FIFO in two columns of eight 64x64 macros, row r holding lanes 2r and
       2r+1 with lane 0 at the south, even lanes facing west and odd lanes
       east; a 15 um strip of output flops between the FIFO and the east pins
   * - north
     - the four replay macros in a row along the top edge, facing alternately
       west and east, with the ``rxl_`` pins above them
   * - west
     - staging in two columns of four 128x64 macros below the replay row,
       with a 15 um ingress strip between them and the ``mc_`` pins
   * - centre
     - pool, slot choice, crossbar, CRC and FEC
   * - south
     - register file, reset synchronizers, scan ports

Macros are never turned by 90 degrees, so their M4 pin faces stay vertical
and face the logic they talk to. Each keeps a 1.08 um halo and a strip in
front of its pin face for hold buffers. The replay row and the FIFO columns
leave 16.5 um of the core width for the three channels between the replay
macros, so the channels are 6.5, 6.5 and 3.5 um wide, and their short rows
get a tap cell at each end.

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 straps 0.312 um
wide at a 7.440 um pitch (a whole supply pair, at that width, within the M4
pins of the narrowest macro) and M6 straps at 10.752 um. M7 straps over every M5 pair are the block's
supply pins, on the top signal layer, so that a parent grid on M8 reaches
them. A hand estimate at a pessimistic 6 uW/um2 gives 0.74% of rail and
strap drop for the cells and 0.6% more under a 64x64 macro, a third of the
specification's 3% limit, and the rest is left for the level above.

Clock budgets
~~~~~~~~~~~~~

Insertion delay is at most 380 ps on core_clk and 450 ps on tx_clk from its
pin at the slow corner, and skew at most 60 ps in each domain. Port budgets
count from the mean clock arrival at the registers, so the insertion delay
itself costs a west port only its OCV share (5% of 380 ps, 19 ps) and the
skew. A west output then has 952 - 430 - 30 - 19 - 30 = 443 ps for
clock-to-output, the output buffer and the wire to the pin. At 32 GT/s the
divider's clock-to-output and the slow gate come before the tx_clk tree, so
the 450 ps are shared between them and the tree.

Spare cells
~~~~~~~~~~~

Spare cells let a small logic fix be made later by a change of the metal
layers alone. They stand in groups, each placed and tied off in the
floorplan before any other cell is placed, so their places follow from the
macro placement, the regions and the pins alone.

.. list-table::
   :header-rows: 1

   * - Cell
     - Every group
     - Status groups, in addition
   * - NAND2x1, NOR2x1
     - 2 each
     - --
   * - INVx1
     - 2
     - 4
   * - AOI22x1, OAI22x1, XOR2x1, BUFx2
     - 1 each
     - --
   * - AO22x1
     - --
     - 16
   * - SDFHx1 (the scan twin)
     - 2
     - --
   * - TIELOx1
     - 1
     - 2

Group centres lie on a grid over the core with a pitch of the core size
divided into whole steps nearest 20 um (20.15 x 19.71 um), which keeps every
point of the open rows within 14.1 um of a grid point. A grid point on a
macro, its halo or the line-rate clock unit's region is dropped, unless a free
site lies within 2.5 um. Groups are then added, each at the row site farthest
from every group, until every row site lies within 15 um of one. Those added
groups form columns along the staging and FIFO macros and fill the replay
channels. The cells of a group take the free sites nearest its centre, on
the rows and outside the taps, with the strips in front of the macro pin
faces taken only where nothing else lies within 8 um, and never leave a gap
of one site.

The status groups are those within 15 um of the south edge, from half a
pitch west of the ``cfg_rdata`` pins to the TX FIFO. The ``cfg_rdata``
registers of ``u_regs`` and the status registers of ``u_replay`` are placed
along that edge, but the place differs by up to 50 um from one placement to
the next. Any register there within 10 um of the edge has two status groups
within 20 um, so each bit of a 32-bit status word can have an AND-OR cell of
its own.

Each bank of a group (the regular mix, and each set of eight AO22 and two
INV) has its own tie cell, and every data input of the bank, the flops' D
included, is tied low through it. Outputs are left open. The spare flops
are on the scan chains, so their scan input comes from the chain, the scan
enable from ``scan_en`` and the output goes to the next chain element. Each
spare flop is clocked from the trees of the functional flops within 10 um
after the first placement, so that using it changes no clock net and adds
no crossing. The first flop of a group takes the tree that most of those
flops have, the second the next tree if there is one, and a group with no
functional flop that near takes the tree of the nearest. The first flop of
each status group takes cfg_clk.

The functional flops move in the main placement, so the rule is applied
again after the detailed placement. A spare flop then changes only between
the free and gated branches of core_clk, which share one scan domain, and
the chains and lockup latches stay as stitched. A flop on tx_clk or cfg_clk
keeps its tree, and so does a flop that launches a lockup latch, because the
latch is clocked from that flop's branch. The spare map holds each spare
flop to the tree of a functional flop within the 15 um reach, or, where no
functional flop of any tree is that near, to the tree of the nearest one.
The first flop of a status group is held to cfg_clk instead.

At 40 pool entries this gives 89 groups with 1,263 cells, 174 of them
flops, which is 1.35% of the 93,215 placed cells of release 2.0, against
about 1% planned.
The 15 um reach sets the number of groups, because the ingress and output
strips, the replay channels and the columns beside the staging and FIFO
macros each need groups of their own. Two groups in the last replay channel
have rows of 1.15 um, where no scan flop fits, so they hold the gates alone.

A fix uses a spare where it stands. Its inputs are cut from the tie net and
wired to the new signals, and its output is wired to its loads, in metal
only. No cell is added, moved or resized, so the base layers stay as they
are. A spare flop keeps its clock and its place on the scan chain, and its D
is wired like a gate's input. The layout check holds every spare cell to the
rule above until such a fix is made.

Sizes
-----

``POOL_ENTRIES`` may be set from 8 to 40 and is 40. The routed design of
release 1.0 had 83,527 placed cells, 80,315 of them before the route ECO stage
added its hold buffers. That of release 1.1, with the M7 supply pins and the
ECO stage's slew repair, has 83,270. That of release 2.0 has 93,215, of
which 1,263 are spares. Its synthesis builds every unit alone to border
budgets and gives 68,566 cells against 62,960, most of the difference in
``u_crc`` (16,011 against 11,822), whose budget leaves it 457 ps between its
borders, and placement and the route ECO stage add the rest (Synthesis run
record, Release 2.0). Release 2.1 keeps those budgets, synthesizes at the
highest effort (67,408 cells and 28 macros, 9,711.5 um2 of cells with scan flops) and gives each
macro one tie cell, so it places 81,814 cells and signs off with 90,717,
1,263 of them spares. The targets are at most 76,116 at placement (85,000
less the 8,884 cells that 2.0's clock tree, routing and route ECO stages
added) and 85,000 at sign-off, and both stand open (Area recovery run
record). As in sign-off, every standard cell is counted except
taps, end caps, fill and decap, and the macros are left out. The pool, the
slot choice and part of the crossbar follow ``POOL_ENTRIES``. The CRC, the FEC,
the replay unit and the PIPE side do not.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized, 8
     - Synthesized, 32
     - Synthesized, 40
     - Placed, 8
     - Placed, 32
     - Placed, 40
   * - ``u_fec``
     - 11,921
     - 12,812
     - 12,329
     - 13,002
     - 14,284
     - 13,600
   * - ``u_crc``
     - 11,208
     - 11,831
     - 11,822
     - 12,206
     - 12,630
     - 12,783
   * - ``u_build``
     - 8,171
     - 10,637
     - 12,211
     - 8,291
     - 10,897
     - 12,340
   * - ``u_pool``
     - 1,874
     - 9,006
     - 12,034
     - 1,888
     - 9,263
     - 12,325
   * - ``u_select``
     - 496
     - 4,890
     - 6,994
     - 499
     - 4,946
     - 7,073
   * - ``u_pipe_tx``
     - 3,091
     - 3,092
     - 3,092
     - 3,167
     - 3,162
     - 3,153
   * - ``u_ingress``
     - 1,946
     - 2,311
     - 2,396
     - 3,714
     - 4,382
     - 4,462
   * - ``u_replay``
     - 1,391
     - 1,346
     - 1,407
     - 1,749
     - 1,694
     - 1,689
   * - ``u_txfifo``
     - 227
     - 234
     - 234
     - 1,370
     - 1,403
     - 1,458
   * - ``u_staging``
     - 33
     - 33
     - 33
     - 619
     - 577
     - 616
   * - other units and the top's own cells
     - 281
     - 293
     - 380
     - 318
     - 358
     - 407
   * - cells the flow adds at the top
     - --
     - --
     - --
     - 9,132
     - 10,015
     - 10,409
   * - **standard cells**
     - 40,639
     - 56,485
     - 62,932
     - 55,955
     - 73,611
     - 80,315
   * - macros
     - 28
     - 28
     - 28
     - 28
     - 28
     - 28
   * - standard cells after the route ECO stage
     - --
     - --
     - --
     - 59,724
     - 76,645
     - 83,527

A unit's placed count holds every cell under its instance, so it includes the
repair, hold and tie cells that the flow puts there (the tie cells at the
macro pins are most of ``u_txfifo`` and ``u_staging``). Going from 40 to 8
entries takes 30% of the placed cells off, and from the planned 32 to 8 it
takes 24% off. The CRC and FEC trees move by up to 7% from one netlist to the
next as their timing changes.

We keep 40 entries because it is the top of the accepted range and the
nearest to the 85,000 placed cells that were first planned. Each half carries
at most one line, so the data crossbar is static and smaller than that first
estimate, and no logic is added to reach it.

The outline follows the Floorplan section at 40 entries. For a smaller pool
the 62% rule gives a core in which the macro arrangement does not fit, so the
macros set the outline there.

.. list-table::
   :header-rows: 1

   * - Entries
     - Core at 62% (um)
     - Core used (um)
     - Utilization
     - Die area (um2)
   * - 8
     - 170.640 x 222.480, no room for the replay channels
     - 179.604 x 234.090
     - 56%
     - 42,942
   * - 32
     - 177.984 x 232.200, every M5 strap offset on a macro pin face
     - 179.442 x 234.090
     - 61%
     - 42,903
   * - 40
     - 181.386 x 236.520
     - 181.386 x 236.520
     - 62%
     - 43,809

For 8 and 32 entries the utilization is the first whole percent below 62 at
which the floorplan builds. The figures come from ``make synth-pool-8
synth-pool-32 synth`` and a layout of each netlist (``make final`` with
``LAYOUT_NETLIST`` set to it and ``CORE_UTILIZATION`` at 56 or 61), on the
RTL of commit 11641b6 and the flow of commit cd8c40b. Placed counts are read
from the routed and filled database ahead of the route ECO stage, and the last
row from the final database, with the stage at its 20 ps hold margin. At 40
entries that row is the placed cell count of the whole sign-off run of the
layout of 05b6f3a. The runs are recorded in First full synthesis
(Cells by pool size).

Changes since release 2.1
-------------------------

Release 2.2 keeps the ports, registers and constraints of release 2.1 and
changes the RTL in four places:

- The tx side drains the TX FIFO by itself from the time it sees the core in
  reset until it has caught up with the write pointer after seeing the core
  leave reset, so no flit written before ``core_rst_n`` leaves after its
  release (Resets).
- Each side of the TX FIFO holds its FIFO logic until the other side has
  seen it leave reset, which adds a synchronizer round trip to the time from
  a reset release to the tx side's first read or the core's first
  ``drain_done`` (Resets).
- West ready counts the entries that the half chosen in a cycle frees as
  free in that cycle, so behind a full window the first west transfer after
  an ack sampled at edge a can take place at edge a+3, where it was a+4, and
  every half carries a line at 8 entries too while reads are queued (Core
  pipeline).
- The status word and the status address have no reset, so a status read
  cut by ``core_rst_n`` returns either exactly the value sampled before the
  reset or the reset value (Crossings).

Beside these, the replay engine's pointer test compares the replay pointer
with each case of the new oldest number in parallel with the accept logic,
with the same function, so that the read decision meets timing in the new
layout (Replay and acknowledgement).

Changes since release 2.0
-------------------------

Release 2.1 has the function, outline, pins and pin order, power grid, clock
plan, constraints, spare rule and border budgets of release 2.0. Against it:

- Synthesis builds every unit at its highest effort, which recovers area on
  paths with slack.
- Each macro's tied pins share one tie cell, which stands in front of the
  pin face, where the layout gave every pin one of its own.
- A spare flop on core_clk takes its branch, free or gated, again from the
  flops around it after the main placement (Spare cells).
- The starting utilization, the cells at placement and at sign-off, and the
  spare flops' neighbours are checked, and the targets that are not met stand
  open with their figures.

Changes since release 1.1
-------------------------

Release 2.0 has the floorplan, macro placement, pins and pin order, power
grid, clock plan and constraints of release 1.1, and the outline of
183.546 x 238.680 um. Against release 1.1:

- The replay unit counts the acks and naks that the window logic ignores, in
  WINDOW_ERRORS (Replay and acknowledgement), which release 1.2 added as an
  ECO on the 1.1 layout.
- Every unit is synthesized once, alone, with the ports of its text, to the
  committed border budgets, so that a late change inside one unit leaves the
  netlists of the others as they were.
- 89 groups of spare cells, placed after the power grid and fixed, serve
  metal-only fixes (Spare cells).
- The core is no longer sized from the netlist's area. The netlist and the
  spares fill 63.9% of it at the start of placement, against the 62% that
  sized it.
