Clean rebuild and release
=========================

Before the release we rebuilt everything from a clean checkout and ran the
release bars. Each run started from a new clone with an empty build folder
and an empty HOME, on this machine.

Clean rebuild
-------------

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
--

``.ci/run`` in a clean clone of commit 42999e6 passed in 1,229 s (20
minutes). The own checks of the clean rebuild ran beside it for its first
14 minutes and the release run below for its last 5, so on a quiet machine it
is a little shorter. The clock tree, Gray spread and idle power checks moved to
``make signoff``, which takes CI from 30 minutes to 20 with the route ECO
stage added.

Release bars
------------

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

Release 1.0 is tagged ``v1.0`` on the last commit of this record, the
README's release notes and the pictures of this layout. Every commit after
5543918 up to it changes only documents and pictures (``git diff --stat
5543918 v1.0``), so the runs above stand for it.
