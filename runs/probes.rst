Late-change probes
==================

Release 2.0 synthesizes every unit once, alone, with the ports of its text and
the committed border budgets, so that a late change inside one unit should
leave the netlists of all other units as they were. We put this to the test
with five probes, each a small change of the RTL as it could come in late,
synthesized with the release's script and border file and held against the
release's netlist in two ways:

- ``make probe-check`` compares the two netlists module by module, byte for
  byte. A probe passes when the units that its patch touches differ and
  nothing else does.
- ``make probe-equivalence`` compares them register by register with the
  equivalence checker. The registers that the probe names must differ, every
  other register, output and macro pin must be proved equal, and no point
  may stay undecided.

The first runs were made on commit af6135b, on the netlist of 409b38c's
border budgets. The release's figures below are those of the budgets of
dc69161 and its routed layout, with the spares.

Probes
------

Each patch in ``tests/probes`` starts with a line on what it changes and a
``Registers:`` line with the registers whose next state it changes.

========================  ================  ==========================================  ==========================
Probe                     Unit              Change                                      Registers changed
========================  ================  ==========================================  ==========================
``select_in_flight``      u_select          the in-flight count drops a flit in the     ``in_flight_q`` (3)
                                            cycle its half B is written
``replay_ack_ignored``    u_replay          ACK_IGNORED skips a repeated ack of the     ``ack_ignored_q`` (16)
                                            flit just below the oldest
``regs_id``               u_regs            ID reads 0x4650_4B02                        ``cfg_rdata[1:0]`` (2)
``ingress_ready_margin``  u_ingress         one entry more of margin for west ready     ``ready_q`` (1)
                                            while I0 is empty
``replay_count``          u_replay, u_regs  new status word REPLAY_COUNT at 0x00C,      see below
                                            replayed flits written to the TX FIFO
========================  ================  ==========================================  ==========================

The first four are one-line changes. For the status word, u_regs forwards
only words 4 to 7 to the core, and all four are in use (FLIT_COUNT,
NAK_COUNT, SEQ_STATE, WINDOW_ERRORS). The new word therefore needs the
core-word decode of u_regs as well, and we took the smallest change: one
line that widens the forwarded range to words 3 to 7, so that 0x00C, which
reads 0 today, goes to the core as status address 3. u_replay adds the 32-bit
counter and one case of the status select. The probe changes
``u_replay.status_data_q`` (32), ``u_regs.cfg_rdata`` (32),
``u_regs.state_q[0]`` and ``u_regs.ack_q``, and adds
``u_replay.replay_count_q`` (32).

Module comparison
-----------------

The top's own glue (its 41 cells of clock enables, ready gating and wake
hold) is built with the top and not as a unit, so the check reports it
beside the verdict. Release 2.0 settings, on the netlist of dc69161::

    release_2.0, reference build/synth/fpk_top.v
    ====================  ================  =================  ===================================  =======
    probe                 modules compared  modules differing  top's own glue                       verdict
    ====================  ================  =================  ===================================  =======
    ingress_ready_margin  23                1                  same                                 PASS
    regs_id               23                2                  net names only                       PASS
    replay_ack_ignored    23                2                  net names only                       PASS
    replay_count          23                3                  cells and nets (4 instances differ)  PASS
    select_in_flight      23                2                  net names only                       PASS
    ====================  ================  =================  ===================================  =======
    ingress_ready_margin: differing fpk_ingress
    regs_id: differing fpk_regs, fpk_top
    replay_ack_ignored: differing fpk_replay, fpk_top
    replay_count: differing fpk_regs, fpk_replay, fpk_top
    select_in_flight: differing fpk_select, fpk_top
    probe-check: PASS

Every unit that a probe does not touch keeps its netlist byte for byte, in
all five probes, and each touched unit differs. The top module differs in
four probes:

- In ``regs_id``, ``replay_ack_ignored`` and ``select_in_flight`` the top's
  cells and connections are the same, but the made-up names of the nets at
  the changed unit's pins are numbered anew.
- In ``replay_count`` the top's own logic is drawn anew as well: the next
  state of ``reset_hold_q[1]`` (the wake hold after reset) is built from an
  XOR and an AND2 in place of a NAND2 and an OA211. Either half of the
  probe alone (the u_replay counter, or the u_regs decode line) does the same.
- A probe that changes only a comment of u_select leaves all 23 modules the
  same.

Renamed nets are harmless for an equivalence run. The four redrawn top
cells of ``replay_count`` compute the same function, but a metal-only fix
would have to leave them as they are in the layout. Making synthesis number
the top's nets by content did not help in a trial run: the nets kept their
names, but the order of the top's wires and instances still changed.

Release 1.1 settings
--------------------

To show that the check can fail on the units, we ran it with release 1.1's
synthesis settings: every module kept, without fixing its ports to those of
the text, and no border file (``make probe-check
PROBE_SETTINGS=release_1.1``, which builds its own reference the same way
from a copy of the synthesis script)::

    ====================  ================  =================  ==========================
    probe                 modules compared  modules differing  verdict
    ====================  ================  =================  ==========================
    ingress_ready_margin  33                23                 FAIL, other modules differ
    regs_id               33                22                 FAIL, other modules differ
    replay_ack_ignored    33                22                 FAIL, other modules differ
    replay_count          33                20                 FAIL, other modules differ
    select_in_flight      33                23                 FAIL, other modules differ
    ====================  ================  =================  ==========================

Under these settings modules come in variants by place (33 definitions
against 23), and every large unit is drawn anew. For the ID change of u_regs
alone, 18,343 instances of fpk_crc, 18,486 of fpk_fec, 11,547 of fpk_build,
11,989 of fpk_select and 6,545 of fpk_pool differ, which is the redraw that
left release 1.2's proof open.

Equivalence
-----------

Against the synthesized netlist of release 2.0::

    ====================  ======  ============  =========  =============  ================  =========  ====  =======
    probe                 paired  proved equal  differing  only in probe  one side, unread  undecided  time  verdict
    ====================  ======  ============  =========  =============  ================  =========  ====  =======
    ingress_ready_margin  7545    7544          1          0              0                 0          5 s   PASS
    regs_id               7545    7543          2          0              0                 0          4 s   PASS
    replay_ack_ignored    7545    7529          16         0              0                 0          4 s   PASS
    replay_count          7545    7479          66         32             0                 0          6 s   PASS
    select_in_flight      7545    7542          3          0              0                 0          4 s   PASS
    ====================  ======  ============  =========  =============  ================  =========  ====  =======

The differing registers are exactly those of the probes table, and the
32 bits of ``replay_count_q`` pair with stand-ins that hold their value, so
they count as differing too. The time is that of both runs of a probe.
Registers are paired by name, and all 7,545 flip-flops of the release
netlist find their partner. Outputs (1,062) and macro pins (4,540) are
compared as well.

Against the routed netlist of the release layout (``make
probe-equivalence PROBE_REFERENCE=build/layout/final.v`` on the build of
dc69161), which is flat, has the scan chains with their 9 lockup latches and
the 174 spare flops, the clock tree and the buffers of placement and routing.
The spare cells are left out of its copy, as for the own equivalence run,
and the scan inputs that spare flops drive are tied low::

    ====================  ======  ============  =========  =============  ================  =========  ====  =======
    probe                 paired  proved equal  differing  only in probe  one side, unread  undecided  time  verdict
    ====================  ======  ============  =========  =============  ================  =========  ====  =======
    ingress_ready_margin  7536    7535          1          0              183               0          5 s   PASS
    regs_id               7536    7534          2          0              183               0          5 s   PASS
    replay_ack_ignored    7536    7520          16         0              183               0          6 s   PASS
    replay_count          7536    7470          66         32             183               0          6 s   PASS
    select_in_flight      7536    7533          3          0              183               0          6 s   PASS
    ====================  ======  ============  =========  =============  ================  =========  ====  =======
    probe-equivalence: PASS

The 183 one-sided registers are the 174 spare flops and the nine unread
sequence bits of u_build, which the layout drops. A first run that kept the
spare flops in the copy ended undecided for four probes: the checker found
registers that it could not pair and named a pin that rests on one. An
earlier layout without spares (built at af6135b) gave the same counts with 9
one-sided registers, and its placed netlist as well.



The layout drops the nine unread sequence bits of u_build (``b_seq_q``,
``c_seq_q``, ``flit_seq_q``, bits 7 to 9), so they have no partner. The
checker confirms that nothing it compares rests on them. The lockup latches
feed only scan inputs, through buffers, and are read as buffers, since
scan_en is held at 0.

Failing cases
-------------

Each check was run once on a bad input. The bad probes are in
``tests/cases``.

===============================================  ===================================================
Input                                            Result
===============================================  ===================================================
release 1.1 settings (above)                     probe-check FAIL on all five probes
``probe_comment_only``: comment change only      probe-check FAIL, changed unit unchanged (fpk_select)
``probe_wrong_register``: in_flight change,      probe-equivalence FAIL: in_flight_q differs outside
register list names ``retire_q``                 the list, retire_q does not differ, and the second
                                                 run finds in_flight_q different
``replay_count`` with a wall budget of 1 s       probe-equivalence FAIL: no answer, 600 points
                                                 undecided in the second run
===============================================  ===================================================

Not checked
-----------

- The probes' function. They are not simulated, and the spec and register
  map do not describe REPLAY_COUNT.
- The demonstration with release 1.1's settings uses the current script with
  the hierarchy setting changed and the border file left out, not the script
  of release 1.1.
