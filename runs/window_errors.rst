WINDOW_ERRORS change on the release 1.1 layout
==============================================

Release 1.2 adds WINDOW_ERRORS (0x01C) as a functional change to the routed
layout of release 1.1. The figures below come from one build of the change
on this machine (8 threads), started from the rebuilt release 1.1 layout,
whose final DEF and netlist equal the release build
(``make release-1.1-identity``: both sha256 sums match). The build is
``make window-errors-final``, run on the files of commit 6c33056; the clean
rebuild of the release record (commit 7d66b29, same change files) gave the
same final DEF byte for byte. The change's own log is
``build/window_errors/layout/change_report.log``.

How the change is made
----------------------

- ``eco/window_errors.patch`` changes ``fpk_replay`` (two 16-bit counters,
  status word 7), ``fpk_regs`` (core words 4 to 7), the reference model and
  the testbench. make applies it to a copy under ``build/window_errors/src``
  and synthesizes that copy with the release script.
- ``flow/window_errors/netlist_patch.py`` compares the routed 1.1 netlist
  with the patched synthesis by random simulation (135,168 patterns) and
  finds the registers whose next state changed: 66 of 1.1
  (``u_replay/status_data_q``, ``u_regs/cfg_rdata``, ``u_regs/state_q``,
  ``u_regs/ack_q``) and 32 new (the counters). The new registers take
  their fan-in cones from the new netlist, cut at 1.1 nets of the same
  function (44 cuts). For the changed registers it first looks for the
  smallest mend, judged on the bit values of a stimulus of 63,488 patterns
  that holds the patterns where the netlists were told apart:

  - one 1.1 net whose loads take a net of the new netlist: the loads of
    ``u_regs/_060_`` (the decode of words 4 to 6) take the new netlist's
    ``u_regs/_051_`` (words 4 to 7), one cell brought in, which mends the
    34 changed registers of ``u_regs``, and leaves the 1.1 gate
    ``u_regs/_182_`` driving nothing;
  - an AND-OR gate ahead of a register's D pin where the new next state is
    the old one or'ed with a term: each of the 32 ``status_data_q`` bits
    takes ``AO21(word-7 select, counter bit, old D)``, the select being the
    new netlist's ``u_replay/_0852_`` with its cone.

  Registers that neither mends would take their whole new cone; none is
  left. The generator then simulates the patched 1.1 netlist against the
  new netlist over all passes (81,920 patterns) and stops if any register
  or output differs. ``tests/cases/patch_terms_swapped.py`` swaps the
  counter bits of two AND-OR terms and shows that check stopping
  ("2 registers of the patched netlist differ"). The patch is 204 cells (32
  flops, 32 AND-OR gates, 140 gates of the counters, their enables and the
  select) and 33 reconnected 1.1 pins; one 1.1 gate is left dead.
- ``flow/window_errors/apply.tcl`` applies that patch to the 1.1 routed
  database in one session of the layout tool and saves a database after
  each step (``window_errors_1_netlist`` to ``window_errors_6_repair``, then
  ``6_1_fill``). The stock final report and GDS merge follow.

Cells, nets and wire
--------------------

From ``flow/window_errors/def_changes.py`` on the two final DEFs:

=====================  ========
Figure                 Change
=====================  ========
Cells added            247 (204 of the patch, of which 32 scan flops, and 43 repair buffers: 25 setup, 10 hold, 8 slew)
Cells removed          1 (``u_regs/_182_``, the dead decode gate)
1.1 cells moved        0
1.1 cells resized      0
Nets rerouted          526: 247 new, 1 removed, 119 1.1 nets whose pins changed, 159 1.1 nets with the same pins whose wires moved
Router markers         0
=====================  ========

=====  =============  =============  ========
Layer  1.1 wire (um)  1.2 wire (um)  Added
=====  =============  =============  ========
M2     131,392        131,857        465
M3     235,835        236,685        849
M4     213,014        214,150        1,136
M5     264,262        266,082        1,820
M6     220,605        222,053        1,448
M7     168,797        171,011        2,214
=====  =============  =============  ========

A net counts as rerouted when it is new, removed, or its wiring in the DEF
differs, as sign-off's goal check counts. The change itself touches 367
nets (247 new, 1 removed, 119 with new pins); the other 159 are release 1.1
nets that the detailed router moved to make way for the new wires, which
its incremental mode allows. The goal, set from the plan before the first
run, is at most 800.

About half the added wire is the scan links. The 16 chains are cut from one
curve over the die, so a chain's nearest link to the new flops can lie
100 um away.

Placement and taps
------------------

The new cells start at the mean place of the cells they connect to, and a
gate that reads a net of the window compare starts on that net's driver.
The window compare is the fan-in of ``u_replay/in_flight_q[0]``'s D pin,
511 gates. Synthesis recomputes the accept conditions for the counter
enables, so the patch reads 26 nets of that compare, through 13 new gates,
not one tap each as the plan expected. Legalization with every 1.1 cell
locked moved the new cells at most 19.3 um. The picture shows the change,
new cells red, new flops dark red, the removed gate blue
(``make window-errors-picture``).

.. image:: ../doc/window_errors_change.png

Clock and scan
--------------

Each new flop hangs on the leaf buffer nearest to it among the leaves of
the gated branch that clocks its reference register (10 leaves of the
``_03295_`` branch take 1 to 10 new flops). Two new flops join each of the
16 chains, between two core-tree flops or, on chains 14 and 15, which hold
no core-tree link, ahead of the chain's first flop. No lockup latch is
added.

======================  ==========================  =============================
Own check               Release 1.1                 Release 1.2
======================  ==========================  =============================
Chain lengths           468 to 469                  470 to 471 (7,528 flops)
core_clk sinks          6,384 flops, 36 macro pins  6,416 flops, 36 macro pins
core_clk skew, SS / FF  28.9 / 26.0 ps              28.8 / 26.0 ps
core_clk latest, SS     293.4 ps                    293.2 ps
tx_clk skew, SS / FF    14.1 / 11.4 ps              14.1 / 11.4 ps
Layout check            pass                        pass (13 of 13, on 6_final)
Scan flush              pass                        pass, 1,048 bits on 16 chains
SLVT share              12.1%                       12.2%
Gray spread, SS         60 / 37 ps                  60.1 / 37.0 ps (write / read)
======================  ==========================  =============================

Timing near the change
----------------------

Worst slack in ps at the D pins of the 98 changed and new registers
("registers") and through the 26 tapped nets of the window compare
("taps"), from the change's session, which times every mode at both corners
on its own extraction. func_32g reads the same as func_64g.

================  ===========  ======================  ======================
Scene             Slack        1.1, extracted          1.2, repaired
================  ===========  ======================  ======================
func_64g SS       reg / taps   87.5 / 57.7 setup       14.6 / 51.7 setup
func_64g SS       reg / taps   100.4 / 107.4 hold      102.6 / 113.8 hold
func_64g FF       reg / taps   567.3 / 410.0 setup     530.3 / 395.6 setup
func_64g FF       reg / taps   43.3 / 45.3 hold        45.9 / 48.5 hold
scan_shift SS     reg / taps   101.9 / 107.4 hold      102.6 / 113.8 hold
scan_shift FF     reg / taps   40.4 / 45.3 hold        45.9 / 48.5 hold
================  ===========  ======================  ======================

The "registers" columns compare different sets (the 32 counter flops have
no 1.1 figure). The window compare lost 6.0 ps through its taps at SS. The
registers' worst setup path is now the status-read crossing from
``u_regs/address_q[1]`` (cfg_clk) to ``u_replay/status_data_q[31]``, held
to 1.0 ns by its maximum delay: it runs through the 1.1 decode and the 1.1
hold buffers on the old D net, and the new AND-OR gate adds about 43 ps.
It is the worst setup path of the whole design in this session (26.1 ps
before the change, 14.6 ps after, at SS); sign-off reads it at +27.0 ps.
At placement, before repair, the registers read -68.9 ps and the taps
-227.3 ps (the word-7 select drove 32 AND-OR gates from one x1 gate); the
repair on placement (only new cells and touched nets free) fixed both
before routing.

Global route of the 360 touched nets left no gcell edge over capacity that
carries a new net (the congestion report lists 4,668 edges, all of release
1.1 nets alone), and the detailed route ended with no marker. The repair on
the routed database changed 11 nets, which were routed again.

What failed on the way
----------------------

- The first link search found no core-tree link on chains 14 and 15; the
  new flops go ahead of those chains' first flop.
- Repair on placement estimates of the whole design also worked on a 1.1
  path (into ``u_replay/u_buffer_0``) that is met once routed; repair now
  frees only new cells and touched nets.
- The first fill check counted refilled fill cells as resized.
- The first complete build passed sign-off's slack check but failed its
  port buffer item: the netlist patch had cut four cones at the nets of
  input ports (cfg_addr[2], cfg_addr[4], cfg_req, cfg_we), so new gates met
  those ports without their buffers. The patch now prefers a cell's output
  to a port's net of the same function.
- The first patch copied the whole new fan-in cone of every changed
  register (289 cells, 217 cuts), since synthesis had built the status-word
  and read-data multiplexers anew. The change then added 395 cells (106 of
  repair), removed 186 (the replaced cones and the 1.1 hold buffers on
  them), and rerouted 1,134 nets (395 new, 186 removed, 280 with new pins,
  273 moved by the router), over the goal of 800, which that build missed
  and which stood in the pending list (tag ``v1.2``). The generator now
  mends the changed registers with one substituted net and 32 AND-OR gates
  before it copies any cone, and the figures above are of that build.
- The first run of the mending step found no AND-OR term: it read the scan
  flops' next-state function without their output polarity and took every
  status register for one whose D pin does not set its state. Fixed before
  any layout was built from it.

The own checks above ran with ``make window-errors-own-checks`` in the
clean rebuild of the release record (same final DEF), which also runs the four-state reset check, the abstract check (2
supply pins open on M7, nothing above), idle power, the Liberty check and
the equivalence of the routed netlist with the patched RTL. Their results
are in the README.

The equiv check's undecided registers
-------------------------------------

Sign-off's equiv check compares the routed netlist of the change with the
synthesized netlist of the patched RTL. It proves every register but 122 of
u_build (``c_half_q``, the CRC and check bytes of stage C), which it leaves
undecided, so the check fails and stands as a 'tool:' row in
``signoff/pending``. The u_build of the layout keeps the release 1.1 cells,
while synthesis of the patched RTL draws every large unit anew. A one-line
change of the core-word decode alone (release 1.1 RTL with only the patched
fpk_regs) already does so (``make window-errors-redraw`` of commit 1651ce3, run on the
working build of this record):

.. code-block:: text

    module      cells:release_1.1  cells:regs_only  cells:patched
    fpk_build   12211              12136            12209
    fpk_crc     11822              12673            11914
    fpk_fec     12329              12996            12205
    fpk_pool    12034              11927            11857
    fpk_select  6994               7080             7168

None of these modules' netlists is the same as release 1.1's in either run.
Synthesis told to follow the operator choices of the release 1.1 run built
22 of 24 operators as that run did and still gave fpk_crc 11,943 cells
(tried by hand, not part of the build). Any resynthesis of the change
therefore puts two different CRC networks against each other, which the
check's proof does not decide. The row was run again on 2026-12-25 with the
same sign-off version (1.6d) on the working build of e0f54db (``--only equiv``, 1,447 s)
and left the same 122 registers. The project's equivalence run proves the
routed netlist of the change against the patched RTL.

What is left unchecked
----------------------

- The plan asked for each counter-enable tap to be one small gate beside its
  driver. Synthesis of the patched RTL recomputes the accept conditions, so
  the patch reads 26 nets of the window compare through 13 gates. Each
  starts on the driver of one tapped net, but a gate with several tapped
  inputs can sit beside only one of them.
- The change was built twice on this machine at eight threads, from the
  same inputs (a working build and the clean rebuild of the release record);
  the two final DEFs are equal byte for byte. Other thread counts were not
  tried.
- The mending step's candidates are judged on random and seeded patterns,
  not proved; the generator's own simulation of the patched netlist, and
  the equivalence run of the routed netlist against the patched RTL, stand
  behind it.
- Holding the release 1.1 neighbours' wires during the change's detailed
  route (routing the touched nets in a scratch session with every other
  net made special) was not tried; the router moved 159 of them.
