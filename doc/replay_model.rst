Replay protocol models
======================

The flit packer keeps every sent flit in the replay buffer until the far end
acknowledges it, and resends from a nak'd sequence number after draining the
transmit FIFO. We checked this protocol with the Murphi model checker Rumur
before writing the RTL, in two models:

* ``replay_link`` covers the packer, transmit FIFO, link, receiver and return
  channel at message level.
* ``replay_pipeline`` covers the packer pipeline (stages S, B, C and W), the
  replay engine, the ack/nak capture register and the FIFO fill, cycle by
  cycle.

``make model`` generates a verifier from each model, compiles it with
``cc -O2 -mcx16`` and runs it on four threads with a five-minute limit. It
fails when a verifier reports an error or a deadlock, or does not finish. The
pipeline model is run twice, with a two-flit and with a one-flit FIFO. Rumur
is taken from the Debian package ``rumur``.

Rules that the models needed beyond the specification are switched by
constants at the top of each model (``CLAMP_REPLAY_ON_ACK`` and so on). They
are all true in the checked models. Setting one to false gives back the rule
as first written and reproduces its counterexample.

Sizes
-----

Sequence numbers are modelled modulo a small power of two, small enough that
they wrap many times within the search and large enough that the window
comparisons at both ends stay unambiguous.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - ``replay_link``
     - ``replay_pipeline``
   * - Sequence space
     - 1024
     - 8
     - 4
   * - Replay window (flits)
     - 128
     - 3
     - 2
   * - Replay buffer address
     - {seq[6:0], half}
     - by sequence number
     - {seq mod 2, half}
   * - Transmit FIFO
     - 32 flits
     - 2 flits
     - 2 flits, and 1 flit
   * - Flits on the link
     - n/a
     - 2
     - not modelled
   * - Ack/nak messages in flight
     - n/a
     - 2
     - capture register only

The receiver tells a duplicate from a flit ahead of it only if the numbers
within one window on either side of E are distinct, which needs
2 x window + 1 <= sequence space. Eight and three meet this with one number to
spare. In the pipeline model the window of two over a space of four makes
buffer addresses repeat every other flit and sequence numbers wrap every
fourth, as 128 and 1024 do in the design.

Message-level model
-------------------

The packer assigns the next sequence number to each new flit, writes it to
the FIFO and keeps its payload in the buffer. A new flit carries either SEQ
or ACK, chosen freely. Replayed flits always carry SEQ with their own number.
The link moves flits from the FIFO to the wire and may corrupt any of them.
The receiver is modelled as the far end expects:

* A corrupted flit is dropped, the receiver sends nak(E) and waits for a SEQ
  flit numbered E.
* A SEQ flit numbered E is accepted. One numbered up to a window below E is a
  duplicate and is dropped. One numbered up to a window above E is dropped
  while waiting, and is an error otherwise.
* An ACK flit is accepted as E unless the receiver is waiting.
* After accepting flits the receiver sends ack(E-1) at some later point, once
  per batch.

Every payload carries a ghost id, its position in the sending order since the
last reset. The user expects ids in order, so a duplicate, a loss or a
reordering stops on an assertion at delivery. Freeing a flit that the
receiver has not delivered stops on an assertion in the packer.

Properties checked:

* Every payload is delivered exactly once and in order.
* No flit is freed before it is delivered.
* The receiver never sees a number ahead of E unless it waits for a replay.
* An ack or nak sent before a core reset never frees or replays a flit after
  it.
* The replay pointer stays inside the window, and the buffer holds every
  unacknowledged flit.
* Neither a stuck state nor a state whose only moves stutter is reachable.
* Liveness: from every state, once corruption and resets stop, a state with
  an empty window, FIFO, link and channel and no replay is reachable.

Corruption and both resets may happen any number of times. A ghost ``calm``
flag can be set at any time to stop them for good. Liveness and deadlock are
judged in the calm copy of each state. Without it, a core reset is always
enabled and would hide any deadlock.

Pipeline model
--------------

One rule fires one clock cycle. Its parameters are that cycle's inputs:
rxl_ack and rxl_nak, a new flit offered by the host with its command, the link
taking a whole flit from the FIFO, tx_rst_n, and the end of a drain. The cycle
works in this order:

#. Apply the ack captured last cycle, then the captured nak against the
   updated window, then a transmit reset.
#. Capture this cycle's ack and nak.
#. The link takes a flit, and a running drain empties the FIFO.
#. Stage W writes the FIFO (unless a drain runs) and, for a host flit, the
   replay buffer at {seq, half}.
#. Stages move on. A replayed half gets SEQ and its own number in stage C.
#. The replay engine reads one half into stage B, or S passes its half to B.
#. Stage S launches half A of a new flit, or half B of the flit launched last
   cycle.

Acks and naks come from an abstract receiver: any number of a flit written to
the FIFO at least once, nak of the first flit not yet written, and ack or nak
of oldest-1 as out-of-window probes.

Properties checked:

* The replay never reads an entry that was not written (ghost tag per half).
* An ack never frees a flit that the replay still has to send.
* A host write never overwrites an unacknowledged entry, and the window
  counter never passes the window. This is the check that the window-full
  stall counts flits still in the pipeline.
* No host flit half is written to the FIFO twice.
* The FIFO never overflows and receives whole flits, half A then half B of
  the same number.
* No host flit enters the FIFO while a replay is pending or running.
* Replayed halves leave stage C with SEQ.
* The same deadlock and liveness checks as in the message-level model.

Decisions
---------

The specification is silent on these points. We chose as follows.

Message level:

* The receiver sends nak(E) for every corrupted flit, also while it already
  waits. With a single nak, a corrupted replay of E leaves both ends waiting.
* While waiting, the receiver drops SEQ flits ahead of E silently, since they
  are flits sent after the lost one.
* The receiver acks once per batch of accepted flits. It may send ack(E-1)
  together with nak(E).
* ack and nak in the same cycle are modelled as a nak followed in the channel
  by an ack and taken together, ack first.
* The return channel neither loses nor reorders messages. A receiver that has
  to send a nak into a full channel waits.
* Corruption has no count limit. Each flit is corrupted or not, freely, so no
  counter enters the state and every bounded pattern is covered.
* A transmit reset leaves flits already on the wire alone. A flit cut by the
  reset reaches the receiver as a corrupted flit.
* A core reset also drains the transmit FIFO, which is in the transmit
  domain and would otherwise send pre-reset flits with old numbers. Flits on
  the wire are lost with the far end's reset. Acks and naks in flight survive
  the reset and are delivered afterwards.

Pipeline:

* The window counter counts a flit from its launch at S. "Window full" means
  launched and unacknowledged flits equal the window.
* "FIFO space" at S is a credit check: FIFO fill plus all halves in S to W
  (and the half B still to come) plus two must fit in the FIFO.
* The link takes whole flits from the FIFO.
* The launch condition at S looks at registered state only. A flit launched
  in the cycle in which a nak is applied is part of the replay range and is
  discarded by the drain.
* Host halves in W are written to the replay buffer even while the drain
  discards their FIFO write, because the replay will read them.
* A replay request stops the replay engine at once, even between the two
  halves of a flit. The half A already read is discarded by the drain. We read
  "after the flit in progress" as the flit on the link.
* A nak and a transmit reset in the same cycle replay from the oldest
  unacknowledged flit.
* An ack that frees the flit whose half B is still to be read does not stop
  that half. The entry is intact because new flits wait for the replay.
* After a core reset every buffer entry counts as unwritten.

Rules added
-----------

Each of these is needed for the checks to pass. Each was found as a
counterexample against the rules as written. The directed tests for them are
described in Replay counterexamples.

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule
     - Found by
   * - ``CLAMP_REPLAY_ON_ACK``
     - An ack that frees the flit at which a pending or running replay would
       continue moves the replay pointer to the new oldest unacknowledged
       flit. If it frees the whole window, the replay ends.
     - both models
   * - ``NAK_NEXT_FORCES_SEQ``
     - nak(s) with s one past the newest flit sent is valid. It frees every
       flit, and the next new flit must carry SEQ.
     - ``replay_link``
   * - ``HOLD_NEW_AFTER_RESET``
     - After a core reset, new flits wait until every ack and nak from before
       the reset has been delivered or discarded (in the design, until the
       link-layer reset handshake has completed).
     - ``replay_link``
   * - ``DRAIN_WAITS_FOR_PIPELINE``
     - The drain completes only in a cycle in which stages S to W are empty.
       Until then it discards every FIFO write.
     - ``replay_pipeline``
   * - ``REPLAY_WAITS_FOR_FIFO``
     - A replay read stalls unless FIFO fill plus halves in B to W plus one
       fits in the FIFO.
     - ``replay_pipeline``, one-flit FIFO

``NAK_NEXT_FORCES_SEQ`` is also in the pipeline model, where it is not needed
because that model has no receiver. The rule that an ack or nak in
flight before a core reset is ignored, because the window is empty, holds only
until the first new flit is sent, hence ``HOLD_NEW_AFTER_RESET``.

Results
-------

Final runs, four threads, each with liveness checked:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``replay_link``
     - 2,669,300
     - 12,059,698
     - 27 s
   * - ``replay_pipeline``, 2-flit FIFO
     - 333,312
     - 6,628,128
     - 49 s
   * - ``replay_pipeline``, 1-flit FIFO
     - 301,600
     - 5,704,608
     - 44 s

All three report "No error found". ``make model`` takes about two minutes.

Larger pipeline models did not finish in five minutes. With a window of four
over eight sequence numbers the search passed 4.0 million states at 275 s.
With a window of three over six it explored 4.06 million states in 248 s, but
the liveness proof did not complete. We therefore check the pipeline at a
window of two.

Broken variants
---------------

Each model was run once with one rule deliberately broken, to see it
fail. These variants are not part of ``make model``.

``replay_link`` with replayed flits sent as ACK without a number (the known
fault in the replay header). On four threads Rumur printed ``deadlock`` after
1047 states. On one thread it printed::

   Assertion failed: ...: payload delivered out of order or twice

after 1575 states. In that trace flit 0 is delivered, a transmit reset
replays it with an implicit number, and the receiver accepts it as flit 1.

``replay_pipeline`` with the window-full stall comparing the flits written to
the FIFO instead of the flits launched at S. Rumur printed::

   write of out-of-range value into unacked within rule "cycle"

after 477 states. A third flit was launched into the two-flit window while
the first two were still in the pipeline.

What the models leave out
-------------------------

``replay_link``:

* Cycle timing, half flits and the pipeline (modelled by ``replay_pipeline``
  at a window of two).
* The ack number that an ACK flit carries for the reverse direction.
* Flow control by the receiver's user.
* Forward flits surviving a core reset, which we exclude by decision.

``replay_pipeline``:

* The receiver. Acks and naks are abstract, so delivery order and the
  receiver-side rules (``NAK_NEXT_FORCES_SEQ``, ``HOLD_NEW_AFTER_RESET``) are
  checked by ``replay_link`` only.
* Acks and naks from before a core reset. The reset clears the capture
  register and the model has no return channel.
* CRC and FEC content. Only the command and number in the header are kept.
* The drain's own length, which is free (one or more cycles).
* Windows above two flits, which did not finish in time (see Results).

Neither model covers timing, the RTL itself, or the real FIFO and buffer
depths. The RTL must be checked against these rules in simulation. Replay
counterexamples gives one directed test for each rule added.
