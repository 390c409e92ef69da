Route ECO
=========

The signed-off layout of 3478942 had no repair after routing. Its worst
hold was +8.1 ps at FF (``u_build/c_half_q[629]`` into the replay macro
``u_replay/u_buffer_2``), and one intermediate layout of the same flow had
missed scan_shift hold by 4.6 ps on the register-port to core status paths.
A 25 ps hold margin at placement had made it worse (6,312 endpoints,
-134 ps of setup), because the margin was spent on estimated wires. Hold is
now repaired once more on the routed database, where the wires are known.

The stage
---------

The stage ``5_4_eco`` (``flow/eco.tcl``) reads the routed and filled
database and loads all six scenes, the three modes at SS and FF, in one
session, with parasitics extracted from the routing. It then

- removes the fillers and notes every cell's master and place,
- repairs setup where it is under its level before the stage, by sizing,
  buffering and threshold swaps only,
- repairs hold to ``ECO_HOLD_MARGIN`` (20 ps), never taking a setup
  endpoint below the level before the stage plus 1 ps,
- legalizes new and resized cells with every other cell locked, destroys
  the wires of every net whose pins changed or moved, and routes them again
  with incremental global and detailed routing,
- times the result again, repairs setup once more if it fell below the
  level (not needed here), puts the fillers back and writes
  ``eco_report.log``.

Its output is the flow's routed database, so the final DEF, GDS and netlist
come from it, and it runs in every build. The margin of 20 ps is 15 ps
wanted at sign-off, 3.3 ps by which the six-scene session read the worst
hold path of 3478942 better than sign-off (11.4 against 8.1 ps), and
1.7 ps for the new wires. With 15 ps, only about 60 endpoints were short,
and sign-off would have stayed near 12 ps.

Result
------

From ``eco_report.log`` of the build of 05b6f3a, in the six-scene session:

================  ===============  ===============  ==============
Scene             Setup (ps)       Hold (ps)        Hold ends
                  before / after   before / after   under 20 ps
================  ===============  ===============  ==============
func_64g SS       11.7 / 20.4      37.3 / 52.5      0 / 0
func_64g FF       246.5 / 236.0    11.0 / 20.1      757 / 0
func_32g SS       11.7 / 20.4      37.3 / 52.5      0 / 0
func_32g FF       246.5 / 236.0    11.0 / 20.1      757 / 0
scan_shift SS     2791.4 / 2791.3  33.6 / 40.4      0 / 0
scan_shift FF     2874.2 / 2874.2  4.0 / 10.3       722 / 2
================  ===============  ===============  ==============

::

    Cells inserted: 3212 (BUFx2_ASAP7_75t_R 3140, BUFx4_ASAP7_75t_R 72)
    Cells resized: 90
    Nets routed again: 6554
    Router markers after: 0

The two scan_shift ends left short are the ``pipe_tx_clk`` output, which is
a clock net and can't be padded, and it reads 10.3 ps in this session but
20.6 ps or more in sign-off's one-scene sessions. The stage takes 66 s at
eight threads (7.8 GB), and the whole layout 5.5 minutes.

The whole sign-off run of this layout (run at 05b6f3a) ends in SIGNOFF PASS
with these figures against the run of 3478942:

=============================  ==========  ==========
Figure                         3478942     05b6f3a
=============================  ==========  ==========
Setup, SS                      +27.4 ps    +27.8 ps
Hold, FF (into a replay        +8.1 ps     +19.5 ps
macro, an estimate)
Output hold, FF                --          +20.6 ps
Hold, SS                       --          +51.8 ps
Static drop                    1.79%       1.79%
Power, workload                270.98 mW   271.46 mW
Placed cells                   80,315      83,527
Cell area                      10,886 um2  11,125 um2
=============================  ==========  ==========

Worst setup paths
-----------------

The ten worst setup endpoints of func_64g at SS in our one-scene timing
(``make mode-reports``, ``final_func_64g_slow.log``; func_32g has the same
core_clk list, and every scan_shift path has more than 2.79 ns):

=====================================  ==========
Endpoint                               Slack (ps)
=====================================  ==========
``u_ingress/drs_data_q[12]``           19.5
``u_ingress/drs_data_q[490]``          23.4
``u_replay/in_flight_q[0]``            23.5
``u_ingress/drs_data_q[384]``          23.6
``u_ingress/drs_data_q[494]``          23.9
``u_ingress/drs_data_q[478]``          23.9
``u_ingress/drs_data_q[493]``          24.5
``u_ingress/drs_data_q[503]``          25.4
``u_ingress/ready_q``                  25.5
``u_ingress/drs_data_q[45]``           25.6
=====================================  ==========

Sign-off reads the same worst path, ``mc_drs_valid`` to
``u_ingress/drs_data_q[12]``, at +27.8 ps. Eight of the ten are that
port's load enable into the 512 DRS data flops. The input arrives 430 ps
after the mean clock arrival and then fans out through two levels of
buffers to 512 flops, and its zero minimum input delay made hold repair add
one buffer at the port and three to five more before each flop (about
150 ps on this path). ``u_replay/in_flight_q[0]`` comes from
``nak_seq_q[2]`` through 36 cells of the window compare, launched 56 ps
later than it is captured. ``u_ingress/ready_q`` ends a 20-cell adder chain
of the pool's free count.

What we would try next: pad hold once on the ``mc_drs_valid`` net ahead of
its fanout, rather than on each of the 512 branches, which would take back most of
those 150 ps; and clock the capture flops of the window compare
and the free count a little earlier (useful skew), since both have hold to
spare. Neither is needed for sign-off.

Not done here: the stage was not run on the layouts at 8 and 32 pool
entries beyond counting their cells (Cells by pool size).
