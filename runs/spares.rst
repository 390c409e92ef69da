Spare cells
===========

The spare rule was first run, at commit ae9ccbe, on the synthesized
netlist of release 1.1 (62,930 cells and 28 macros, the same floorplan as
release 2.0), with ``make floorplan place cts LAYOUT_THREADS=4``. The same
netlist through the flow of e801cb7, without spares, gives the figures
before. Slack is at the slow corner in func_64g, on placement parasitics.
Nothing was routed.

Placement
---------

The spare rule ran after the power grid and placed 1,263 cells in 89 groups
in under a second. The log of the power grid stage reads::

   [INFO FLW-0944] No room within 8.0 um for 4 spare cells: {sdfh of group 79} ...
   Spare cells: 1263 in 89 groups, status groups g3, g4, g5, g6, g7, 174 sdfh, 99 tielo, ...

and the stitch, after the first placement::

   Spare flop clocks: 22 on _03297_, 116 on _03295_, 5 on _03298_, 31 on _03296_
   Scan chains: 16 chains of 7670 flops, 9 lockup latches, scan enable tree of 2 levels

Groups 79 and 83 stand in the last replay channel, whose rows are 1.15 um
wide, so they have no flops. The spares add half a point of utilization.
The placement repair put in 674 more functional cells than without spares
(which nets took them was not looked at). The worst slack did not move.

==============================  ==================  ==================
Figure                          Without spares      With spares
==============================  ==================  ==================
Standard cells placed           74,984              76,921
of which spares                 --                  1,263 (1.64%)
Area of cells and macros        27,626 um2, 64%     27,836 um2, 65%
Detailed placement utilization  64.5%               65.0%
WNS, TNS                        -117.1 ps, -8.2 ns  -117.2 ps, -2.5 ns
Hold WNS                        -5.1 ps             -5.3 ps
Global route overflow           5,426 tracks        5,096 tracks
Wire length (global route)      1,415,766 um        1,454,223 um
Scan flops, chain lengths       7,496, 468-469      7,670, 479-480
Lockup latches                  9                   9
==============================  ==================  ==================

Clock tree
----------

The clock tree stage built the trees with the spare flops as sinks, and
every spare flop then hangs on a tree buffer and is dont_touch. The layout
check on the clock tree database (``LAYOUT_CHECK_STAGES=place:4_cts``)
passes its 16 rules, so no spare moved, changed size or picked up a load.
``make clock-tree`` passes in func_64g and func_32g at both corners. At the
slow corner in func_64g:

==========  ===================  ===================
Clock       Without spares       With spares
==========  ===================  ===================
core_clk    6,384 sinks, max     6,522 sinks, max
            290.8, skew 18.5     308.0, skew 19.6
tx_clk      1,060 sinks, max     1,091 sinks, max
            201.9, skew 14.1     229.5, skew 8.0
cfg_clk     49 sinks, max        54 sinks, max
            193.1, skew 3.0      150.3, skew 5.7
==========  ===================  ===================

Figures are in ps, and sinks are flops. The repair
after the tree warns that the tie nets hold too many pins to be left as they
are (99 tie outputs), and leaves them because they are
dont_touch.

``make scan-flush`` on the netlist of the clock tree database passes::

   scan flush: PASS, 1050 bits on 16 chains

Spare map
---------

The map of the release 2.0 layout, as ``make spare-map`` wrote it from the
routed database (``6_final.odb``) of the build of dc69161, which the release
record names. The spare rule placed the same 1,263 cells in the same 89
groups as on the release 1.1 netlist, since it reads only the floorplan.
The tree builder cloned the cfg_clk root mux there, and the flops behind a
clone count on cfg_clk.

::

   Spare map of 6_final.odb
   1263 spare cells in 89 groups, 91952 other standard cells, spares 1.35% of 93215

   group      x um     y um  cells  flops  flop trees
   g0        11.07    10.96     13      2  core_clk free, core_clk free
   g1        35.43     1.69     13      2  core_clk gated, core_clk gated
   g2        51.35    10.96     13      2  core_clk gated, core_clk gated
   g3        71.56    10.94     35      2  cfg_clk, core_clk gated
   g4        91.76    10.94     35      2  cfg_clk, core_clk gated
   g5       111.90    10.94     35      2  cfg_clk, core_clk gated
   g6       132.04    10.94     35      2  cfg_clk, core_clk gated
   g7       148.16     2.23     35      2  cfg_clk, cfg_clk
   g8       172.26    10.96     13      2  tx_clk, tx_clk
   g9        11.07    30.67     13      2  core_clk free, core_clk free
   g10       36.16    20.30     13      2  core_clk gated, core_clk gated
   g11       51.35    30.67     13      2  core_clk gated, core_clk free
   g12       71.50    30.67     13      2  core_clk gated, core_clk free
   g13       91.69    30.67     13      2  core_clk gated, core_clk gated
   g14      111.83    30.67     13      2  core_clk gated, core_clk free
   g15      131.98    30.67     13      2  core_clk gated, core_clk gated
   g16      148.41    20.39     13      2  tx_clk, tx_clk
   g17      172.26    30.67     13      2  tx_clk, tx_clk
   g18       11.07    50.38     13      2  core_clk free, core_clk free
   g19       36.16    40.82     13      2  core_clk gated, core_clk gated
   g20       51.35    50.38     13      2  core_clk gated, core_clk gated
   g21       71.50    50.38     13      2  core_clk gated, core_clk gated
   g22       91.69    50.38     13      2  core_clk gated, core_clk gated
   g23      111.83    50.38     13      2  core_clk gated, core_clk free
   g24      131.98    50.38     13      2  core_clk gated, core_clk gated
   g25      148.41    40.91     13      2  core_clk gated, tx_clk
   g26      172.26    50.38     13      2  tx_clk, tx_clk
   g27       11.07    70.09     13      2  core_clk free, core_clk free
   g28       36.16    60.26     13      2  core_clk gated, core_clk gated
   g29       51.35    70.09     13      2  core_clk gated, core_clk gated
   g30       71.50    70.09     13      2  core_clk gated, core_clk gated
   g31       91.69    70.09     13      2  core_clk gated, core_clk gated
   g32      111.83    70.09     13      2  core_clk gated, core_clk gated
   g33      131.98    70.09     13      2  tx_clk, tx_clk
   g34      148.41    60.34     13      2  tx_clk, core_clk free
   g35      172.26    70.09     13      2  tx_clk, tx_clk
   g36       11.07    89.80     13      2  core_clk free, core_clk gated
   g37       36.16    79.70     13      2  core_clk gated, core_clk gated
   g38       51.35    89.80     13      2  core_clk gated, core_clk free
   g39       71.50    89.80     13      2  core_clk gated, core_clk free
   g40       91.69    89.80     13      2  core_clk gated, core_clk gated
   g41      111.83    89.80     13      2  core_clk gated, core_clk gated
   g42      131.98    89.80     13      2  core_clk gated, core_clk gated
   g43      148.41    79.78     13      2  core_clk gated, core_clk gated
   g44      172.26    89.80     13      2  tx_clk, tx_clk
   g45       11.07   109.51     13      2  core_clk free, core_clk gated
   g46       36.16    99.14     13      2  core_clk gated, core_clk gated
   g47       51.35   109.51     13      2  core_clk gated, core_clk gated
   g48       71.50   109.51     13      2  core_clk gated, core_clk gated
   g49       91.69   109.51     13      2  core_clk gated, core_clk gated
   g50      111.83   109.51     13      2  core_clk gated, core_clk gated
   g51      131.98   109.51     13      2  core_clk gated, core_clk gated
   g52      148.41    99.22     13      2  tx_clk, tx_clk
   g53      171.88   109.48     13      2  tx_clk, tx_clk
   g54       11.07   129.22     13      2  core_clk free, core_clk gated
   g55       36.16   119.66     13      2  core_clk gated, core_clk gated
   g56       37.04   134.89     13      2  core_clk gated, core_clk gated
   g57       51.35   129.22     13      2  core_clk gated, core_clk gated
   g58       71.50   129.22     13      2  core_clk gated, core_clk gated
   g59       91.69   129.22     13      2  core_clk gated, core_clk gated
   g60      111.83   129.22     13      2  core_clk gated, core_clk gated
   g61      131.98   129.22     13      2  core_clk gated, core_clk gated
   g62      147.20   137.05     13      2  core_clk gated, core_clk gated
   g63      148.41   119.75     13      2  core_clk gated, core_clk gated
   g64      172.26   129.22     13      2  tx_clk, core_clk gated
   g65       11.07   148.93     13      2  core_clk gated, core_clk gated
   g66       31.21   148.93     13      2  core_clk gated, core_clk gated
   g67       51.44   148.93     13      2  core_clk gated, core_clk gated
   g68       71.50   148.93     13      2  core_clk gated, core_clk gated
   g69       91.69   148.93     13      2  core_clk gated, core_clk free
   g70      111.83   148.93     13      2  core_clk gated, core_clk free
   g71      131.98   148.93     13      2  core_clk gated, core_clk free
   g72      148.43   152.44     13      2  core_clk gated, core_clk free
   g73      172.26   148.93     13      2  tx_clk, core_clk gated
   g74       38.76   170.42     13      2  core_clk gated, core_clk gated
   g75      111.76   168.62     13      2  core_clk gated, core_clk gated
   g76      172.26   168.64     13      2  tx_clk, tx_clk
   g77       38.76   193.10     13      2  core_clk gated, core_clk gated
   g78      111.76   188.32     13      2  core_clk gated, core_clk gated
   g79      148.50   178.14     11      0  
   g80      172.26   188.35     13      2  tx_clk, core_clk gated
   g81       38.76   215.78     13      2  core_clk gated, core_clk gated
   g82      111.76   208.03     13      2  core_clk gated, core_clk gated
   g83      148.50   202.98     11      0  
   g84      172.26   208.06     13      2  tx_clk, core_clk gated
   g85      111.76   227.75     13      2  core_clk gated, core_clk gated
   g86      152.29   228.43     13      2  core_clk gated, core_clk gated
   g87      172.25   227.77     13      2  tx_clk, tx_clk
   g88       36.25   236.90     13      2  core_clk gated, core_clk gated

   kind     cell                    count
   ao22     AO22x1_ASAP7_75t_R         80
   aoi22    AOI22x1_ASAP7_75t_R        89
   buf      BUFx2_ASAP7_75t_R          89
   inv      INVx1_ASAP7_75t_R         198
   nand2    NAND2x1_ASAP7_75t_R       178
   nor2     NOR2x1_ASAP7_75t_R        178
   oai22    OAI22x1_ASAP7_75t_R        89
   sdfh     SDFHx1_ASAP7_75t_R        174
   tielo    TIELOx1_ASAP7_75t_R        99
   xor2     XOR2x1_ASAP7_75t_R         89

   flop tree         flops
   cfg_clk               6
   core_clk free        22
   core_clk gated      118
   tx_clk               28

   Greatest distance from a placed cell to a group: 14.09 um (hold30683 at 182.22 99.77 um)
   Placed cells more than 15 um from a group: 0

   word                  bits registers, um            AND-OR matched   inverters near
   u_replay status         32 125.0-139.0, 3.0-11.0                32               22
   u_regs cfg_rdata        32 121.0-140.0, 1.0-4.0                 32               19
   both words              64                                      53

Spare flop trees
----------------

The stitch gives each spare flop its tree from the functional flops around
it after the first placement, a rough one, and the main placement then moves
those flops. On the routed database of release 2.0 the earlier form of the
map's check, which asked for a flop of the own tree within 15 um, found 42
of 174 spare flops without one. Most of them stand where there is no
functional flop of any tree within 15 um, and the status flops sit on
cfg_clk by their own rule. The check now states the rule whole (Spare cells
in the specification), and the branches of the core_clk spare flops are
chosen again after the detailed placement.

The hook was not run in the flow. It was applied to a copy of the release
2.0 placed database (``3_place.odb``, the same file as ``3_5_place_dp.odb``)
in a session of its own, and the map was run on the copy before and after,
and on the routed database. The hook printed::

   Spare flop trees: 5 from gated to free, 5 from free to gated, 130 kept on core_clk, 0 kept for a lockup latch, 5 on core_clk with tx_clk or cfg_clk by the rule
   Spare flop trees: 29 of tx_clk and cfg_clk kept, 9 of them with another tree by the rule; 5 status flops kept on cfg_clk, 5 of them with another tree by their neighbours

It moved spare_g9, g11, g14, g38 and g39 (second flops) from free to gated,
and the second flops of g13, g15, g24 and g30 and the first of g25 from
gated to free. The free branch keeps 22 spare flops, so as many are clocked
at idle as before. The DEF of the copy differs from that of the placed
database in the members of the two core_clk nets alone. On the copy after
the hook, ``make layout-check`` passes the 16 rules of the placed stage and
``make scan-flush`` passes on its netlist (1050 bits on 16 chains). In a
copy with spare_g34_sdfh_1 put on the gated branch, the hook left it there,
since it launches scan_lockup_14_2 through a repair buffer.

==============  ==========  =====  ======  =======  ======  ========  =========
Flop tree       Database    Flops  Within  Nearest  Misses  Worst um  Median um
==============  ==========  =====  ======  =======  ======  ========  =========
cfg_clk         placed      1      1       0        0       9.22      9.22
\               after hook  1      1       0        0       9.22      9.22
\               routed      1      1       0        0       8.80      8.80
core_clk free   placed      22     20      0        2       31.48     3.58
\               after hook  22     22      0        0       12.79     3.88
\               routed      22     20      0        2       31.48     3.56
core_clk gated  placed      118    86      28       4       82.09     2.83
\               after hook  118    86      28       4       82.09     2.84
\               routed      118    86      28       4       82.09     2.70
tx_clk          placed      28     22      0        6       25.62     1.90
\               after hook  28     22      0        6       25.62     1.90
\               routed      28     22      0        6       25.62     1.90
all             placed      169    129     28       12      82.09     2.81
\               after hook  169    131     28       10      82.09     2.87
\               routed      169    129     28       12      82.09     2.70
==============  ==========  =====  ======  =======  ======  ========  =========

"Within" counts the spare flops with a functional flop of their tree within
15 um, "nearest" those with no functional flop of any tree that near whose
nearest one is of their tree. The distances are to the nearest flop of the
own tree. The five status flops are on cfg_clk in all three databases, at
5.16 to 48.47 um from a cfg_clk flop, with gated flops within 2.2 um of the
first four.

The ten misses after the hook need another scan domain:

- spare_g16, g52 (tx_clk, both flops): gated flops at 11.3 to 13.1 um, the
  nearest tx_clk flop at 24.4 to 25.6 um.
- spare_g33 (tx_clk, both): no functional flop within 15 um, the nearest
  one free at 15.3 and 15.5 um, tx_clk at 17.1 um.
- spare_g43, g86 (gated, both): no functional flop within 15 um, the
  nearest on tx_clk at 15.1 to 22.6 um, gated at 18.4 to 28.2 um. The
  nearest core_clk flop is gated.

The routed database gives the same misses as the placed one. Between the
two, the distances of the misses changed by 1.2 um at most (spare_g33_sdfh_0
from 17.16 to 16.01 um).

On the release 2.1 layout (commit f5db88f) the hook ran in the flow and
printed::

   Spare flop trees: 4 from gated to free, 2 from free to gated, 141 kept on core_clk, 0 kept for a lockup latch, 2 on core_clk with tx_clk or cfg_clk by the rule
   Spare flop trees: 22 of tx_clk and cfg_clk kept, 4 of them with another tree by the rule; 5 status flops kept on cfg_clk, 5 of them with another tree by their neighbours

The map on its routed database gives 14 free, 133 gated and 22 tx_clk
spare flops and the 5 status flops on cfg_clk. 137 have a functional flop of
their tree within 15 um and 30 stand nearest to one of their tree beyond
it. The two flops of spare_g34 (tx_clk) miss: gated flops stand at 12.0 and
12.2 um, the nearest tx_clk flop at 26.0 um. They stand open in
``signoff/pending``. 41 spare flops run at idle (2.0: 56). The greatest
distance from a placed cell to a group is 14.12 um, and the AND-OR spares
within 20 um of the status words are 32 for each word and 37 of 64 for both.

Checks
------

``make layout-check`` passes on the floorplan and placed databases (13 and
16 rules). Each kind of damage that ``tests/cases/spare_damage.tcl`` makes to
a copy of the placed database fails it with one rule:

=========  ===================================================================
Damage     Failing line
=========  ===================================================================
moved      ``FAIL 1263 spare cells in place and size: 1 faults,
           {spare_g4_nand2_0 moved to 91.746 11.340 R0 FIRM}``
resized    ``... {spare_g4_nand2_0 resized to NAND2x2_ASAP7_75t_R}``
removed    ``... {spare_g4_nand2_0 missing}``
used       ``FAIL spare inputs tied low and outputs open: 1 faults,
           {spare_g4_nand2_0/Y connected to spare_g4_nand2_0_y}``
=========  ===================================================================

The idle power check fails on the power tables of release 1.1 held against
the placed DEF with spares (``2526 spare cells of the layout missing from the
power tables: FAIL``).

Open and unchecked
------------------

- In the release 2.0 layout the 1,263 spares are 1.35% of the 93,215 placed
  cells, against about 1% planned. The 15 um reach sets the count (The spare
  rule in the specification).
- In the release 2.0 layout the status registers stand 121 to 140 um from
  the west edge. Each word alone gets 32 AND-OR spares of its own within
  20 um, both at once 53 of 64.
- The layout has not been rebuilt with the spare flop hook. The figures
  after it are from a copy of the release 2.0 placed database, and the clock
  trees, timing and idle power of the new branches are unchecked. The flow configuration is a prerequisite of the floorplan, so
  the next build lays the design out anew.
- Ten spare flops (g16, g33, g43, g52 and g86) stay off the tree of their
  neighbours, because the hook does not change a flop's scan domain. The
  map fails on them.
- The clock tree stage and the route ECO move functional flops after the
  hook. On release 2.0 that moved no spare flop across the check, but the
  check is run on the routed database only by hand.
- The layout check does not test that the spare flops are kept from sizing
  after the tree is built; that was looked at by hand on the clock tree
  database.
- A metal-only fix that uses a spare will fail the layout check until the
  check is told which spares the fix uses, for which it has no input yet.
