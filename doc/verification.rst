Verification plan
=================

``fpk_top`` is tested at its ports by one self-checking testbench,
``fpk_tb``, written from the specification (Lifeline-FPK transmit flit
packer) and the interface specification (fpk_top interface) alone. The
bench plays every neighbour of the block:

- the DRAM controller on the west port, which offers NDR headers and DRS
  headers with random lines and holds valid and the payload until the
  transfer;
- the receive link layer on the north port, which acknowledges received
  flits, injects naks as if it had seen a CRC error, asks for
  acknowledgements to be sent and returns credits;
- the PHY on the east port, which takes one half per ``pipe_tx_clk`` cycle;
- the register master on the south port, which follows the request and
  acknowledge rules of the interface specification.

The reference model (package ``fpk_ref_pkg``) is the far-end receiver and
the scoreboard. It rebuilds each flit from its two halves in the lane order,
checks it, runs the receiver's sequence check and compares every delivered
NDR header and every DRS header and line with what the west port accepted.
Each run takes its core_clk period from ``+period_ns`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends every run with
``BENCH FAIL`` if it overruns, and a run stops after 40 errors so that the
first ones stay readable. The first flit that fails a CRC, FEC or packing
check is printed whole.

Clocks are core_clk at ``+period_ns`` (0.952 ns), pclk at 1.0 ns and
cfg_clk at 5.0 ns, each started at a random phase. ``scan_mode``,
``scan_en`` and ``scan_in`` are held at 0, and so is scan_clk except in the
second pass of ``+test=regs``, where it runs at 10 ns. Inputs change 0.2 ns after their
core_clk edge (1 ns after cfg_clk), because flops on the derived clocks
inside the block would otherwise see a same-edge change. ``+seed=N`` picks
the random stream (default 1). The bench uses its own generator, so a run
repeats exactly in both simulators.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check, every tx_clk cycle unless stated
     - Rule
   * - ``pipe_tx_start`` is high on every first half and low on every
       second half, with no gap inside a flit
     - interface, East port
   * - An idle-type flit equals the idle flit computed from the layout,
       CRC and FEC rules; the first flit after tx_rst_n release is idle
     - specification, Idle flit; interface, East port
   * - Half A and half B CRCs, and both check bytes of the three FEC
       codewords (recomputed, and the syndromes at 1 and alpha are zero)
     - specification, CRC and FEC
   * - Header type, reserved bits and command; the slots are decoded by
       their format bytes, the flit is rebuilt by the packing rules and must
       equal the received flit byte for byte (unused bytes zero, DRS only at
       slot 0 or slot 8 with its chunks in slots 1 to 4 or 9 to 12, NDR
       positions filled in age order, slot 7 empty)
     - specification, Flit layout, Header slots, Packing rules
   * - Sequence check: SEQ numbers and the implicit number of ACK flits must
       follow on, a backward jump needs an earlier nak or tx_rst_n and must
       start inside the window, duplicates must be SEQ and equal to the
       original apart from header and CRC, and a forward jump may only skip
       acknowledged flits
     - specification, Replay and acknowledgement; interface, North and
       East ports
   * - No new flit with 128 flits unacknowledged
     - specification, Replay and acknowledgement
   * - Every accepted NDR and DRS leaves exactly once, NDRs in acceptance
       order and DRSs in acceptance order, with the right line
     - interface, West port
   * - A half with fewer than four NDRs leaves no NDR waiting that was
       surely ready at its choice: one accepted no later than a cycle
       after a DRS that the same or an earlier half carries, or a cycle
       before a release of the full window
     - specification, Core pipeline, Latency
   * - ``mc_ndr_ready`` equals ``mc_drs_ready``, and behind a full window,
       where no pool entry is released or the first flits after an ack
       free their entries, ready follows the rule of the core pipeline
       cycle by cycle, with the entries of a half counted as free in the
       cycle of its choice and ``POOL_ENTRIES`` as the bench's parameter
       gives it
     - specification, Core pipeline; interface, West port
   * - After a nak of a flit already received, the replayed flit is
       preceded by at least two idle flits, because after the drain it
       crosses the drain_done synchronizer, stages B to W and the pointer
       synchronizer (the design gives five or more)
     - specification, Replay and acknowledgement, Drain
   * - Every ACK flit carries a requested number; at the end no request is
       left unsent (unless a drain could have lost it)
     - interface, North port
   * - Credits returned equal credits sent, counted on new flits only
     - interface, North port
   * - ``pipe_tx_clk`` high and low pulses are at least 500 ps; each high
       pulse is 0.5 ns or 1.0 ns, and ``pipe_tx_rate`` matches the rate of
       the cycle it is sent in; no rate change unless a CTRL write or
       tx_rst_n asked for it
     - interface, East port and Register port
   * - While tx_rst_n is low, the outputs are 0 from the first tx_clk edge
     - interface, East port
   * - ``mc_*_ready`` low whenever core_rst_n is low, checked at every edge
       and 1 ps after the fall; ``cfg_ack`` likewise for cfg_rst_n
     - interface, Resets
   * - ``cfg_ack`` high for one cycle only and only with ``cfg_req`` high
     - interface, Register port
   * - No output is unknown (in the four-state simulator)
     - outputs count in every cycle

Runs
----

Sign-off runs the ten entries below and the two of the next section in
Verilator. Together the twelve simulate about 225 us and take 9.3 s after
the build (the bench check of 2.0 took 44 s with the build), well inside the
40 s that sign-off allows for the runs, so the gate-level repeats stay
affordable. ``+test=window`` alone takes 75 us and 3.4 s of it. Sign-off
allows no more than twelve runs, so the checks added since release 2.1 went
into existing runs.

The bench has a parameter ``POOL_ENTRIES`` (40), which each run prints on
its first line. Sign-off keeps the bench from overriding the design's
parameters, so ``make bench-pool-8`` sets the design's through a second top
and runs all twelve in the four-state simulator with 8 entries. It fails if
a run does not pass at that size.

.. list-table::
   :header-rows: 1
   :widths: 12 48 25 15

   * - Run
     - What it does and checks beyond the common checks
     - Covers
     - Figures
   * - ``+test=workload``
     - DRS offered every cycle at 64 GT/s with acknowledgements flowing and
       a few acknowledgement requests and credits. After 800 ns the window
       opens on a flit start and runs 2.4 us over whole flits. Fails if a
       half in the window carries no line, or if the west port never
       pushed back. This run gives the activity for power. After that
       window, NDRs are offered in 30% and then 100% of cycles beside the
       DRSs, with an ack every 2 to 10 core cycles, and each mix is measured
       over 1.2 us: every half must still carry a line.
     - throughput; R6
     - ``lines_per_half``, ``workload_start_ns``, ``workload_end_ns``
   * - ``+test=latency``
     - 48 single responses, NDR and DRS in turn, each after the block has
       drained and idled for 60 ns to 100 ns, with the core clock stretched
       by a random 0 ps to 999 ps and a random number of cycles before the
       offer. Latency runs from the accepting core_clk edge to the
       ``pipe_tx_clk`` rising edge that launches the first half carrying the
       header. Fails above 8 core_clk plus 6 tx_clk cycles (13.62 ns).
     - Latency; R1 (single header from idle)
     - ``header_latency_ns``, ``ndr_latency_ns``, ``drs_latency_ns``
   * - ``+test=mixed``
     - 20 phases of random NDR and DRS rates (0% to 100% each) with random
       acknowledgement intervals, random acknowledgement requests and
       credits, then both ports saturated, then acknowledgements withheld
       for 600 ns. Fails if neither port, or the NDR port, never pushed
       back. Then six rounds fill the window with light NDR traffic so
       that launches stop with the pool nearly empty, fill the pool under
       the ready model with NDR and DRS mixes, and release the window
       (every half must then carry four NDRs while older ones wait). Two
       directed layouts follow, built from the allocation rule (NDR in the
       lowest free entry, DRS in the highest) with single-flit releases:
       three older NDRs in entries 8 to 10 and a younger one in entry 0,
       and four older NDRs in entries 8 to 11 with a younger one in entry
       34 among DRS entries. Two more follow for the age tree: an NDR in
       entry 10 whose older ready NDRs are those in entries 26 and 27 and
       one other, reached with twenty DRSs in entries 20 to 39 and six
       releases that rotate the NDRs below them, and an NDR in entry 22
       whose only older ready NDRs are in entries 28 and 29, reached with
       fourteen DRSs in entries 26 to 39 and ten releases, with the NDR
       for entry 22 taken between the two halves of a release. The four
       directed layouts need 40 entries and are left out at other sizes.
       Last, three release cases: the pool is filled behind a full window
       with DRSs alone (then an ack frees two flits) or NDRs alone (one
       flit, then two), and both ports offer through the release. The
       first flit is launched at edge 2 after the ack, and each later one
       as soon as an NDR or a DRS is ready for it (back to back at 40
       entries, so halves at edges 2 to 2k+1). Each half frees one DRS and
       the oldest four ready NDRs, the responses taken since the ack
       included (an NDR from two edges after its transfer, a DRS from
       three), and the ready model counts them as free in the cycle of
       the half's choice. Ready can then be high from edge 2 and the first
       transfer can take place at edge 3. Fails if the ready threshold was
       never met with exactly one response in I0, or never with ready low
       and a pair in I0.
     - packing rules under mixed load, pool full, ready rule, NDR rank,
       pool release edge; R6, R13
     -
   * - ``+test=nak``
     - Under full load: a nak of an older unacknowledged flit (time to the
       first replayed half reported), a nak during that replay naming a flit
       already replayed, a nak of the receiver's next expected flit, an ack
       and a nak of one number in one cycle (ignored), an ack a with a nak
       a+1 in one cycle (replays), a nak of the oldest flit followed by an
       ack halfway through the window (the replay skips ahead) and an ack
       of the last received flit, naks and acks outside the window
       (ignored), then 128 unacknowledged flits (new flits must stop at
       exactly 128), 300 credit pulses of 255 while stalled (the next new
       flit must return 65,535), an acknowledgement request and a nak with
       the window full. Ends with NAK_COUNT, SEQ_STATE and FLIT_COUNT
       against the model.
     - Replay and acknowledgement; R10, R15
     - ``nak_replay_ns``
   * - ``+test=rate``
     - With traffic, CTRL writes 64 to 32 and back, a write of 32 then 64
       back to back (the second acknowledgement must come after the first
       32 GT/s cycle), a rewrite of the rate in effect (no change allowed),
       and STATUS reads. At 32 GT/s, a nak of about 100 flits whose replay
       fills the FIFO while new traffic waits, then eight bursts that fill
       the pool with DRS entries in scattered order, each drained to
       empty.
     - rate switch; R16
     -
   * - ``+test=resets``
     - core_rst_n alone mid-traffic with responses held on both west
       interfaces and an acknowledgement request and credit in the first
       ready cycle, then a stale ack (500) and nak 0, which must replay;
       tx_rst_n alone mid-burst with flits unacknowledged; cfg_rst_n alone
       with a request raised during it; all three together at their minimum
       lengths; core_rst_n at eight phases of a core cycle with both west
       transfers pending; cfg_rst_n in each of eight cycles of a register
       access; tx_rst_n at four phases of a flit; tx_rst_n at 32 GT/s. Then
       core_rst_n under full load with acknowledgement requests in about one
       cycle of four, 8 times at 64 GT/s about 1 us apart, so that the FIFO
       has filled, and 12 times at 32 GT/s, each at one of eight phases of
       a flit. No flit of the old link may follow the release. Last, with
       traffic stopped, 8 core resets at each rate at eight phases of a
       flit, each after three new flits have left the FIFO and with one NDR
       offered through the reset. Its flit must start on ``pipe_tx`` within
       13 core_clk plus 11 tx_clk periods of the release (23.38 ns at
       64 GT/s, 34.38 ns at 32 GT/s). The FIFO pointers keep their values,
       so the first drain has nothing to step, and the bound is made of the
       two edges of the reset synchronizer, the edge that raises
       ``drain_request``, the handshake there and back (three tx_clk and two
       core_clk edges each way, one core_clk edge between), the launch edge,
       four edges to the pointer advance, and five tx_clk edges for the
       pointer crossing, the flit boundary and the output register. A write
       pointer that core_rst_n reset alone would restart from 0 at every
       reset, and the four flits of each case would leave 60 drain steps.
     - Resets; R3, R4, R7
     -
   * - ``+test=wake``
     - From idle with the core clock stopped: a credit pulse (one new flit
       with the 5 credits), an acknowledgement request (sent), a FLIT_COUNT
       read (acknowledged, right value), a nak of the one unacknowledged
       flit (replayed), the same nak at eight offsets from -3 to +4 cycles
       around the acceptance of a lone NDR, so that the replay starts while
       that flit is being launched, a nak naming next (no flit sent, and the next new
       flit is SEQ), tx_rst_n with everything acknowledged (no flit at all)
       and with one flit unacknowledged (that flit alone is sent again).
     - Idle and clock gating; R2, R14
     -
   * - ``+test=cdc``
     - Under heavy traffic, twelve resets: core_rst_n alone, tx_rst_n alone
       and both, each at four phases of a flit across the pointer crossing,
       at their minimum lengths plus up to 10 ns. Traffic and every check
       continue across them. Then acknowledgements stop four times until
       the window is full and traffic runs on behind it for 260 ns, the
       third time with a tx_rst_n that replays the whole window. The free
       cycles there carry the stale events at next, and the run fails with
       fewer than 50 acks of next or 50 naks past next in free cycles
       (printed as ``COUNT cdc_acks_of_next`` and ``COUNT
       cdc_naks_past_next``). Between the two parts, core_rst_n is asserted
       0 to 6 ns after a tx_rst_n release, in 25 steps of 0.25 ns, while the
       core may still see the tx side in reset: once with a nak 6 to 20 ns
       before the tx reset, so that a replay is pending, and once after
       about ten flits written, sent and acknowledged. Every flit must be
       well formed, and no acknowledged flit may be sent again.
     - Crossings, Resets; R3
     -
   * - ``+test=regs``
     - ID (also with address bits 1:0 set), reset values, unmapped
       addresses (read 0, writes ignored), writes to read-only registers,
       CTRL bits, FLIT_COUNT and SEQ_STATE read twelve times under load
       (monotonic, within the flits seen and 40 more), a nak inside and one
       outside the window, a CTRL write at address 005, cfg_rst_n alone at
       32 GT/s with traffic (no rate change, CTRL reads 0, RATE_ACTIVE
       reads 1), then counters at rest. Last, two passes of 1.4 us from
       all three resets, 1,785 ns apart (three periods of the clocks'
       common 595 ns), with traffic, stale events, requests and credits, a
       nak, register reads and a rate switch there and back. Every generator
       is reseeded and the bench's state cleared at each start. The second
       pass runs scan_clk at 10 ns with ``scan_mode`` at 0, and from 20 ns
       into the resets every ``pipe_tx`` half (value and time),
       west ready at each core_clk edge and ``cfg_ack``, with
       ``cfg_rdata`` in its cycles, must equal the first pass. Last, a
       FLIT_COUNT read races core_rst_n, which starts in every core_clk
       cycle from the rise of ``cfg_req`` to two cycles after ``cfg_ack``,
       at four phases of each (128 reads). Each must complete with the
       count before the reset or with 0. The simulation has no delays, so
       this part cannot show a word mixed from the two: it checks that
       every raced read completes with one of the two values, not the
       timing of the crossing.
     - Register port, Access rules, Scan; R8
     -
   * - ``+test=idle``
     - Link up with no traffic for 2 us from a random clock phase. Every
       half must be part of the idle flit.
     - idle power window; R1
     - ``idle_start_ns``, ``idle_end_ns``

Release 1.2 runs
----------------

Release 1.2 added two runs to the ten above, and release 2.0, which folds
WINDOW_ERRORS into the RTL, keeps them. Sign-off allows twelve runs, so the
checks that release 2.0 adds go into existing runs. In release 1.2 the
twelve took 5 to 8 s after the build (5.1 s in the recorded run of e24d303,
8.1 s in the function run of 283711e on a loaded machine).

.. list-table::
   :header-rows: 1
   :widths: 12 63 25

   * - Run
     - What it does and checks beyond the common checks
     - Covers
   * - ``+test=window``
     - Acks and naks at the window's edge and far outside it, R19's cases A
       and B, a nak inside the range that the same cycle's ack frees, the
       reset-interval case with the first flit's command, each count
       wrapping from 65,535 to 0, each reset alone, and events while the
       core clock is stopped at idle. WINDOW_ERRORS is read while both
       counts rise every cycle, and each read must equal the model's pair
       after one single core_clk edge between the request and the
       acknowledge. Then one core reset for each edge from the release to
       the first edge with a west ready high, with one ack and one nak on
       that edge alone: an event on the two edges that the reset
       synchronizer takes leaves no trace, and from the third edge on it
       counts as the reset-interval rules say. West ready must stay low
       through the third edge. These cases and the reset-interval case run
       at 32 GT/s, where the first drain cannot complete within two
       core_clk and two tx_clk periods (5.9 ns) of the release, and each
       case checks that its last event was sampled before that time.
       Then acknowledgement requests (number 77) and credits (200) on every
       edge from the fall of core_rst_n to the second edge after its
       release: no flit may follow them, FLIT_COUNT, SEQ_STATE and
       WINDOW_ERRORS must read 0 and the first new flit, launched by a
       credit of 3, must be SEQ 0 returning 3 credits. Last, two core
       resets released on a rising edge (edge 0), ahead of it and behind
       it in the same time step, with ack 1023 on edges 0 to 4, nak 0 on
       edges 0 to 2 and nak 1 on edges 3 and 4 (see below).
     - WINDOW_ERRORS, North port, Resets; R19, R20
   * - ``+test=corners``
     - Replay corner cases. At least 80 flits are left unacknowledged, a
       nak names the oldest and, a set number of cycles after the first
       replayed flit is seen, an ack frees the whole window. At most 32
       replayed flits may start on ``pipe_tx`` after the edge that samples
       the ack. This is done twice at 64 GT/s (5 flits follow) and eight
       times at 32 GT/s, 100 to 114 cycles after the first replayed flit,
       where the FIFO is full and 31 or 32 follow. Then 24 times a second
       nak of the same flit 1 to 24 cycles after the first, so that one
       lands at the end of the drain: every flit from the nak to the newest
       must be sent again, as SEQ and in order.
     - Replay and acknowledgement

In the random runs (``mixed``, ``rate``, ``cdc``) the far end also sends
stale acks and naks from generators of their own, so the rest of a run's
stimulus does not move. A stale number falls far behind the window or just
below the oldest flit. In free cycles where the model knows next exactly
(a full window, or nothing accepted, waiting or offered), an ack of next or
a nak one past next is sent as well. The model counts every ignored event,
and the register must equal its counts at the end of each run. With seed 1,
``mixed`` sent 15 acks and 21 naks just below the oldest flit, and 44 acks
of next and 46 naks past it in 356 free cycles with next known, and
``rate`` 32, 34, 4 and 11 in 65 such cycles. In ``cdc`` the traffic never
stops, so next is known only behind the full windows of its last part,
which gave 27, 35, 113 and 162 in 1,242 such cycles (release 1.2 had 1 ack
and 1 nak at next, in 5).

Release on a rising edge
~~~~~~~~~~~~~~~~~~~~~~~~

The core clock generator releases core_rst_n in the time step of a rising
edge, either before it sets core_clk (the synchronizer's first stage sees
the release) or after a zero delay behind it (the stage misses it). Both are
releases on the edge, which the interface counts as the first after the
release. The bench judges the events of edges 0 to 4 itself and accepts
exactly two outcomes:

- capture from edge 2: west ready first high on edge 3, ACK_IGNORED 3 and
  NAK_IGNORED 2, and the first new flit SEQ 0, since the nak 0 of edge 2
  named next;
- capture from edge 3: west ready first high on edge 4, ACK_IGNORED 2 and
  NAK_IGNORED 2, and the first new flit carrying the acknowledgement that
  the bench then requests.

The capture edge is taken from the ready edge, so ready on any other edge,
or counts and a first flit that do not match it, fail. In both simulators
the release ahead of the edge gives the first outcome and the one behind it
the second.

Mutants of other draws
~~~~~~~~~~~~~~~~~~~~~~

With ``--seed 2`` and ``--seed 3`` the mutant check draws other mutants.
``+test=corners`` catches two that survived before (``pointer_freed``
stuck at 0, and the drain request restarted while one is pending), and two
layouts of ``+test=mixed`` catch the age tree nodes of seeds 2 and 3. The
survivors left, all in release 1.1 logic, are below; the release 2.0 bench
also catches the ``room_two`` mutant (seed 3, entry 107, in the ``mixed``
run) and the test clock mux mutant (seed 3, entry 5, in the ``regs`` run).
Seed 2 (26 of 30, 17 of 20 in control), seed 3 (27 of 30, 18 of 20) and the
default draw pass.

Each age tree mutant changes one term of one merge node in the rank tree
of one entry. It shows only at a choice where that entry holds a ready NDR
and the older ready NDRs fall on the node's leaves in one way.

.. list-table::
   :header-rows: 1
   :widths: 14 30 38 18

   * - Draw
     - Change
     - Older ready NDRs at a choice that show it
     - Result
   * - seed 3, entry 10
     - node over entries 24 to 27, ``a[1]`` inverted in ``a[1] & b[1]``
       of count bit 3
     - in entries 26 and 27 and at most one other, or in entries 24 to 27
       and no other
     - caught by ``+test=mixed``
   * - seed 2, entry 22
     - node over entries 28 to 31, ``b[0]`` inverted in ``a[1] & b[0]``
       of count bit 2
     - in entries 28 and 29, with at most one in entries 30 and 31 and at
       most one elsewhere
     - caught by ``+test=mixed``

The bench can lay out the pool only through the allocation rule, with
responses offered behind a full window and flits released one at a time.
An NDR takes entry 10 only while entries 0 to 9 are occupied, and entry 0
never holds a DRS. The NDRs in those entries are older than the new one,
so all but one of them must leave before the choice while the two in
entries 26 and 27 stay, and a choice releases the four oldest ready NDRs
at once. The same holds for entry 22, with entries 0 to 21 below it and
the pair in entries 28 and 29.

The layout search (``make pool-layout-search``) looks for such sequences
on a model of the allocation and release rules: an NDR takes the lowest
free entry and a DRS the highest, and each half releases the four oldest
NDRs and the oldest DRS. After a fixed number of DRSs it searches breadth
first over the number of NDRs offered (0 to 12) before each single-flit
release, and tries a few endings that offer the older pair and the late
NDRs. The sequences it found are below (offers of NDRs, releases marked
L), and ``+test=mixed`` plays both.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Entry
     - Sequence
     - Search
   * - 10
     - 20 DRSs, L, 11 L 10 L 10 L 12 L 12 L 9 L 8, then 2 L 2 L L L
     - 6 releases, 30,000 layouts, 4 s
   * - 22
     - 14 DRSs, L, 11 L 12 L 12 L 12 L 6 L 12 L 11 L L 12 L 12, then 2,
       a release with one NDR taken between its halves, 1 L L L
     - 10 releases, 36 million layouts, 19 min, 7.8 GB

For entry 22 the search found nothing within 9 releases, and with endings
of whole releases alone nothing within 8. The sequence found needs the NDR
for entry 22 to be taken in the cycle of half B's choice, so that its
entry is chosen after half A has freed entry 22 and before half B frees
entries below it. The bench arms that offer four core_clk edges after it
queues the ack, which puts the transfer one edge after the launch. The
bench cannot see the launch at the ports, so a change of the latency from
ack to launch would lose the layout without failing the run.

On the RTL, a copy of the select that compared the mutated rank with the
true one reported both layouts (entry 10 at 11,435 ns, rank 3 and mutated
4; entry 22 at 12,785 ns, rank 2 and mutated 3) while the unmutated bench
passed. Copies with the mutations failed the run:

.. code-block:: text

   BENCH ERROR at 11443.899 ns: flit 16 half A carries 3 NDRs while NDR 1bbdd6170542, accepted at 11342.259 ns, waits
   BENCH ERROR at 12793.899 ns: half B: NDR position 3 used while position 2 is empty

With the offer armed three, five, six, seven or eight edges after the ack,
the entry 22 layout was not reached, and with six the mutated copy passed.
With the bench of ae78374, sign-off's mutant check catches both mutants in
``test=mixed``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why the bench does not catch it
   * - Age tree, term of entry 39
     - Entry 39 never holds an NDR: the ready rule keeps at least two
       entries free when an NDR's entry is chosen, and the lowest free
       entry is taken.
   * - Staging line counter, increment or reset value with one bit stuck
     - The counter still cycles through 64 or more distinct lines, more
       than the 40 DRS entries in use, and each entry reads by its own line
       number.
   * - Staging slice write enable stuck at 1
     - The extra writes go only to the next line handed out, which no entry
       holds yet.
   * - Pool age cell written when an NDR and a DRS arrive together
     - These cells order an NDR against a DRS, which no reader uses, and the
       cell is written again with either entry.
   * - ``half_pending`` without ``half_b_q``
     - ``half_b_q`` implies ``pick_valid_q``, so the term is redundant.
   * - ``write_valid`` inverted in the in-flight retire
     - The FIFO room margin moves, as for the two retire mutants above; no
       overflow or check failure in 3 us of saturated traffic at each rate.
   * - FIFO wake with ``tx_in_reset`` stuck at 1
     - The core clock gate never closes, which costs power only. The idle
       power check of a release would show it; the bench cannot.
   * - ``room_two`` threshold with both ingress registers full
     - Ready stays low one cycle longer, only when a release meets a pair
       arriving as ready falls. Caught since release 2.0, whose interface
       gives the edge of a release: a copy of the RTL with this threshold
       one lower fails the first release case of ``+test=mixed`` (west
       ready 0 after a cycle with 38 responses held and ready 0, where the
       rule gives 1). The seed 3 draw (entry 107) is now caught by
       ``+test=mixed``.
   * - Register port test clock mux select stuck at 1
     - cfg_clk is then ORed with scan_clk. Caught since release 2.0 by the
       second pass of ``+test=regs``, which runs scan_clk: a copy of the
       RTL whose register clock is cfg_clk ORed with scan_clk fails there,
       first with a ``cfg_ack`` that differs 554 ns into the pass, and the
       seed 3 draw (entry 5) is now caught by ``+test=regs``.

For each survivor above but the retire, the ``room_two`` and the test
clock mux mutants, a copy of the bench that prints a signature of every
port gave the same traces in all twelve runs as the unmutated design.

Four-state checks
-----------------

``fpk_xcheck_tb`` runs in the four-state simulator: all resets are asserted,
released, one NDR, one DRS and one register read follow, and
``mc_ndr_ready``, ``mc_drs_ready``, ``cfg_ack``, ``pipe_tx_clk``,
``pipe_tx_start`` and ``pipe_tx_rate`` are sampled from 20 ns into the reset
to the end. An unknown value fails the run with an error, so the simulator
exits with status 1. A copy of the bench that forced ``mc_ndr_ready`` to X
after reset failed as it should. ``fpk_tb`` also runs in the four-state
simulator, where its per-cycle checks reject unknown outputs.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

- Half-flit byte j is on ``pipe_tx_data[64*(j%16) + 8*(j/16) +: 8]`` for
  every flit, idle or not, as the interface specification gives it.
- ``pipe_tx_clk`` has the polarity of tx_clk. The bench samples the outputs
  on its falling edge, which in a simulation without delays gives the values
  that the PHY takes at the next rising edge (integration notes, Forwarded
  clock). Latency ends at the rising edge that launches the half.
- ``pipe_tx_rate`` carries the new value in the first cycle whose high pulse
  comes from the new clock.
- North events are sent in the first cycle in which a west ready is high
  again after core_rst_n, except in the reset cases of ``+test=window``.
- The receiver naks only numbers it has received, or its next expected
  number where the FIFO is known to hold launched flits. It stops
  acknowledging while it is behind a replay.
- An acknowledgement carried by a flit answers the oldest request with that
  number, since carried numbers follow the requests in order.
- The NDR that a half can take is any NDR accepted two or more cycles
  before its choice at S, and a half that carries a DRS accepted at edge e
  was chosen at edge e+3 or later (Latency).
- A flit launched behind a full window takes one DRS in each half while
  the pointer finds DRS entries, so the release cases fill the pool with one
  kind only.
- Outputs equal "at the same time" to the picosecond, from 20 ns into the
  resets that start a scan clock pass, and ``cfg_rdata`` only in the cycles
  of ``cfg_ack``, where the interface defines it.

Mutants left alive
------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic. The ones the bench does not catch change nothing that the
specification defines at the ports. With the release 2.2 bench, the whole
sign-off run of 65804b9 covers 560 of 560 lines and 218 of 218 branches and
catches 29 of 30 mutants (one set aside) and 17 of 20 in control logic. Its
four survivors fall in the four rows below, one in each, with the numbers
that the check gives them.

The write pointer reset by core_rst_n alone (101, ``tx_in_reset`` stuck at
1 in the reset term of ``write_gray_q``) is caught by the bound on the first
new flit after a core reset in ``+test=resets``. The tx side's own drain
keeps the flits of the old link out, and the mutant lengthens only the
drain after the release (the resets row gives the bound and how it is made
up).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port test can see it
   * - staging line counter, low bit stuck at 1 (14)
     - The counter then cycles through 64 odd lines. DRS entries leave in
       arrival order and never number more than ``POOL_ENTRIES`` (40), so
       a line is read before 64 later lines are written and is never
       overwritten.
   * - ``pick_second_q`` without its reset (96)
     - It copies the half B flag of stage S every cycle and both are
       reset together, so it differs for one cycle inside the reset, when
       stages B to W are held and nothing reaches the FIFO.
   * - ``sending_q`` left out of the launch condition (97)
     - While a replay is sent, launches are already held by the replay
       halves in flight, and once the replay waits for FIFO room the
       room for a whole new flit is missing too. The 32 GT/s replay in the
       rate run shows no change at the ports.
   * - in-flight retire with ``write_valid && write_second`` stuck at 1
       (108)
     - The count of new flits in flight then falls in every cycle in which
       stage W writes no replayed half, so it runs through its eight values
       whatever is in flight. The room rule keeps up to seven flits more
       margin than it should, or in the worst case two less, which would
       need the tx side to read nothing for about six core cycles with the
       FIFO nearly full. Under load the FIFO stays deep enough that the tx
       side never waits, and the specification bounds the queue only from
       above. A copy of the RTL that counted the unread flits at every
       half A write found at most 28 with the mutant in the twelve runs,
       and 30 without it.

Planted faults
--------------

Sign-off's faults check plants each fault of the configuration's FAULTS
section in a copy of the tree and its build. It first runs the command on a
clean copy, where it must pass, then on the damaged copy, where it must fail
and print the expected message. The damage scripts and patches are in
tests/cases. Every own check has at least one fault, and two faults come from
the design itself.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Planted as
     - Caught by, with the message seen
   * - ``slvt_cells_swapped``
     - every third RVT cell of the routed DEF swapped for its SLVT twin
     - ``make slvt-share``: SLVT share 38.7%, limit 25%: FAIL
   * - ``scan_flop_skipped``
     - in the routed netlist, the eleventh flop of chain 0
       (``ndr_header_q[12]``) is bypassed, so the chain is one flop shorter
       than the stitch report
     - ``make scan-flush``: 36 of 1048 bits wrong
   * - ``scan_flop_unchained``
     - the same bypass in the placed database, with the skipped flop's scan
       input left open
     - ``make layout-check``: every scan flop on a chain, 1 of 7496 left out
       (and chains of 467 to 469 flops)
   * - ``macro_turned``
     - the first macro of the floorplan database turned to R90
     - ``make layout-check``: u_replay/u_buffer_0/u_macro turned R90
   * - ``late_clock_sink``
     - four buffers before the clock pin of ``write_gray_q[0]`` in the final
       database
     - ``make clock-tree``: core_clk skew 102.6 ps at func_64g, slow corner,
       over 60
   * - ``gray_bit_delayed``
     - 24 buffers before the first synchronizer stage of write pointer bit 2
     - ``make gray-spread``: spread 685.5 ps at func_64g, slow corner, limit
       400
   * - ``phase_register_without_reset``
     - patch that removes the reset of the flit phase register of the PIPE
       output
     - ``make xcheck``: XCHECK FAIL, 1030 unknown control output samples
   * - ``root_clock_gate_open``
     - enable of the root clock gate moved to a tie-high net in the routed DEF
     - ``make idle-power``, at a release only: idle standard-cell power
       28.1% of the workload's (7.8% when clean), limit 15%
   * - ``crc_gate_inverted``
     - one XOR gate of the CRC tree (``u_crc``) in the synthesized netlist
       turned into an XNOR
     - ``make equivalence``: FAIL, a difference was found, at the data pin of
       a replay macro that stores stage C bit 1018 (a CRC byte of half A)
   * - ``supply_pins_on_m6``
     - the abstract's VDD and VSS shapes moved from M7 to M6, as the supply
       pins of the first release were
     - ``make abstract-check``: VDD has no shape on M7 (only M6), and VSS
       the same
   * - ``supply_pins_covered``
     - the abstract's M7 obstruction over the whole die again, supply pins
       included
     - ``make abstract-check``: VDD, 24 of 24 M7 shapes covered by an
       obstruction, and VSS the same
   * - ``forwarded_clock_arc_removed``
     - the arcs from pclk to ``pipe_tx_clk`` taken out of both func_32g
       models
     - ``make liberty-check``: FAIL func_32g slow and fast, 4 misses each,
       no late or early arc in the model at either edge of ``pipe_tx_clk``
   * - ``liberty_model_underated``
     - the timing models written with the derates taken off, at a release
       only
     - ``make liberty-check``: FAIL func_64g, setup and hold arcs away from
       the block's own timing
   * - ``txfifo_pointers_binary``
     - patch in which the TX FIFO pointers cross in binary
     - bench, nine of the ten runs (all but ``test=idle``): the Gray code
       assertion in ``fpk_txfifo``
   * - ``fec_check_bytes_r12``
     - patch that puts codeword c's check bytes at flit bytes 250+c and
       253+c, the layout before design review R12
     - bench, nine of the ten runs (all but ``test=idle``, whose idle flit
       is a constant of the PIPE output): the receiver model's FEC check of
       codeword 0

The figures come from two runs of ``signoff run signoff/fpk_top.toml --only
faults -j 4`` on the build of the routed layout. The first planted every
fault, the idle power one included before it was marked for releases, and
took 1490 s, most of it in the two power runs of each copy. The second ran
on the final section, without the idle power fault, in 289 s. In both, the
clean copies passed every command and every fault was caught.

The equivalence, abstract and forwarded clock faults came later. A third run
of the faults check on the build of the layout with M7 supply pins planted the
13 faults that every run plants, in 223 s, and caught each of them. The rows
of the new faults give its messages.

Nothing caught the binary pointers at first. Sign-off does not judge Gray
coding, and the zero-delay bench passed all 16 items with the patch, because
both sides of the crossing agree on the code. We added an immediate assertion
to ``fpk_txfifo`` that each crossing pointer changes in at most one bit at
every advance. Synthesis ignores it (the netlist with and without it is
identical), and the bench, coverage (100% of lines and branches) and mutant
figures (29 of 30, 16 of 20 in control logic) are unchanged in the run
``--only lock,design,bench,coverage,mutants -j 6``.

The clock tree and Gray spread faults read the flow's extracted parasitics
(``CHECKS_SPEF``), because the extractor refuses a routed database with
unrouted nets, and the inserted buffers have no wires. These faults therefore
do not exercise the extraction step of the two checks.

Checks added in release 2.0
---------------------------

Each check below was shown failing once on a copy of the RTL or the bench
that breaks it. The copies were made by hand and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check, run
     - Copy
     - Failure seen
   * - stale events at next, ``cdc``
     - the four stalls behind a full window left out
     - 1 ack of next and 1 nak past next in free cycles, at least 50 of
       each wanted
   * - release on a rising edge, ``window``
     - ack and nak capture registers loading during the reset
     - ACK_IGNORED 4 where ready on edge 3 allows 3 (ahead), and 3 where
       edge 4 allows 2 (behind), with a SEQ first flit
   * - requests and credits inside a core reset, ``window``
     - acknowledgement request and credit capture registers loading during
       the reset
     - flit 0 carries ACK 77, which was never requested, one new flit where
       none was expected, FLIT_COUNT 1, first flit returning 203 credits
   * - scan_clk pass, ``regs``
     - register port clock ORed with scan_clk
     - ``cfg_ack`` and then ``pipe_tx`` halves differ from the first pass
   * - 32 flits after an ack that ends a replay, ``corners``
     - replay read allowed with the FIFO free count equal to the flits in
       flight
     - 33 replayed flits after the ack, in four of the eight 32 GT/s cases
   * - pool release edge, ``mixed``
     - released entries counted one cycle longer, or no longer counted in
       their choice cycle
     - west ready against the ready rule, from the first release case on;
       the late copy also never meets the pair threshold
   * - pair threshold under the ready rule, ``mixed``
     - ``room_two`` with two responses in I0 one entry lower
     - west ready 0 after a cycle with 38 responses held and ready 0

Release 2.0 removes four weaknesses of release 1.2: the ``cdc`` run had
next known in 5 free cycles only, no release of core_rst_n fell on a
core_clk edge, no acknowledgement request or credit was sent inside a core
reset, and the replay after an ack of the whole window was bounded at 35
flits counted from a few cycles after the ack. It also checks two behaviours
that the interface did not give before (the edge of a pool release and
scan_clk in the functional modes).

Weaknesses
----------

- The bench cannot see the root clock gate, so "with the core clock stopped"
  means idle for at least 60 ns.
- Back-pressure is checked to occur, but the packing efficiency of mixed
  traffic is not measured beyond the rules.
- The acknowledgement and credit return carried by new flits is checked for
  value, not for being taken by the very next flit launched.
- Leftover replay allowances expire after 2 us (tx_rst_n) or 3 us (nak), so
  an unexplained replay shortly after a harmless nak could pass.
- The random start state of the design comes from the simulator, not from
  the bench.
- The idle power fault is planted only at a release, because its two power
  runs take about 12 minutes in each copy.
- The release on a rising edge takes its two outcomes from the simulator's
  ordering inside one time step. Both are allowed, so a design that always
  took the extra synchronizer edge would pass, as the interface permits.
- Acknowledgement requests and credits inside a core reset are sent only
  with a release between edges. With a release on an edge, the third edge
  is not surely in reset, and a later request would hide a captured one.
- The pool release edge is checked only behind a full window, for the first
  one or two flits after an ack, with a pool of DRSs alone or NDRs alone.
  Releases of mixed halves and releases in flowing traffic are not timed,
  because the model would need the slot choice of each half.
- The 32-flit bound after an ack that ends a replay is reached only at
  32 GT/s. At 64 GT/s the FIFO does not fill, and 5 flits follow.
- The stale events at next in ``cdc`` come from stalls behind a full
  window. While traffic flows, next is not known to the model and none is
  sent.
- The first new flit after core_rst_n is timed only with the FIFO empty at
  the reset. With flits queued, the drain after the release depends on how
  many of them the tx side stepped through during the reset, which the
  bench cannot see, so there only the absence of old flits is checked.
- The scan_clk pass covers one 1.4 us scenario at one scan_clk period and
  phase. ``scan_en`` and ``scan_in`` are not driven in the functional
  modes, and ``scan_out``, which the inserted chains drive in the netlist,
  is not compared.
