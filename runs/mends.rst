Release 2.2 mends and layout
============================

Release 2.1 broke four rules at its ports and crossings. Each was mended in
the RTL, each has a bench check that fails on the 2.1 RTL, and the mended RTL
was laid out anew with the 2.1 flow, budgets and constraints.

The faults
----------

- Flits from before a core reset left ``pipe_tx_data`` after its release,
  up to 8 ns after it: the tx side of the TX FIFO kept reading until the
  core's first drain request had crossed. A receiver released with the core
  takes the first ACK flit as its flit 0. The tx side now drains by itself
  from the time it sees the core in reset until it has caught up with the
  write pointer after seeing the core leave reset, and reads nothing
  meanwhile, so the drain need not end inside the reset (a full FIFO takes
  62 ns to step through at 32 GT/s).
- A core reset just after a tx reset release reset the write pointer while
  the tx side read, because the core still saw the tx side in reset through
  its synchronizer. The read pointer reset had the same form the other way.
  Each side now sends its view of the other side's reset back through a
  second synchronizer, and holds its FIFO logic until the other side has
  seen it leave reset: the tx side neither compares nor reads, and the core
  side reads its free count as zero and holds ``drain_done`` low.
- With 8 pool entries the read rate fell to 0.80 lines per half with NDRs
  in every cycle, because the ready rule counted a cycle's releases only
  from the next edge and reserved six entries for responses in flight. West
  ready now counts the entries that the half chosen in a cycle frees, its
  line's DRS entry and its NDR entries (the oldest four ready at most), as
  free in that cycle. The count of ready NDRs is a second tree beside the
  pool count, and the choice only selects between two compares, so the
  valid inputs stay off the path.
- The status word was cleared by ``core_rst_n`` while the register port
  could be loading it, and the status address by ``cfg_rst_n`` while the
  core could be sampling it. Both are now loaded with their handshake and
  have no reset. CTRL keeps its reset, since ``cfg_rst_n`` returns it to 0;
  a rate load cut by ``cfg_rst_n`` can only load 0, which is the rate a tx
  reset returns to, and pclk takes the load within three pclk edges, before
  the next cfg_clk edge.

The bench checks
----------------

Sign-off allows twelve bench runs, no parameter override of the design and
no look inside it, so the checks sit in existing runs, and ``make
bench-pool-8`` runs all twelve with ``POOL_ENTRIES`` at 8 in the simulator.
Each was run on the 2.1 RTL with the new bench and reference model:

=========================  ==================================================  ==========================
Fault, run                 On the 2.1 RTL                                      On the 2.2 RTL
=========================  ==================================================  ==========================
core reset, ``resets``     payload flit of the old link after the release      pass
                           (32 GT/s alone: 33 such flits)
reset offset, ``cdc``      FEC codeword 0 check bytes fd b2, expected 8a 89,   pass (seeds 1 to 3)
                           and old-link flits, with the sweep run alone
read rate, ``workload``    at 8 entries 0.9700 lines per half with NDRs in     1.0000 at 40 and at 8
                           30% of cycles, 0.8025 in every cycle
ready rule, ``mixed``      west ready differs from the restated rule           pass at 40 and at 8
status word, ``regs``      pass: without delays a read returns 0 or the count  pass, 128 reads
                           (stand-in)
=========================  ==================================================  ==========================

On 2.1 the ``cdc`` and ``window`` runs fail first on the reference model's
new rule for their earlier core resets, so the reset-offset sweep was also
run alone in a copy of the bench, which is not kept. ``window`` took the
old-link flits after a release as its sign that the nak came before the
first drain; it now checks that the events are sampled before the first
drain can complete.

The function run of the merged bench left one new mutant alive: the write
pointer reset on every core reset (101 in the draw of the release 2.2
sign-off runs, ``tx_in_reset`` stuck at 1 in the reset term of
``write_gray_q``). With the tx side's own drain it sends no stale flit, but
it moves the pointer by several bits and lengthens the drain after the
reset to up to 63 flits. ``resets`` now bounds the first new flit after a
core reset with an empty FIFO by 13 core_clk and 11 tx_clk periods
(23.38 ns at 64 GT/s, 34.38 ns at 32 GT/s); the design takes 18.6 to 21.7
ns and 27.5 to 32.5 ns over seeds 1 to 9, the mutant 37.8 to 39.5 ns at
64 GT/s and 65.9 to 111.8 ns at 32 GT/s.

The FLIT_COUNT read raced against ``core_rst_n`` in ``regs`` passes on the
2.1 RTL too: the simulation has no delays, so it cannot show a status word
mixed from the count and the reset's 0, which was the fault of 2.1.

Layout
------

The first layout of the mended RTL (e17aeea) lost setup on a path that the
RTL change does not touch: the replay buffer's enable, from the capture
register of an ack through the window test, the new oldest number, the
freed count and the pointer test into ``read_a``. It had closed at +16.5 ps
in 2.1 (this flow's own report) and came out at -20.7 ps. The replay unit
synthesized to a different, slower cone, and the free clock tree came out a
level deeper (launch at 332 ps against 317 ps).

=======  ======================================  ==========  ==========  ==========  ===========  =================
Try      Change                                  After CTS   After GRT   Final       GRT markers  Detailed route
=======  ======================================  ==========  ==========  ==========  ===========  =================
2.1      release 2.1, rebuilt                    -15.6       -11.9       +16.5       5,814        clean
1        the four mends (e17aeea)                -57.6       -41.0       -20.7       2,523        clean
2        RAM enable ahead of ``read_a``          -27.2       -45.5       -38.2       2,628        clean
3        pointer test beside the accept logic    +23.7       +12.5       --          7,515        79 markers left
4        pointer test alone (98e8ee1)            +29.7       +20.3       +39.4       1,751        clean
=======  ======================================  ==========  ==========  ==========  ===========  =================

Slacks in ps at the slow corner from the stages' repair tables and the
final timing report, markers from the global route's congestion report.

- Try 2 read the RAM whenever a half was due, so the enable no longer
  waited for the window test. The rest of the ``read_a`` cone
  (``in_flight_q``, ``replay_valid_q``) then set the worst path.
- Try 3 rewrote the pointer test. With the new oldest number it had waited
  for the accept logic, a 3-way choice and a subtraction before its
  compare; now each case is compared beside the accept logic, which only
  selects a result. The two forms were shown equal by the equivalence
  checker on the logic of the test alone, run once by hand (and it found a
  difference when one compare was made strict). Setup closed, but the
  placer put ``u_crc`` (2,438 of its cells) against the FIFO's west face,
  where the 2.1 layout has ``u_fec``, and detailed routing stopped with 79
  M6 markers over ``u_txfifo/u_lane6``. The run was stopped there.
- Try 4 went back to the enable of 2.1: with the pointer test beside the
  accept logic, ``read_a`` no longer holds the enable path, and the RAM
  reads only for a half that is used. It closed setup at +39.4 ps and hold
  at +17.5 ps in the flow's report and routed clean. It is the release
  layout.

Try 4 takes more hold buffers than 2.1: 4,511 at the clock tree stage,
1,031 at global routing and 6,605 in the route ECO stage, against 3,646,
463 and 3,232. Its free core clock tree came out a level deeper, and the
tx tree a level shallower, than in 2.1.

The forwarded clock in scan_shift
---------------------------------

The first whole sign-off run of try 4 (a clean clone of 9ed601e) failed one
slack item::

    fail output_hold/scan_shift/FF: -0.007854 ns (at least 0), scan_clk to pipe_tx_clk

In scan_shift the forwarded clock's port carries scan_clk through the tx
clock unit and is timed as data against the core's mean clock arrival
(Integration notes, Forwarded clock). With the core tree deeper and the tx
tree shallower, the port's path came out 8 ps short at FF. Hold repair
leaves the port's net alone, since it is a clock net, and the route ECO
stage's session read the port at -48.4 ps, 40 ps below sign-off, because
its six scenes time the port budgets against another reference register.

The route ECO stage now puts two BUFx2 cells in front of the scan input of
the tx clock's test mux, ahead of its hold repair (4b05abd). They move the
tx clock tree later in scan mode alone, about 25 ps at FF, and the
functional clocks do not pass them. The count is fixed from sign-off's
figure rather than taken from the session's slack. On the rebuilt stage the
session reads the port at -25.1 ps, and sign-off's slack check alone reads::

    figures: period_ns=0.952 setup_slack_ns=0.032095 hold_slack_ns=0.008578

The stage now inserts 5,053 hold buffers where it inserted 6,605, since
the repair ran on a different scan_shift timing. Setup at sign-off fell
from +47.5 ps (the first whole run) to +32.1 ps, on the input
``mc_drs_valid`` into ``u_ingress``; the change in the repair behind it was
not traced. Hold is +8.6 ps, on the input
``rxl_txack_seq[1]`` in scan_shift at FF, with the forwarded clock's port at
+12.3 ps.

Cells and power
---------------

The release layout places 94,191 cells against 2.1's 90,717 (``make
cell-table``): 10,411 hold buffers against 7,341 and 13,784 repair buffers
against 13,384. Workload power is 277.60 mW against 274.48 mW, all of the
rise in the standard cells. ``make power-table`` against sign-off's power
run on 2.1's layout (``signoff run --only power`` in a worktree of v2.1,
274.48 mW as recorded) reads:

========  ===========  ========  =======  =========
view      key          2.1 mW    2.2 mW   change mW
========  ===========  ========  =======  =========
cells     standard     60.550    63.439   +2.889
class     logic        38.572    39.683   +1.112
class     repair       11.759    13.093   +1.334
class     hold         2.353     3.210    +0.857
vt        LVT          12.156    7.224    -4.932
vt        SLVT         22.757    30.412   +7.655
unit      u_fec        12.062    13.581   +1.520
unit      (top)        17.104    17.719   +0.615
unit      u_crc        13.474    13.906   +0.431
========  ===========  ========  =======  =========

The layout's repair took SLVT cells where 2.1's took LVT (SLVT share 24.6%
against 17.3%, under the 25% limit). No power recovery was tried for this
release.
