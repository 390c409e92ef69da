Area recovery
=============

Release 2.0 placed 93,215 cells on release 1.1's outline against 1.1's
83,270, and its netlist started placement at 63.5% utilization against the
62.0% that sized the outline. Release 2.1 recovers area on the 2.0 base. The
cell tables below are ``make cell-table`` on two builds: release 1.1 rebuilt
from its tag (commit 8ceec00, whose layout matches the record cell for cell,
83,270 placed), and the release 2.0 working build (commit dc69161's layout,
byte for byte the signed-off one). Counts are placed standard cells without
fill, tap and end cells, as sign-off counts them.

Where the area went
-------------------

By stage and flow class. The flow names each cell that it adds after the
step that made it (``rebuffer``, ``hold``, ``input`` and so on), so
``flow/cell_table.py`` sorts them by name.

===================  ==========  ==========  ==========  ==========
Class                1.1 placed  1.1 final   2.0 placed  2.0 final
===================  ==========  ==========  ==========  ==========
Synthesized logic    62,369      61,963      67,502      67,151
Repair buffers       8,986       9,147       11,785      11,535
Hold buffers         0           8,058       0           9,107
Tie cells            1,545       1,545       1,690       1,690
Port buffers         1,748       1,743       1,747       1,745
Clock tree           0           478         0           380
Scan enable tree     327         327         335         335
Lockup latches       9           9           9           9
Spares               0           0           1,263       1,263
Total                74,984      83,270      84,331      93,215
Cell area (um2)      10,260.0    11,121.4    11,105.9    12,054.2
===================  ==========  ==========  ==========  ==========

After placement, 2.0's clock tree stage added 4,241 cells (3,786 of them
hold buffers), global routing 1,342 (2,038 hold buffers, 511 repair
buffers fewer) and the route ECO stage 3,301 (3,283 hold buffers), 8,884 in
all. Release 1.1's stages added 8,286. The placement ceiling of release 2.1
is therefore 85,000 less 8,884, or 76,116 cells.

By unit, synthesized and final:

=================  =========  =========  =========  =========  ==============================
Unit               1.1 synth  1.1 final  2.0 synth  2.0 final  Of 2.0's growth
=================  =========  =========  =========  =========  ==============================
``u_crc``          11,822     12,771     16,011     18,500     +4,189 synthesized, +1,845 repair
``u_build``        12,211     12,324     13,019     13,335     +808 synthesized
``u_fec``          12,329     13,235     12,417     13,167     --
``u_pool``         12,034     12,354     11,804     11,922     --
``u_select``       6,994      7,033      7,377      7,522      +383 synthesized
``u_replay``       1,411      2,074      1,849      3,016      +438 synthesized, +442 hold
``u_ingress``      2,396      4,817      2,371      5,075      +230 hold
top level          137        12,768     41         14,816     +1,263 spares, +513 repair
=================  =========  =========  =========  =========  ==============================

Starting utilization, as the outline was sized (the synthesized netlist,
scan flops at their scan twins' area, and the macros over the 42,901 um2
core): 1.1 62.0% (9,415.5 um2 of cells), 2.0 63.5% (10,075.4 um2), and 2.0
with its spares 63.9%. The flow's tie cells are added at placement, so they
are not in this figure.

Causes
------

- ``u_crc`` is built alone to its border budget, which left it 457 ps
  between its input ``half`` and its output ``crc``. Built again with only
  that window changed, at the default effort, it came out at 2,215 um2
  (457 ps), 2,143 um2 (600 ps), 2,018 um2 (800 ps) and 1,793 um2 (3 ns).
  Built with the whole design and its borders open, as in 1.1, it is
  1,727 um2 (11,914 cells). The alone build also mixes the half's
  alignment mux into the parity trees: 4,724 AND-OR cells against 1,882 in
  context.
- ``u_replay`` grew by 942 placed cells. WINDOW_ERRORS adds about 21 um2
  (164 cells, the in-context build of the 2.0 RTL against 1.1's), the alone
  build 274 more cells, and hold buffers in front of the four replay macros
  442.
- ``u_build`` (+808 synthesized) and ``u_select`` (+383) come from their
  border budgets. Both come back to or below 1.1 at the highest synthesis
  effort.
- The top level's growth is the spares (1,263), repair on the border nets
  (+513) and hold buffers (+400).
- The synchronous resets are not a cause: 38 buffers and inverters carry
  the core reset to its 5,201 loads in 2.0 (``u_core_reset_sync`` traced
  through every buffer and inverter of the final netlist), so a designed
  tree per unit would save nothing and none was built.
- Tie cells: the layout's repair gave each of the 1,536 ``wmask`` pins of the
  24 TX FIFO and staging macros a tie cell of its own (1,512 cells, 66 um2).

Attempts
--------

Each attempt was synthesized and placed on the release outline, and judged
at placement against the ceiling of 76,116 cells, the starting utilization
of 62.0% and 2.0's placed timing (``make place-timing``: loop +100.3 ps,
stage C -160.5 ps). Experiment layouts ran on four threads, the release's on
eight; a layout changes a little with the thread count.

- **Routed-layout budgets.** ``make border-run`` rebuilt commit ed5d0ba; its
  final DEF and netlist equal the release 2.0 build byte for byte.
  ``flow/border_timing.tcl`` times that layout with ideal clocks on its
  extracted parasitics (79,365 unit nets timed), and
  ``tools/border_budgets.py`` gives a side of at most a register and a mux
  only its own delay (its start register and logic cells, without the
  layout's buffers and wires) and shares the rest of each path. 48 of the
  51 groups of joined ports have such a side. ``u_crc`` then gets 600 ps
  between its borders against 457 ps. A first version that also left the
  driving cell's delay to the far side gave it 658 ps.
- **Synthesis area recovery.** ``synthesize -effort max`` in place of the
  default. Three tries of it (``-tries 3``) gained 5 um2 more and were not
  kept.
- **Keep the slack.** The same rule with ``--keep-slack``: the base layout's
  slack on each path stays with the layout and no unit gets a wider window
  than it had.
- **Group.** ``u_build``, ``u_crc`` and ``u_fec`` built as one, the only
  way that synthesis offers without a new level of RTL hierarchy: left
  unkept, they are built with the top, and the other units keep their
  borders.
- **Fewer repair buffers in global placement.** The placer's two repair
  passes (overflow 0.3 and 0.18) add 11,460 buffers. Keeping only the
  second or neither was tried on the netlist of the release.

=========================  ========  =========  ==============  ============================  ===========
Attempt                    Util.     Placed     Placed loop,    Routed (route ECO stage)      Verdict
                                     cells      stage C (ps)
=========================  ========  =========  ==============  ============================  ===========
Release 2.0                63.5%     84,331     +100.3, -160.5  +10.3, sign-off +27.6         base
Routed budgets             63.0%     --         --              --                            synthesis only
Routed budgets, max        62.3%     81,927     +21.7, -248.4   did not converge              rejected
Same, driver delay across  62.1%     81,426     +89.6, -272.8   --                            rejected
Keep the slack, max        62.5%     81,677     +97.0, -255.5   -88.6, 94,695 cells           rejected
Group                      60.9%     --         --              --                            rejected
2.0 budgets, max           62.6%     83,326     +99.8, -185.3   +18.8, 92,237 cells           kept
No placer repair           62.6%     75,938     -200.1, -587.2  --                            rejected
Second placer repair only  62.6%     79,467     -287.6, -698.7  --                            rejected
Release 2.1                62.6%     81,814     +100.7, -187.3  +15.4, 90,717 cells           release
=========================  ========  =========  ==============  ============================  ===========

- With the routed budgets the loop lost 80 ps at placement, and the route
  ECO stage of two such layouts did not converge: its repairs inserted 408
  slew buffers and the router restarted from 22,918 markers, with global
  routing short of tracks near (152.8, 103.7) um. Both runs were stopped.
- With the slack kept, the replay buffer's enable (``u_replay`` into the
  SRAM wrapper's ``enable``) came out 88.6 ps short after routing, and
  scan-shift hold 8.6 ps short.
- The group brings ``u_crc`` back to 1,727 um2 and the netlist to 25,297.6
  um2, but three of the five probes (``replay_ack_ignored``, ``replay_count``
  and ``select_in_flight``) redraw it, 44,532 to 46,902 instances of the
  top. A top that is built with the whole design follows its neighbours'
  netlists, and ``-like`` did not hold it.
- The release keeps release 2.0's budgets, builds at the highest effort, and
  adds one tie cell per macro face and the spare flops' core branch chosen
  again after placement.

Hold buffers and the macro clocks
---------------------------------

``make hold-table`` traces each chain of hold buffers of a final layout to
the end that it serves, the mode and corner that bind it and the stage that
added it. On release 2.0 (func_64g delays, buffer cells only):

=========================  ======  =======  ================================  =====
End served                 Chains  Buffers  Clock tree, global route, ECO     1.1
=========================  ======  =======  ================================  =====
Scan inputs                2,430   2,531    89, 155, 2,287                    2,152
Staging data               511     2,204    1,223, 947, 34                    2,054
Flop D pins                621     1,482    1,193, 134, 155                   1,446
Replay data                520     1,081    423, 595, 63                      640
``pipe_tx_data`` outputs   645     645      2, 0, 643                         787
FIFO data                  284     457      231, 155, 71                      427
Logic inputs               123     324      303, 8, 13                        207
``cfg_`` outputs           26      275      275, 0, 0                         282
Macro address and enable   60      95       35, 44, 16                        53
Resets and clock gate      3       13       12, 0, 1                          10
Total                      5,223   9,107    3,786, 2,038, 3,283               8,058
=========================  ======  =======  ================================  =====

3,837 buffers stand at macro pins (staging 2,241, replay 1,098, FIFO 498),
all but 68 of them set by the fast corner. The macro clocks arrive after
their launching flops: replay 0 and 1 by 2.8 ps (SS), replay 2 and 3 by
18.2 ps, the staging write clock by 15.9 ps and the FIFO write clock by
2.0 ps. The replay macros cannot take their clock earlier, because their
enable and address pins are already the slowest setup paths into a macro.

One attempt moved the leaf buffer of each staging and FIFO write clock one
level up the tree, onto its parent's input net. On the release 2.0 netlist
it took the hold buffers from 9,107 to 8,125 (staging and FIFO pins 2,739 to
1,498) and the cells from 93,215 to 92,888, with more repair buffers
(12,166). Sign-off read +26.8 ps setup and +16.1 ps hold, and core_clk skew
rose from 31.2 to 53.9 ps at the slow corner, 6 ps under the 60 ps limit.
Builder options (``-useful_skew``, ``-may_skew``, ``-latency_as_skew``) and
hanging the macro pins straight on the parent nets were worse. The change was
not taken into the release: it saves about a thousand cells, far from the
gap to 85,000, and spends most of the skew budget.

Release 2.1
-----------

The release layout is that of commit f5db88f: release 2.0's budgets at the
highest synthesis effort, one tie cell per macro face and the spare flops'
core branch chosen again after placement, on eight threads. Its cell table:

===================  ==========  ==========  ==========  ==========
Class                2.0 placed  2.0 final   2.1 placed  2.1 final
===================  ==========  ==========  ==========  ==========
Synthesized logic    67,502      67,151      66,357      66,100
Repair buffers       11,785      11,535      11,908      13,384
Hold buffers         0           9,107       0           7,341
Tie cells            1,690       1,690       193         193
Port buffers         1,747       1,745       1,749       1,745
Clock tree           0           380         0           347
Scan enable tree     335         335         335         335
Lockup latches       9           9           9           9
Spares               1,263       1,263       1,263       1,263
Total                84,331      93,215      81,814      90,717
Cell area (um2)      11,105.9    12,054.2    10,676.8    11,614.7
===================  ==========  ==========  ==========  ==========

The clock tree stage added 5,178 cells (3,646 hold and 1,469 repair
buffers), global routing 445 and the route ECO stage 3,280. The hold
buffers fell in ``u_replay`` (89 against 1,101) and ``u_ingress`` (1,278
against 2,276), and the repair buffers rose in ``u_crc`` (3,303) and
``u_fec`` (2,176). Starting utilization is 62.6% (9,711.5 um2 of cells with
scan flops), 63.0% with the spares.

The route ECO stage ended at +15.4 ps setup and +15.7 ps hold in the flow's
own session. Sign-off's slack check on the same layout read +18.6 ps setup
(SS, ``mc_drs_valid`` into ``u_ingress/drs_data_q[432]``) and +14.5 ps hold.
That path carries four hold buffers in front of the register, which hold
repair put there for the fast corner; the port's budget counts from a
register on the gated branch of the core tree, 41 ps later than the
ingress's free branch. A second run of the stage with a setup margin of
25 ps ended at +13.7 ps, so the margin stays at the floor.

Workload power (``make idle-power``) is 274.48 mW against 2.0's 271.85 mW,
with the macros at 213.93 mW and the standard cells at 60.55 mW against
57.87. The layout has 8.7% more routed wire (1,321,150 um against
1,215,230, sign-off's record), 1,849 more repair buffers and 17.3% SLVT
cells against 13.3%. A power recovery by threshold swaps
on the routed database (``repair_timing -recover_power`` restricted to
threshold changes) changed no cell that stayed, and leakage is 4.7 mW of the
total at the slow corner, so a swap could not close the gap. Idle power is
7.8% of the workload's.

``make power-table`` sets the standard cells' workload power of two layouts
side by side, from the per-instance table of sign-off's power check. The
base is ``signoff run --only power`` on release 2.0's build (the DEF of
``v2.0``, sha256 ``8f5779b4``; it read 271.85 mW as recorded), the other the
release run of 2.1 (excerpt, mW)::

    view   key              base cells  base mW  this cells  this mW  change  internal  switching  leakage
    cells  standard cells       93,215   57.872      90,717   60.550  +2.678    -0.103     +2.758   +0.022
    class  logic                67,151   35.691      66,100   38.572  +2.881    -0.045     +2.913   +0.014
    class  repair               11,535   11.403      13,384   11.759  +0.356    +0.206     +0.141   +0.009
    class  hold                  9,107    2.967       7,341    2.353  -0.615    -0.308     -0.306   -0.000
    vt     RVT                  60,248   26.619      55,618   25.637  -0.982    -0.709     -0.273   -0.000
    vt     SLVT                 12,418   19.628      15,690   22.757  +3.128    +0.639     +2.465   +0.024
    unit   u_build              13,335    6.224      11,943    7.320  +1.096    +0.016     +1.074   +0.006
    unit   u_crc                18,500   12.684      19,068   13.474  +0.790    -0.088     +0.870   +0.008
    unit   u_fec                13,167   10.587      14,787   12.062  +1.475    +0.113     +1.361   +0.001

The 2.7 mW are switching power in the logic of ``u_build``, ``u_crc`` and
``u_fec``, on SLVT cells: the final layout's SLVT logic cells in those units
rose from 342 to 815, 4,034 to 5,360 and 2,973 to 3,270, and their
switching power from 0.11 to 0.84, 3.09 to 4.15 and 2.45 to 3.06 mW. The
synthesized netlists do not carry that rise (SLVT cells 36 and 51, 5,380
and 5,385, 8,383 and 7,162 in 2.0 and 2.1), so the layout's timing repair
left the added SLVT cells, on the netlists that the highest synthesis
effort rebuilt and in a layout that closes with less setup slack. The
stage DEFs of the two working builds show where: the cells of the three
units on SLVT number 35 and 42 after the floorplan (2.0, 2.1), 1,064 and
2,899 after placement, 5,723 and 8,976 after the clock tree stage's repair
and 9,567 and 12,395 after global routing, unchanged to the final layout.
The repair buffers add 0.36 mW; the hold buffers save 0.62 mW. Which paths
drew the SLVT cells was not traced.

Since the clock tree stage's repair adds most of them, a second attempt
gave power back right after that repair. In a copy of the release's
working build, with these lines added to ``flow/clock_repair.tcl`` after
``repair_timing_helper`` and the layout run again from the clock tree stage
(``make final`` with ``CTS_RECOVER_POWER=100`` on make's command line and
the stages up to placement held with ``-o``)::

    if { [info exists ::env(CTS_RECOVER_POWER)] && $::env(CTS_RECOVER_POWER) > 0 } {
      repair_timing -recover_power $::env(CTS_RECOVER_POWER) -verbose
    }

the recovery changed no cell that its table counts, yet the stage's
database differed, and the layout came out worse: the route ECO stage ended
at +1.9 ps setup in the flow's session, ``signoff run --only power,slack``
read 275.07 mW and +4.2 ps setup (``mc_drs_valid`` into
``u_ingress/drs_data_q[346]``) and +15.3 ps hold, and ``make power-table``
against the release put 1,349 more hold buffers (+0.57 mW) in it, with the
SLVT cells of the three units at 12,530 against 12,395. The attempt was
rejected; the lines are not in the flow.

A third attempt barred SLVT cells from the clock tree stage's repair, in
the same way from the release's placement, with these lines ahead of
``repair_timing_helper`` and ``CTS_REPAIR_NO_SLVT=1``::

    if { [info exists ::env(CTS_REPAIR_NO_SLVT)] && $::env(CTS_REPAIR_NO_SLVT) } {
      set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }

The stage's repair then resized 49,029 cells (23,916 to another threshold),
and the later stages, free to use SLVT again, left 27,067 SLVT cells in the
final layout against 33,245 (9,380 against 12,395 in the three units). The
route ECO stage ended at +23.8 ps setup in the flow's session, and ``signoff
run --only power,slack`` read +25.7 ps setup (``mc_drs_valid`` into
``u_ingress/drs_data_q[272]``), +15.7 ps hold and 274.87 mW. ``make
power-table`` against the release::

    view   key              2.1 cells  2.1 mW  x2 cells  x2 mW  change  internal  switching  leakage
    cells  standard cells      90,717  60.550    92,310  60.955  +0.405    +0.384     +0.040   -0.019
    class  logic               66,100  38.572    65,836  38.225  -0.347    -0.083     -0.251   -0.013
    class  repair              13,384  11.759    14,337  12.105  +0.346    +0.303     +0.048   -0.006
    class  hold                 7,341   2.353     8,246   2.871  +0.519    +0.156     +0.362   +0.000
    vt     LVT                 19,409  12.156    24,289  14.824  +2.667    +0.756     +1.908   +0.003
    vt     SLVT                15,690  22.757    12,776  20.383  -2.374    -0.558     -1.794   -0.022

The switching power moved from SLVT to LVT cells with the cells that the
repair chose, so the threshold is not what draws it: it follows the cells
that repair sizes on those units' paths. The layout had 1,593 more cells
(953 repair and 905 hold buffers) and more power, so it was rejected too,
although its setup slack came within 1.9 ps of release 2.0's. Neither
set of lines is in the flow.

The Liberty check found the fast scan_shift model's earliest ``cfg_``
output at 305.1 ps against the block's 310.6 ps. The model's early arc of
``cfg_ack``, which ``cfg_rst_n`` also reaches through a gate, lies about 9 ps
before the block's own 313.9 ps from ``u_regs/ack_q``. Every other group of
every mode and corner agrees within 1% or 0.5 ps.

What stays open, each in ``signoff/pending`` with its figure: the starting
utilization, both cell limits, the setup target, the workload power, the
``cfg_`` model figure and the two spare flops of group g34.
