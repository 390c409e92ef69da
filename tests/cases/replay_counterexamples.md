# Replay counterexamples

Directed tests taken from the replay protocol models. Each test shows a
failure of the rules as first written and checks the rule that fixed it.
Sequence numbers start at 0 after a core reset, and "flit n" is the flit with
sequence number n.

## Ack during a pending replay frees the replay start

Found by both models (rule `CLAMP_REPLAY_ON_ACK`).

- Send flit 0 with SEQ and let the receiver accept it. Hold its ack(0).
- Assert tx_rst_n for one cycle. The drain starts and a replay from flit 0
  is pending.
- Before the replay reads the buffer, release ack(0) on rxl_ack.
- Expected: flit 0 is freed, the replay pointer moves to the new oldest
  flit, and since the window is empty the replay ends without a buffer read.
  No flit 0 is written to the FIFO after the ack is applied.
- Variant: send flits 0, 1 and 2, and ack(0) during a replay from 0 that has
  not yet read flit 0. The replay must resend flits 1 and 2 only.
- Failure as first written: the replay reads freed entry 0.

## nak for the next sequence number after a corrupted duplicate

Found by the message-level model as a deadlock (rule `NAK_NEXT_FORCES_SEQ`).

- Send flit 0 and let the receiver accept it (E = 1).
- Assert tx_rst_n. The replay resends flit 0 with SEQ. Corrupt that copy on
  the link.
- The receiver drops it, waits for SEQ 1 and returns ack(0) and nak(1) in the
  same cycle.
- Then offer new flits 1, 2 and 3, flit 1 with an ACK command.
- Expected: ack(0) frees flit 0. nak(1) names the next sequence number and is
  accepted. Flit 1 goes out with SEQ and number 1 even though the host asked
  for ACK, and the receiver accepts flits 1 to 3.
- Failure as first written: nak(1) is outside the window and ignored. Flit 1
  goes out with ACK and is dropped, flits 2 and 3 are dropped as ahead of E,
  the window fills and neither end moves again.

## Pre-reset nak after a core reset

Found by the message-level model (rule `HOLD_NEW_AFTER_RESET`).

- Send flit 0 and corrupt it on the link. The receiver returns nak(0). Hold
  it.
- Apply core_rst_n to the packer core and the far end together.
- Offer a new flit at once, then release the held nak(0).
- Expected: the packer sends no new flit until the reset handshake reports
  that pre-reset acks and naks are gone. The nak(0) arrives while the window
  is empty and is ignored. The new flit 0 is sent afterwards and accepted
  once.
- Failure as first written: new flit 0 is sent first, the stale nak(0) is
  inside the window and starts a replay of the new flit 0.

## Drain completes while host halves are still in the pipeline

Found by the pipeline model (rule `DRAIN_WAITS_FOR_PIPELINE`).

- Launch a new flit at S (cycle 1). Its half B follows in cycle 2.
- Assert tx_rst_n in cycle 3, while both halves are in stages B to W.
- Make the FIFO drain finish as early as it can (cycle 4).
- Expected: the drain stays active until S to W are empty and discards both
  halves. The FIFO then receives only the replayed flit, half A then half B,
  both with SEQ.
- Failure as first written: the drain ends in cycle 4 and a host half of the
  flit is written to the FIFO ahead of the replay.

## Replay overruns a FIFO smaller than the window

Found by the pipeline model with a one-flit FIFO (rule
`REPLAY_WAITS_FOR_FIFO`).

- Send two flits (with the design's depths, send more than 32 flits) and hold
  their acks.
- Stop the link from taking flits out of the transmit FIFO.
- Assert tx_rst_n and let the drain finish.
- Expected: the replay reads stall once the FIFO fill plus the halves in B to
  W reach the FIFO depth, and resume as the link takes flits. The FIFO never
  overflows and every replayed flit arrives whole.
- Failure as first written: the replay engine reads one half per cycle
  regardless of FIFO space and W writes into a full FIFO.

## Replayed flit without its own number (broken variant check)

The fault that the SEQ-on-replay rule removes, seen by the message-level
model when replays keep the ACK command.

- Send flit 0 with an ACK command. Let the receiver accept it (E = 1).
- Assert tx_rst_n. The replay resends flit 0.
- Expected: the replayed flit carries SEQ and number 0, and the receiver
  drops it as a duplicate. The user sees payload 0 exactly once.
- Failure with the fault: the replayed flit has no number and the receiver
  accepts it as flit 1, delivering payload 0 twice.

## Window-full stall with flits in the pipeline (broken variant check)

Seen by the pipeline model when the window count leaves out launched flits.

- Hold all acks. Offer a new flit every cycle with a FIFO that has room.
- Expected: with the window size (128 in the design) of flits launched and
  unacknowledged, S launches nothing more, even while some of them are still
  in stages B to W. No replay buffer entry of an unacknowledged flit is
  overwritten.
- Failure with the fault: flits still in the pipeline are not counted and one
  more flit is launched, wrapping onto the buffer entry of the oldest.
