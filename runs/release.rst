Clean rebuild and release
=========================

Before each release we rebuild everything from a clean checkout and run the
release bars. Each run starts from a new clone with an empty build folder
and an empty HOME, on this machine. A tag does not travel with the
repository, so each release has its section here with its commit, runs and
results.

Release 1.0
-----------

Release 1.0 stands on commit 3ee24ce (tag ``v1.0``), with the layout of
commit 5543918.

Clean rebuild
~~~~~~~~~~~~~

``make signoff`` in a clean checkout of commit 5543918 synthesized the
design, built the layout with the route ECO stage, wrote the hand-off views,
ran the whole sign-off and then the own checks. It took 2,966 s (49
minutes): about 5 minutes of synthesis and layout, half a minute of hand-off
views, about 31 minutes of sign-off (faults 214 s of it) and about 13 minutes
of own checks, most of them in the two power runs of the idle check. The own
checks shared the machine with the CI run below.

::

    PASS  rebuilt      7 of 7 items passed, 11 s
    PASS  slack        66 of 66 items passed, 486 s
    PASS  faults       9 of 9 items passed, 214 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS fpk_top: 31 passed; not applicable: frozen, antenna, levels

The final DEF and netlist are those of the whole run recorded from the
build of 05b6f3a, byte for byte, and the six Liberty models built are the
committed ones. Every figure of the run equals the recorded one (setup
+27.8 ps, hold +19.5 ps, 271.46 mW, 43,809 um2, 11,125 um2 of cells, 19
exceptions over 428 endpoints), so the README's figures stand. The own
checks gave

======================  ================================================
Check                   Result
======================  ================================================
``xcheck``              pass, 680 core cycles, no control output unknown
``layout-check``        pass, floorplan and placed rules
``slvt-share``          17.6%, pass
``scan-flush``          1,048 bits on 16 chains, pass
``clock-tree``          pass in func_64g and func_32g at both corners
``gray-spread``         pass, 51.7 ps write and 28.8 ps read at SS
``idle-power``          7.7% (4.44 of 57.50 mW), pass
``liberty-check``       fail: func_32g at both corners, no ``pipe_tx_clk``
                        arc in the model; the other four scenes pass
======================  ================================================

so ``make signoff`` ends with exit status 2, on the Liberty check alone,
which stands in ``signoff/pending``.

CI
~~

``.ci/run`` in a clean clone of commit 42999e6 passed in 1,229 s (20
minutes). The own checks of the clean rebuild ran beside it for its first
14 minutes and the release run below for its last 5, so on a quiet machine it
is a little shorter. The clock tree, Gray spread and idle power checks moved to
``make signoff``, which takes CI from 30 minutes to 20 with the route ECO
stage added.

Release bars
~~~~~~~~~~~~

``signoff run signoff/fpk_top.toml --release`` in the same checkout, on the
build of the clean rebuild, took 46 minutes (10 GB at most) and ends in

::

    PASS  rebuilt      7 of 7 items passed, 14 s
    PASS  slack        66 of 66 items passed, 563 s
    PASS  faults       11 of 11 items passed, 1091 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS fpk_top: 31 passed; not applicable: frozen, antenna, levels

The two faults planted only at a release were caught as well: the root
clock gate tied open (idle power 28% against the 15% limit) and the timing
models written without derates (the Liberty check fails func_64g). Its
figures equal those of the clean rebuild.

The release bars do not read the project's own pending rows, so the one
open item, the Liberty check of func_32g, stands beside this verdict. It
concerns the func_32g timing model of the hand-off, not the block's own
timing, which sign-off passes in every mode.

Release 1.0 is tagged ``v1.0`` on commit 3ee24ce, with the README's release
notes and the pictures of this layout. Every commit from 5543918 up to it
changes only documents and pictures (``git diff --stat 5543918 3ee24ce``),
so the runs above stand for it. Commit f79495a, after the tag, changed the
route ECO script (``flow/eco.tcl``), and a rebuild of that stage gave the
same DEF and netlist byte for byte.

Release 1.1
-----------

Release 1.1 stands on the layout of commit 0909f13: supply pins on M7 (run
record Supply pins on M7), the func_32g timing models with the forwarded
clock's arcs, the route ECO stage with the open-timer slew repair, and the
Liberty check timing both output edges. Commits after 0909f13 change the
recorded figures (``runs/signoff.csv``), the scan flush rule of CI, and
documents.

Clean rebuild
~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 0909f13, with
an empty build folder and an empty HOME, took 3,927 s (65 minutes): about
8 minutes of synthesis and layout (the route ECO stage 4 of them), 2 minutes
of hand-off views, 42 minutes of sign-off and 14 of own checks. A CI run
shared the machine with the last 12 minutes of sign-off, and the release run
below with the own checks' last minute.

::

    PASS  rebuilt      7 of 7 items passed, 11 s
    PASS  electrical   19 of 19 items passed, 804 s
    PASS  slack        66 of 66 items passed, 807 s
    PASS  ir           2 of 2 items passed, 1141 s
    PASS  faults       13 of 13 items passed, 250 s
    SIGNOFF PASS fpk_top: 30 passed; not applicable: frozen, antenna, levels, record

The record check is not applicable in a run that writes the record; the
figures went to ``runs/signoff.csv`` (commit bba5129). The views built equal
the committed ones, and the final DEF equals, byte for byte, the one that
our working build of the same commit gave. The own checks gave

======================  ================================================
Check                   Result
======================  ================================================
``xcheck``              pass, 680 core cycles, no control output unknown
``layout-check``        pass, floorplan and placed rules
``abstract-check``      pass, VDD and VSS each 24 open shapes on M7,
                        nothing above M7
``slvt-share``          12.1%, pass
``scan-flush``          1,048 bits on 16 chains, pass
``clock-tree``          pass in func_64g and func_32g at both corners
``gray-spread``         pass, 60.1 ps write and 37.0 ps read at SS
``idle-power``          7.8% (4.47 of 57.16 mW), pass
``liberty-check``       pass in every mode at both corners (20, 20 and
                        16 figures)
======================  ================================================

and ``make signoff`` ended with exit status 0.

CI
~~

``.ci/run`` in a clean clone of 0909f13 passed in 1,544 s (26 minutes),
beside the last 12 minutes of the clean rebuild's sign-off and its own
checks. It built the same DEF, but its ``build/layout/final.v`` differed
from the flow's: make had read the scan flush rule before the netlist
existed, so the rule wrote a netlist of ``6_final.odb``, with the physical
cells, over ``final.v``, and the scan flush and equivalence ran on that
copy. The rule now decides when its recipe runs (558d486). ``.ci/run`` in a
clean clone of 558d486 passed in 1,581 s, beside the release run, with the
DEF and ``final.v`` of the clean rebuild byte for byte::

    scan flush: PASS, 1048 bits on 16 chains
    abstract check: PASS, 2 supply pins open on M7, nothing above it
    equivalence: PASS

Release bars
~~~~~~~~~~~~

``signoff run signoff/fpk_top.toml --release`` in the same checkout, on the
build of the clean rebuild and with the recorded figures of bba5129 in
``runs/signoff.csv``, took 3,459 s (58 minutes, 8.4 GB at most) beside the CI
run above, and ends in

::

    PASS  rebuilt      7 of 7 items passed, 17 s
    PASS  faults       15 of 15 items passed, 1325 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS fpk_top: 31 passed; not applicable: frozen, antenna, levels

The two faults planted only at a release were caught: the root clock gate
tied open (idle standard-cell power 28.9% against the 15% limit) and the
timing models written without derates (the Liberty check fails func_64g).
Every figure equals the recorded one. ``signoff/pending`` is empty, so
nothing stands beside this verdict.

Release 1.1 is tagged ``v1.1`` on the commit that adds this record, the
README's release notes and the run table. The commits from 0909f13 to it
change ``runs/signoff.csv``, the scan flush rule of ``tools/checks.mk``
(which writes no netlist where ``final.v`` exists, as in every run above
after the layout) and documents (``git diff --stat 0909f13 v1.1``), and the
CI run of 558d486 built the same DEF and netlist. After the tag, d1b47c6
moved the parsing of a clock's edge arrivals, which the forwarded clock
sweep and the Liberty check each had, into one procedure of the mode loader.
``make handoff`` then rebuilt the six models and three SDCs byte for byte,
and ``make liberty-check`` printed the same lines.

Release 1.2
-----------

Release 1.2 adds WINDOW_ERRORS as a functional change to the routed layout
of release 1.1 (run record WINDOW_ERRORS change on the release 1.1 layout).
Its files stand on commit 47bec18; the commits after it add the recorded
figures (``runs/signoff.csv``, 7a574a4) and documents. Release 1.2 is not
signed off: the verdict of its configuration is SIGNOFF OPEN, with the two
rows of ``signoff/pending`` open.

Clean rebuild
~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 47bec18,
with an empty build folder and an empty HOME, took 4,369 s (73 minutes,
10.2 GB at most in one process): the release 1.1 layout, its identity
with the release build (``make release-1.1-identity``: final DEF and netlist
OK), the patched copy and its synthesis, the netlist patch, the layout
change (about 2 minutes), its hand-off views, the whole sign-off of
``signoff/fpk_top_window_errors.toml`` (about 36 minutes) and the own
checks on the changed design. It ran beside the end of a CI run of
51c06d2. The checkout lay where the lock check finds no locked limits, so that
check had nothing to compare (N/A); the release run below, from a folder
where it finds them, compared them and passed.

::

    PASS  frozen       6 of 6 items passed, 257 s
    PASS  slack        66 of 66 items passed, 637 s
    OPEN  equiv        5 of 6 items passed, 1922 s
    OPEN  goals        7 of 8 items passed, 0 s
    PASS  faults       15 of 15 items passed, 320 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fpk_top_window_errors (not signed off): 28 passed; open: equiv, goals; not applicable: lock, antenna, levels, record

The equiv row ('tool:') was tried again here with the same 122 undecided
registers of u_build; the goal row is the missed bound on rerouted nets
(1,134 against 800). The figures went to ``runs/signoff.csv`` as
``fpk_top_window_errors`` rows, beside the release 1.1 rows, which stay as
they were. The final DEF and netlist of the change equal, byte for byte,
those of two working builds of the same files. ``make signoff`` ended with
exit status 0, since an open verdict and passing own checks give no error.
The own checks gave

======================  ================================================
Check                   Result
======================  ================================================
``xcheck``              pass, 680 core cycles, no control output unknown
``layout-check``        pass, on 6_final (chains 470 to 471, 7,528 flops)
``abstract-check``      pass, VDD and VSS each 24 open shapes on M7,
                        nothing above M7
``slvt-share``          12.2%, pass
``scan-flush``          1,048 bits on 16 chains, pass
``clock-tree``          pass in func_64g and func_32g at both corners;
                        core_clk 6,416 flops and 36 macro pins, skew
                        28.8 ps SS and 26.0 ps FF, latest 293.3 ps SS
``gray-spread``         pass, 60.1 ps write and 37.0 ps read at SS
``idle-power``          7.8% (4.47 of 57.24 mW), pass
``liberty-check``       pass in every mode at both corners (20, 20 and
                        16 figures)
``equivalence``         pass, routed netlist of the change against the
                        patched RTL
======================  ================================================

CI
~~

``.ci/run`` in a clean clone of 7a574a4 with an empty HOME passed in
1,514 s (25 minutes), beside the release run below. It ran the function
checks of the release 1.2 configuration on the patched RTL and built and
checked the release 1.1 layout, whose DEF and netlist equal those of the
clean rebuild byte for byte. It leaves out the change's layout, sign-off
and own checks, which ``make signoff`` runs. An earlier CI run of 51c06d2,
beside the clean rebuild, passed in 1,708 s.

Release bars
~~~~~~~~~~~~

``signoff run signoff/fpk_top_window_errors.toml --release`` in the same
checkout, moved to a folder where the lock check finds the locked limits,
on the build of the clean rebuild and with the recorded figures of
7a574a4 in ``runs/signoff.csv``, took 3,440 s (57 minutes, 11.8 GB at most)
beside the CI run above, and ends in

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 17 s
    ERROR equiv        5 of 6 items passed, 1796 s
    FAIL  goals        7 of 8 items passed, 0 s
    PASS  faults       17 of 17 items passed, 1452 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL fpk_top_window_errors (not signed off): 30 passed; failed: equiv, goals; not applicable: antenna, levels

At a release nothing may stand open, so the two rows of
``signoff/pending`` fail it: the equiv check's 122 undecided registers of
u_build (a 'tool:' row; the own equivalence run proves the routed netlist
against the patched RTL) and the goal on rerouted nets (1,134 against at
most 800). Every other check passes, the two faults planted only at a
release among the 17 caught, and every figure equals the recorded one.

Release 1.2 is tagged ``v1.2`` on the commit that adds this record, so that
the delivered files have a name, and the tag's message says that it is not
signed off and why.

Release 1.2, second build
~~~~~~~~~~~~~~~~~~~~~~~~~

The first build above missed the goal on rerouted nets because its netlist
patch copied the whole new cones of the changed registers. The patch
generator now mends them first, with one substituted net in u_regs and one
AND-OR gate ahead of each status register's D pin (run record WINDOW_ERRORS
change on the release 1.1 layout, How the change is made). The change files
stand on commit 6c33056, the goal's row leaves ``signoff/pending`` at
7d66b29, and c9fd6fa records the figures. This build is not signed off
either: the equiv check's 'tool:' row stays open.

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 7d66b29,
placed where the lock check finds the locked limits, with an empty build
folder and an empty HOME, took 4,389 s (73 minutes): the release 1.1
layout and its identity with the release build (final DEF and netlist OK),
the patched copy and its synthesis, the netlist patch, the layout change,
its hand-off views, the whole sign-off of
``signoff/fpk_top_window_errors.toml`` and the own checks. Its final DEF
equals that of a working build of 6c33056 byte for byte.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 233 s
    PASS  slack        66 of 66 items passed, 616 s
    OPEN  equiv        5 of 6 items passed, 1762 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       15 of 15 items passed, 326 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fpk_top_window_errors (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record

The goals read 247 cells added (at most 850), 1 removed (at most 400), none
moved or resized, and 526 nets rerouted (at most 800). The equiv row was
tried again with the same 122 undecided registers of u_build. The figures
replaced the ``fpk_top_window_errors`` rows of ``runs/signoff.csv`` (setup
+27.0 ps where the first build had +39.1 ps; the release 1.1 rows stay as
they were). The own checks gave

======================  ================================================
Check                   Result
======================  ================================================
``xcheck``              pass, 680 core cycles, no control output unknown
``layout-check``        pass, on 6_final (chains 470 to 471, 7,528 flops)
``abstract-check``      pass, VDD and VSS each 24 open shapes on M7,
                        nothing above M7
``slvt-share``          12.2%, pass
``scan-flush``          1,048 bits on 16 chains, pass
``clock-tree``          pass in func_64g and func_32g at both corners;
                        core_clk 6,416 flops and 36 macro pins, skew
                        28.8 ps SS and 26.0 ps FF, latest 293.2 ps SS
``gray-spread``         pass, 60.1 ps write and 37.0 ps read at SS
``idle-power``          7.8% (4.47 of 57.24 mW), pass
``liberty-check``       pass in every mode at both corners (20, 20 and
                        16 figures)
``equivalence``         pass, routed netlist of the change against the
                        patched RTL
======================  ================================================

``signoff run signoff/fpk_top_window_errors.toml --release`` in the same
checkout, on the build of that clean rebuild and with the recorded
figures of c9fd6fa in ``runs/signoff.csv``, took 3,310 s (55 minutes),
beside the CI run below, and ends in

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 15 s
    ERROR equiv        5 of 6 items passed, 1614 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       17 of 17 items passed, 1387 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL fpk_top_window_errors (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels

The one failure is the row that stays in ``signoff/pending``: the equiv
check's 122 undecided registers of u_build (a 'tool:' row; the own
equivalence run proves the routed netlist against the patched RTL). Every
other check passes, both faults planted only at a release among the 17
caught, and every figure equals the recorded one.

``.ci/run`` in a clean clone of 1534a5e with an empty HOME passed in
1,528 s (25 minutes), beside the release run: the function checks of the
release 1.2 configuration on the patched RTL, and the release 1.1 layout
and its checks, whose final DEF and netlist equal the release build's
(sha256). It leaves out the change's layout, sign-off and own checks, which
``make signoff`` runs.

The second build is tagged ``v1.2.1`` on the commit that adds these
results, and the tag's message says that it is not signed off and why;
``v1.2`` stays on the first build.

Release 1.2, bench update
-------------------------

The layout of the second build stands. Only the bench of the patch, the
specification's reset wording and the documents changed: the per-edge reset
cases of ``test=window``, the single-edge check of a read during
increments, stale acks and naks at the window's edge in the random runs,
and the ``test=corners`` run (``doc/verification.rst``, Release 1.2 runs).
A first whole run of 283711e was stopped when the gate-level runs failed:
the new check that west ready stays low until the core captures ``rxl_``
events judged ready from time 0, where the netlists start from random
states, before any reset. The check now starts at the first core reset
(e24d303), and the gate-level runs pass.

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of e24d303
beside the locked limits, with an empty build folder and HOME, took 4,012 s
(67 minutes), exit 0. Its final DEF and its synthesized netlist of the
patched RTL equal those of the second build byte for byte, and the figures
that it wrote to ``runs/signoff.csv`` are the recorded ones unchanged.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 246 s
    PASS  bench        18 of 18 items passed, 580 s
    PASS  slack        66 of 66 items passed, 744 s
    PASS  coverage     3 of 3 items passed, 1010 s
    PASS  gatesim      24 of 24 items passed, 1532 s
    OPEN  equiv        5 of 6 items passed, 1679 s
    PASS  mutants      2 of 2 items passed, 1850 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       15 of 15 items passed, 247 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fpk_top_window_errors (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record

The equiv row leaves the same 122 registers of u_build undecided. The own
checks all pass with the second build's figures: four-state reset (680
core cycles), layout check, abstract (2 supply pins open on M7), SLVT
12.2%, scan flush 1,048 bits on 16 chains, core_clk 6,416 flops and 36
macro pins with skew 28.8 ps SS and 26.0 ps FF and latest 293.2 ps SS,
Gray spread 60.1 / 37.0 ps at SS, idle power 7.8%, the Liberty models in
every mode and corner, and the equivalence of the routed netlist with the
patched RTL.

``signoff run signoff/fpk_top_window_errors.toml --release`` in the same
checkout, on that build, took 3,178 s (53 minutes) and ends in

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 18 s
    PASS  bench        18 of 18 items passed, 1175 s
    PASS  gatesim      24 of 24 items passed, 1477 s
    ERROR equiv        5 of 6 items passed, 1576 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       17 of 17 items passed, 1216 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL fpk_top_window_errors (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels

As before, the one failure is the equiv check's 'tool:' row, which a
release does not allow; every other check passes and every recorded figure
is met.

``.ci/run`` in a clean clone of e24d303 with an empty HOME passed in
1,443 s (24 minutes), beside the end of the recorded build and the release
run: the function checks of the release 1.2 configuration on the patched
RTL, and the release 1.1 layout and its checks, whose final DEF and netlist
equal the release build's (sha256).

With other mutant draws on a working build of e24d303, ``--seed 2`` gives
25 of 30 (26 needed) and 17 of 20 in control, and ``--seed 3`` 26 of 30 and
18 of 20; the survivors are listed in the verification plan.

This build is tagged ``v1.2.2`` on a commit that holds these results, and
the tag's message says that it is not signed off and why.

Release 2.0
-----------

Release 2.0 is a new base layout of the release 1.2 function on the
floorplan of release 1.1, with every unit synthesized alone to committed
border budgets and 89 groups of spare cells. Its RTL froze at e801cb7. The
layout of the release was first built at dc69161 and has not changed since:
every later commit changes only the bench, documents, own checks or
records, and the clean rebuild below gives its final DEF and netlist byte
for byte.

Clean rebuild
~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 71699cd at
``/work/rel21``, beside the locked limits, with an empty build folder and an
empty HOME, took 3,024 s (50 minutes), exit 0. It synthesized the RTL,
built the layout with the spares and the route ECO stage, wrote the hand-off
views, ran every sign-off check and then every own check. Its final DEF and
netlist equal those of the working build of dc69161 (sha256 ``8f5779b4``
and ``796ab739``), whose pictures and figures the documents carry. The
sign-off report ends::

    PASS  slack        66 of 66 items passed, 433 s
    PASS  drc          3 of 3 items passed, 1356 s
    PASS  mutants      2 of 2 items passed, 1463 s
    PASS  faults       18 of 18 items passed, 223 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fpk_top: 30 passed; not applicable: frozen, antenna, levels, record

and the slack, drop and cell items read::

    slack setup/func_64g/SS 0.027637 ns (at least 0), mc_drs_valid to u_ingress/drs_data_q[54]$_DFFE_PP_/D
    slack hold/func_64g/SS 0.037432 ns (at least 0), u_txclk/divider_q$_SDFF_PP0_/QN to scan_lockup_15_7/D
    ir drop/VSS 2.0004 % (at most 3), 14 mV at u_txfifo/u_lane11/u_macro (163.156, 156.48)
    placed_cells 93215, synth_cells 68538, cell_area_um2 12054.2, power_mw 271.846

Hold is worst at FF, +15.5 ps in every mode. The own checks after it all
passed:

=====================  ====================================================
Check                  Result
=====================  ====================================================
four-state reset       pass, 680 core cycles
layout check           13 and 16 rules pass, outline of release 1.1,
                       starting utilization 63.9% (planned 62%)
spare map              1,263 spares in 89 groups, 1.35% of 93,215 cells,
                       at most 14.09 um from a placed cell
abstract check         pass, LEF equal to release 1.1's
SLVT share             13.3%
scan flush             1,050 bits on 16 chains
clock tree             pass in both functional modes at both corners
Gray spread            74.4 ps write, 33.0 ps read (SS)
idle power             8.3% (4.80 of 57.87 mW), 56 spare flops at idle
Liberty check          every mode and corner within 1% or 0.5 ps
equivalence            synthesized netlist equal to the RTL
probe check            5 of 5, no other unit differs
probe equivalence      5 of 5 against the routed netlist, 0 undecided
=====================  ====================================================

The figures that it wrote to ``runs/signoff.csv`` are committed (727aa17).
A first clean run of a027b6c was stopped in its clock tree stage, because
the changes of the equivalence copy and the probe comparison were not yet
committed.

CI
~~

``.ci/run`` in a clean clone of 727aa17 with an empty HOME passed in 1,280 s
(21 minutes), beside the release run below. It ran the function checks,
synthesis, the layout through GDS, the layout check and spare map, the early
sign-off, sign-off's routing, slack and equiv checks, the SLVT share, the
scan flush, the abstract check, the equivalence of the synthesized netlist
with the RTL and both probe checks.

Release bars
~~~~~~~~~~~~

``signoff run signoff/fpk_top.toml --release -j 6`` on the build of the
clean rebuild, after that clone was brought to 727aa17 (the bench of the age
tree layouts and the recorded figures; no layout input changed), with an
empty HOME, took 3,104 s (52 minutes), exit 0::

    PASS  mutants      2 of 2 items passed, 1407 s
    PASS  faults       20 of 20 items passed, 1212 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS fpk_top: 31 passed; not applicable: frozen, antenna, levels

Every planted fault was caught, the two that only a release plants among
them, and every recorded figure lies within 2% of ``runs/signoff.csv``.
``signoff/pending`` is empty. Release 2.0 is tagged ``v2.0`` on the commit
that holds this record.

Mutants of other draws
~~~~~~~~~~~~~~~~~~~~~~

With the bench of 24cb710, which adds the age tree layouts to the mixed
run, ``--seed 2`` catches 26 of 30 and 17 of 20 in control (the bar is 26),
and ``--seed 3`` 28 of 30 and 19 of 20, on a working build. The record run
of 71699cd, whose bench lacks those layouts, caught 29 of 30 and 17 of 20 at
the default draw.

Figures of earlier releases
---------------------------

These are the results that the README gave for each release when it was
current, kept here unchanged but for the markup. Each names its runs and
commits.

Release 2.0
~~~~~~~~~~~

Results of release 2.0 as its README gave them. "Whole run" is ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 71699cd with an empty
build folder and HOME (3,024 s), and "own" the project's checks that it runs
after sign-off.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Status
     - Source
   * - Read throughput at 64 GT/s
     - at least 1.0 line per half
     - 1.000
     - met
     - whole run, ``test=workload``
   * - Header to first PIPE bit
     - at most 13.62 ns
     - 11.603 ns (DRS), 10.696 ns (NDR)
     - met
     - whole run, ``test=latency``
   * - Bench runs
     - all pass
     - 12 runs, 18 of 18 items; gate-level 24 of 24
     - met
     - whole run
   * - Coverage
     - 90% lines and branches
     - 529 of 529 lines, 201 of 201 branches
     - met
     - whole run
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 29 of 30, 17 of 20; ``--seed 2`` 26 and 17, ``--seed 3`` 28 and 19
     - met
     - whole run; seeds on a working build of 24cb710
   * - Planted faults
     - every fault caught
     - 18 of 18; 20 of 20 at the release bars
     - met
     - whole run and release run (``runs/release.rst``, Release 2.0)
   * - Sign-off, three modes
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed, ``signoff/pending`` empty
     - met
     - whole run
   * - Setup, every mode and corner
     - not negative
     - +27.6 ps (SS, ``mc_drs_valid`` into ``u_ingress/drs_data_q[54]``); 1.1: +38.9 ps
     - met
     - whole run
   * - Hold, every mode and corner
     - not negative
     - +15.5 ps (FF); 1.1: +15.3 ps
     - met
     - whole run
   * - Equivalence, synthesized and routed netlist
     - proved
     - 6 of 6 items, every register
     - met
     - whole run, equiv
   * - Equivalence, RTL and synthesized netlist
     - proved
     - EQUIVALENT, scan_en and scan_mode at 0
     - met
     - own, ``make equivalence``
   * - Late-change probes (five)
     - other units byte for byte, every register decided
     - 5 of 5 each, 0 undecided against the routed netlist
     - met
     - own, ``make probe-check``, ``make probe-equivalence``
   * - Router markers, DRC, LVS
     - none
     - 0, pass, pass
     - met
     - whole run
   * - Outline
     - at most 43,810 um2
     - 43,809 um2 (183.546 x 238.680 um), as 1.1
     - met
     - whole run; own ``make layout-check``
   * - Starting utilization
     - planned 62%
     - 63.9% (reported)
     - --
     - own, ``make layout-check``
   * - Placed cells
     - about 85,000 (1.1: 83,270)
     - 93,215, 1,263 of them spares; 68,538 synthesized
     - above by 12%, see the specification, Sizes
     - whole run
   * - Spare cells
     - about 1%, every cell within about 15 um, 32 AND-OR cells by each status word
     - 1,263 in 89 groups (1.35%), at most 14.09 um, 32 and 32 (53 of 64 for both words)
     - met but the share
     - own, ``make spare-map``
   * - Spare flops by tree
     - each on its neighbours' tree
     - cfg_clk 6, core_clk free 22, gated 118, tx_clk 28
     - met
     - own, ``make spare-map``
   * - Static IR drop
     - at most 3%
     - 2.00% (14.0 mV) (estimate)
     - met
     - whole run
   * - Power, workload
     - for the record
     - 271.85 mW, macros about 214 mW (estimate)
     - --
     - whole run
   * - Idle power
     - at most 15% of full load
     - 8.3% (4.80 of 57.87 mW), 56 spare flops clocked at idle
     - met
     - own, ``make idle-power``
   * - SLVT share
     - at most 25%
     - 13.3%
     - met
     - own, ``make slvt-share``
   * - Clock skew per domain
     - 60 ps
     - core 31.2, tx 17.2, cfg 5.0 ps (SS)
     - met
     - own, ``make clock-tree``
   * - Insertion delay, slow corner
     - 380 ps core, 450 ps tx
     - core 311.7 ps, tx 347.3 ps (32 GT/s), 197.5 ps (64 GT/s)
     - met
     - own, ``make clock-tree``
   * - Gray pointer spread
     - under 400 ps
     - 74.4 ps write, 33.0 ps read (SS)
     - met
     - own, ``make gray-spread``
   * - Scan flush, 16 chains
     - every bit back
     - 1,050 bits, chains of 481 or 482 flops
     - met
     - own, ``make scan-flush``
   * - Four-state reset check
     - no control output unknown
     - pass (680 core cycles)
     - met
     - own, ``make xcheck``
   * - Liberty models against the block
     - within 1% or 0.5 ps
     - every mode and corner
     - met
     - own, ``make liberty-check``
   * - LEF against release 1.1
     - pins and footprint equal
     - equal byte for byte
     - met
     - ``make views``, whole run (rebuilt)


Release 1.2
~~~~~~~~~~~

**Release 1.2** adds one read-only register, WINDOW_ERRORS at 0x01C, which
counts the acknowledgements (ACK_IGNORED, bits 15:0) and naks (NAK_IGNORED,
bits 31:16) that the window logic ignores, so that link bring-up can see a
far end whose sequence numbers drift out of the window. It is made as a
functional ECO on the signed-off release 1.1 layout. The release 1.1 RTL,
constraints and layout scripts are unchanged, and make rebuilds the 1.1
routed database byte for byte (``make release-1.1-identity``). The RTL, model
and testbench change is one patch, ``eco/window_errors.patch``, which make
applies to a copy under ``build/window_errors/src``; the layout change is
``flow/window_errors/apply.tcl`` on the rebuilt 1.1 database. The
specification of 1.2 is in ``doc/plan.rst`` and ``doc/interface.rst`` (section
Release 1.2), the review rows R19 to R21 in ``doc/design_review.rst``, and the
layout change's record in ``runs/window_errors.rst``.

Status of release 1.2. Every figure below comes from ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit e24d303 beside the
locked limits (empty build folder and HOME, 4,012 s), which rebuilt release
1.1, applied the change, wrote the hand-off views, ran every sign-off check
of ``signoff/fpk_top_window_errors.toml`` and then the own checks, and from
the runs named in the table. Its final DEF equals, byte for byte, that of
the recorded build of 7d66b29, and the recorded figures in
``runs/signoff.csv`` came out unchanged.

Since the second build (tag ``v1.2.1``) only the bench and the documents have
changed. The specification now says that the core ignores ``rxl_`` events
until it has left reset, two core_clk edges after core_rst_n is released,
and captures them from the next edge, one before the first west transfer
(release 1.1 named only the time while core_rst_n is asserted). The bench
tests each of those edges, checks a WINDOW_ERRORS read during increments
against one single edge, sends stale acks and naks just below the oldest
flit and at next in the random runs, and has a new run of replay corner
cases that catches two mutants of other draws (``doc/verification.rst``,
Release 1.2 runs). A one-line resynthesis probe (``make
window-errors-redraw``) shows why the equiv row stays open.

This build replaces the first build of release 1.2 (tag ``v1.2``), whose
netlist patch copied the whole new cones of the changed registers and
rerouted 1,134 nets against the goal of 800. The patch generator now mends
the changed registers with one substituted net in u_regs and one AND-OR
gate ahead of each status register's D pin, so the change adds 247 cells,
removes one and reroutes 526 nets (``runs/window_errors.rst``).

**Release 1.2 is not signed off.** Its sign-off verdict is SIGNOFF OPEN: 30
checks pass, the lock among them, and one stands open in ``signoff/pending``,
the 'tool:' row of the equiv check. ``signoff run --release`` on the same
build ends in SIGNOFF FAIL on that row alone (31 passed, faults 17 of 17,
record 24 of 24, 3,178 s), since a release allows nothing open. The tag
``v1.2.2`` names these files and says the same. The release runs are in
``runs/release.rst`` (Release 1.2, bench update).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Release 1.1 underneath
     - the rebuilt 1.1 final DEF and netlist equal the release build's (sha256)
     - ``make release-1.1-identity``, in ``make signoff``
   * - Bench on the patched RTL, twelve runs with the new ``test=window`` and ``test=corners``
     - 18 of 18 items pass, 5.1 s of simulation; the gate-level runs pass on both netlists (24 of 24)
     - whole run (bench, gatesim)
   * - Planted fault in the new logic (a nak of the next number counted)
     - caught; faults 15 of 15
     - whole run (faults check)
   * - Coverage and mutants on the patched RTL
     - lines 529 of 529, branches 201 of 201; mutants 29 of 30 and 17 of 20 in control, no survivor in the new logic
     - whole run
   * - Mutants of other draws
     - ``--seed 2``: 25 of 30 (26 needed) and 17 of 20; ``--seed 3``: 26 of 30 and 18 of 20; survivors all in release 1.1 logic, listed in the verification plan
     - function checks with ``--seed 2`` and ``--seed 3`` on a working build of e24d303
   * - Netlist patch
     - 204 cells (32 scan flops, 32 AND-OR gates ahead of the status registers, 140 gates of the counters and the word-7 select) and 33 reconnected 1.1 pins; simulated equal to the patched synthesis at every register and output before the layout is touched
     - ``make window-errors-patch`` (``flow/window_errors/netlist_patch.py``)
   * - Cells
     - 247 added (204 of the patch, 43 repair buffers), 1 dead gate removed, no 1.1 cell moved or resized
     - sign-off's frozen check and goals (at most 850, 400, 0, 0); ``flow/window_errors/def_changes.py`` on the two final DEFs
   * - Nets rerouted
     - 526 against the goal of at most 800: 247 new, 1 removed, 119 1.1 nets with new pins, 159 1.1 nets moved by the router
     - goals check; ``def_changes.py``
   * - Router markers
     - 0
     - change's detailed route
   * - Setup, every mode and corner
     - +27.0 ps (1.1: +38.9 ps), on the status-read crossing into ``u_replay/status_data_q``, held to 1.0 ns, which the new AND-OR gate lengthens by about 43 ps
     - whole run (slack, 66 of 66 items)
   * - Hold, every mode and corner
     - +15.3 ps (1.1: +15.3 ps)
     - whole run
   * - Power, workload
     - 271.33 mW (1.1: 271.25 mW), macros about 214 mW (estimate)
     - whole run
   * - Cell area, placed cells
     - 11,152 um2; 83,516 placed cells
     - whole run
   * - Static drop
     - 2.00% (14.0 mV), as in 1.1
     - whole run (ir)
   * - DRC, LVS, routing, grid, electrical, clocks, crossings, structure, frozen, rebuilt views, lock
     - pass
     - whole run
   * - Scan
     - 16 chains of 470 to 471 flops (7,528), two new flops on each; layout check and scan flush (1,048 bits) pass
     - own checks after the whole run
   * - core_clk tree
     - 6,416 flops and 36 macro pins, skew 28.8 ps SS and 26.0 ps FF, latest 293.2 ps SS (1.1: 6,384 and 36, 28.9 and 26.0 ps)
     - own check ``clock-tree``
   * - Other own checks
     - four-state reset (680 core cycles), abstract (LEF unchanged, 2 supply pins open on M7), SLVT 12.2%, Gray spread 60.1 / 37.0 ps SS, idle power 7.8% (4.47 of 57.24 mW), Liberty models within 1% or 0.5 ps in every mode and corner: all pass
     - own checks
   * - Equivalence, routed ECO netlist and patched RTL
     - proved equal, with scan_en and scan_mode at 0
     - own check ``equivalence``
   * - Hand-off views
     - rebuilt from the ECO database; the LEF equals release 1.1's byte for byte, the six Liberty models are new and equal the committed ones
     - ``make window-errors-handoff``; rebuilt check
   * - CI
     - passed in 1,443 s: function checks of the release 1.2 configuration on the patched RTL, the release 1.1 layout and its checks (the change's layout is left to ``make signoff``)
     - ``.ci/run`` in a clean clone of e24d303, empty HOME

What is open in release 1.2:

- Sign-off's equiv check leaves 122 registers of u_build (the CRC and check
  bytes of stage C) undecided between the patched synthesis and the changed
  layout, whose u_build keeps the cells of the 1.1 synthesis. Synthesis of
  the release 1.1 RTL with nothing but the one-line decode change of
  fpk_regs already draws fpk_crc with 12,673 cells where 1.1 has 11,822
  (``make window-errors-redraw``), so any resynthesis puts two different CRC
  networks against each other. The row was tried again on this build and
  alone on the working build of e0f54db (signoff 1.6d, same 122 registers), and stands
  in ``signoff/pending`` as a 'tool:' row; the project's equivalence run
  (``make window-errors-check-equivalence``) proves the routed netlist of the
  change equal to the patched RTL at every output and macro pin, with
  scan_en and scan_mode at 0.
- The plan asked for each counter-enable tap on the window compare to be one
  small gate beside its driver. Synthesis of the patched RTL recomputes the
  accept conditions, so the patch reads 26 nets of the compare through 13
  gates; the compare's worst path through them lost 6.0 ps at SS in the
  change's own timing (``runs/window_errors.rst``).
- The change costs 12 ps of setup on the status-read crossing, now the
  block's worst setup path (+27.0 ps at SS); the 1.1 hold buffers on that
  net, which the frozen layout keeps, take most of its delay.
- Bench weaknesses: the ``cdc`` run has next known in only 5 free cycles, so
  its stale events at next are few (1 ack, 1 nak); the release of
  core_rst_n on a core_clk edge, where the synchronizer may take a third
  edge, is not driven with an event; ``rxl_txack`` and ``rxl_crd`` events are
  not sent inside the reset interval. With ``--seed 2`` the all-mutants bar
  fails (25 of 30): two nodes of the select's age tree need a layout of
  ready NDRs in the pool that no search of the allocation rule produced,
  and the other survivors change no port trace.
- CI runs the function checks on the patched RTL and the release 1.1
  layout with its checks; it leaves out the change's layout, its hand-off
  views, its sign-off and its own checks, and the clock tree, Gray spread
  and idle power checks, which ``make signoff`` runs (67 minutes).

Release 1.1
~~~~~~~~~~~

**Release 1.1.** Sign-off gives **SIGNOFF PASS** in all three modes
(func_64g, func_32g, scan_shift) at both corners, from a clean checkout of
commit 0909f13 with ``make signoff SIGNOFF_FLAGS=--record`` (30 checks
passed, 13 of 13 planted faults caught) and with ``signoff run --release``
(15 of 15 faults caught). Every own check passes, and ``signoff/pending`` is
empty. Every figure below comes from that build. Changes from release 1.0
(commit 3ee24ce):

- The block's supply pins are 24 M7 straps per net, one over each M5 pair,
  so a parent grid on M8 reaches them. The LEF leaves them open on M7 and
  holds nothing above M7, which ``make abstract-check`` checks. The static
  drop is 2.00% against 1.79% with the M6 pins of 1.0, M7 signal wire
  168,797 um against 168,927 um, and the router leaves no marker in either
  (``runs/supply_pins.rst``).
- The func_32g timing models carry the forwarded clock: arcs from ``pclk`` to
  ``pipe_tx_clk`` through the divider, early and late, timed on the block,
  and the hand-off SDC defines ``pipe_tx_clk`` as pclk divided by 2.
  ``make liberty-check`` passes in every mode and corner, and the row that 1.0
  left in ``signoff/pending`` is gone.
- The route ECO stage also repairs slew, timed in the open timer that
  sign-off runs, which reads the far end of resistive nets far slower than
  the router's timer.
- The equivalence claim says exactly what is proved and by which run
  (``runs/equivalence.rst``).

Both results of the hand-back meet their targets: idle standard-cell power is
7.8% of full load (limit 15%), and the rate switch loses or repeats no half
with no ``pipe_tx_clk`` pulse under 500 ps. The release runs are recorded in
``runs/release.rst`` (Release 1.1).

"Whole run" is the sign-off run of ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit 0909f13, and "own" the project's checks of that
build (``make own-checks``, which ``make signoff`` runs after it). Figures
marked "estimate" rest on the SRAM macros' typical-only timing views or on
the fake macros' Liberty power, as sign-off notes.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Status
     - Source
   * - Read throughput at 64 GT/s
     - at least 1.0 line per half
     - 1.000
     - met
     - whole run, ``test=workload``
   * - Header to first PIPE bit
     - at most 13.62 ns
     - 11.603 ns (DRS), 10.696 ns (NDR)
     - met
     - whole run, ``test=latency``
   * - Bench runs
     - all pass
     - 10 of 10
     - met
     - whole run
   * - Coverage
     - 90% lines and branches
     - 100% lines, 100% branches
     - met
     - whole run
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 29 of 30, 16 of 20
     - met
     - whole run
   * - Four-state reset check
     - no control output unknown
     - pass
     - met
     - own, ``make xcheck``
   * - Replay protocol models
     - no error, no deadlock
     - pass (3 runs)
     - met
     - ``make model``
   * - Equivalence, RTL and routed netlist
     - proved
     - 1,062 of 1,062 outputs and 4,540 of 4,540 macro pins, with scan_en = 0 and scan_mode = 0
     - met
     - own, ``make equivalence EQUIVALENCE_NETLIST=build/layout/final.v`` (CI)
   * - Equivalence, synthesized and routed netlist
     - proved
     - 7,507 of 7,507 registers, 1,062 outputs, 4,540 macro inputs
     - met
     - whole run, equiv
   * - Clock-domain crossings
     - every crossing listed and structured
     - 12 of 12 items
     - met
     - whole run
   * - Router markers, DRC, LVS
     - none
     - 0, pass, pass
     - met
     - whole run
   * - Setup, every mode and corner
     - not negative
     - +38.9 ps (func_64g and func_32g, SS, ``u_build/b_half_q[746]`` into ``c_half_q[1021]``)
     - met
     - whole run
   * - Hold, every mode and corner
     - not negative
     - +15.3 ps at FF (``u_txclk/divider_q`` into a scan lockup latch); +21.4 ps at FF at the PIPE outputs; +36.5 ps at SS
     - met
     - whole run
   * - Slew and capacitance
     - within Liberty and 320 ps
     - 19 of 19 items
     - met
     - whole run
   * - Static IR drop
     - at most 3%
     - 2.00% (14.0 mV) (estimate)
     - met
     - whole run
   * - Power, workload
     - for the record
     - 271.25 mW, of which the macros about 214 mW (estimate)
     - --
     - whole run
   * - Outline
     - at most 43,810 um2
     - 43,809 um2 (183.546 x 238.680 um)
     - met
     - whole run
   * - Placed cells
     - about 83,500 (specification, measured size)
     - 83,270
     - met
     - whole run
   * - Supply pins
     - reachable from above, nothing above M7
     - 24 M7 straps per net, open in the LEF
     - met
     - own, ``make abstract-check``
   * - SLVT share
     - at most 25%
     - 12.1%
     - met
     - own, ``make slvt-share``
   * - Clock skew per domain
     - 60 ps
     - core 29, tx 14, pclk 2, cfg 6 ps
     - met
     - own, ``make clock-tree``
   * - Insertion delay, slow corner
     - 380 ps core, 450 ps tx
     - core 293 ps, tx 320 ps (32 GT/s), 192 ps (64 GT/s)
     - met
     - own, ``make clock-tree``
   * - Gray pointer spread
     - under 400 ps
     - 60 ps write, 37 ps read
     - met
     - own, ``make gray-spread``
   * - Scan flush, 16 chains
     - every bit back
     - 1,048 bits
     - met
     - own, ``make scan-flush``
   * - Floorplan and scan rules
     - all hold
     - pass
     - met
     - own, ``make layout-check``
   * - Idle power
     - at most 15% of full load
     - 7.8% (4.47 of 57.16 mW)
     - met
     - own, ``make idle-power``
   * - Rate switch in RTL
     - no half lost or repeated, no pulse under 500 ps
     - 5,334 halves, 6 switches, shortest pulses 500 ps
     - met
     - whole run, ``test=rate``
   * - Liberty models against the block
     - within 1% or 0.5 ps
     - every mode and corner, ``pipe_tx_clk`` arcs included
     - met
     - own, ``make liberty-check``
   * - Planted faults
     - every fault caught
     - 15 of 15 (13 in every run, 2 at a release)
     - met
     - whole run and release run, faults
   * - Sign-off, three modes
     - SIGNOFF PASS
     - SIGNOFF PASS
     - met
     - whole run

The Setup row's margin is the SS corner's. Hold at FF into the replay
macros and setup at the macro pins rest on the macros' typical timing view
with a 10% derate, so they are estimates.

Sign-off's rtl check, which compares the RTL with the synthesized netlist
register by register, proves 7,363 of the 7,507 registers and leaves 144 to
random cycles: the CRC and check bytes of stage C, the FEC's half A
remainders and the ingress ready flag. The project's own equivalence run
proves them, on the synthesized and on the routed netlist, at the outputs and
macro pins (``runs/equivalence.rst``). No check compares the netlists with the
RTL in scan mode. The scan path is checked by the scan flush alone.

RTL freeze: the RTL in ``rtl/`` is frozen as of commit 11641b6. The one
change since, in 2fe4631, adds Gray code assertions to ``fpk_txfifo``
because a planted binary-pointer fault passed every check; synthesis ignores
them and the netlist is the same byte for byte. An RTL change needs a reason
from a sign-off or run report, the design review or a failing test, given in
its commit message.
