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
- The neighbour rule for the spare flops reads the first placement, and the
  functional flops move in the later placement. Whether every spare flop
  still stands among flops of its tree was not measured.
- The layout check does not test that the spare flops are kept from sizing
  after the tree is built; that was looked at by hand on the clock tree
  database.
- A metal-only fix that uses a spare will fail the layout check until the
  check is told which spares the fix uses, for which it has no input yet.
