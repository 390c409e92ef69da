First full synthesis
====================

The first synthesis of the integrated top ran on the RTL of commit 01bb6ec, with the
edits then open in the work tree. The replay unit was still an empty module at that
point, so its logic and its four 256x256 macros are missing from every count below,
and the status read path has no source yet. The netlist was built at the slow corner
(SS) against the ``func_64g`` constraints, with every module kept and all three
threshold voltages allowed. ``make synth`` rebuilds it, and ``make synth-pool-N``
builds other pool sizes beside it (Tools, in ``tools/``).

Cells by unit
-------------

Counts are synthesized cells, macros included, before scan, repair and the clock tree.

=================  ==========  ==========  ==========
Unit               16 entries  32 entries  40 entries
=================  ==========  ==========  ==========
``u_fec``              13,012      13,484      12,967
``u_crc``              12,037      11,643      13,285
``u_build``             8,742      11,140      11,920
``u_pool``              3,952       8,948      12,011
``u_select``            1,374       5,092       7,293
``u_pipe_tx``           3,094       3,095       3,096
``u_ingress``           1,934       2,038       2,069
``u_txfifo``              182         190         184
``u_regs``                154         166         158
``u_staging``              41          43          40
``u_txclk``                39          40          40
rest of the top            65          63          66
``u_replay``                0           0           0
**total**              44,626      55,915      63,140
registers               4,983       6,367       7,155
area (um2)             12,328      13,697      14,547
=================  ==========  ==========  ==========

The pool, the slot choice and the crossbar follow ``POOL_ENTRIES``, and the CRC and
FEC trees do not, though their counts move by about a tenth from run to run as their
timing changes. Going from 32 to 16 entries takes a fifth of the cells off, as the specification
expected. At 32 entries the design is about 56,000 cells without the replay unit. We
set the pool size once that unit is in, counting it and about a tenth more for scan,
repair and the clock tree against the specification's 85,000 placed cells.

Threshold voltages
------------------

=============  ==========  ==========  ==========
Flavor         16 entries  32 entries  40 entries
=============  ==========  ==========  ==========
RVT                 60.8%       63.8%       66.3%
LVT                 32.3%       29.0%       24.9%
SLVT                 6.9%        7.1%        8.8%
=============  ==========  ==========  ==========

SLVT stays well under the specification's 25%.

Worst paths
-----------

These are the ten worst setup paths of the 32-entry netlist at the slow corner, with
ideal clocks and wires estimated from fan-out. Synthesis's own layout estimate, which
adds buffering, met core_clk and tx_clk.

====  ====================================  ======================  ==========
Rank  Endpoint                              Startpoint              Slack (ps)
====  ====================================  ======================  ==========
1     ``cfg_ack`` (output)                  ``cfg_rst_n``              -1393.8
2     ``u_build/c_half_q[1004]``            ``u_build/b_second_q``       -47.0
3     ``u_build/c_half_q[989]``             ``u_build/b_second_q``       -38.0
4     ``u_build/c_half_q[998]``             ``u_build/b_second_q``       -35.2
5     ``u_build/c_half_q[978]``             ``u_build/b_second_q``       -34.0
6     ``u_build/c_half_q[982]``             ``u_build/b_second_q``       -32.4
7     ``u_build/c_half_q[999]``             ``u_build/b_second_q``       -30.7
8     ``u_build/c_half_q[1020]``            ``u_build/b_second_q``       -30.1
9     ``u_build/c_half_q[1023]``            ``u_build/b_second_q``       -30.1
10    ``u_build/c_half_q[1001]``            ``u_build/b_second_q``       -29.9
====  ====================================  ======================  ==========

- Rank 1 is not a functional path. The reset synchronizer's test bypass
  (``scan_mode ? rst_n : stage2_q``) is built from plain gates with a redundant term
  that reads ``rst_n`` beside ``stage2_q``, so the timer keeps an arc from the raw reset
  to every synchronized reset even with ``scan_mode`` held at 0. Its bound of 1 ns, less
  the 2 ns output delay of ``cfg_ack``, can never be met. A trial with the bypass built
  from the same two-cell clock mux as the test muxes removed the arc and this path.
- Ranks 2 to 10 run from the half-B select in stage B through the FEC's partial state
  to the stage C register. The select fans out to 58 loads behind one buffer (139 ps)
  before the XOR trees, so copies of ``b_second_q`` near the FEC would take most of the
  miss.

Settings that changed the result
--------------------------------

- Letting logic move across unit borders gave 51,735 cells against 55,178, but left
  22,796 of them at the top and merged the CRC into its neighbours, so cells could not
  be counted by unit. It also merged the reset bypass into the logic around it. Every border is
  now kept.
- A pattern that spans levels (``*sync*/stage1_q*``) matched only the top's own
  synchronizers during synthesis, which then timed the TX FIFO's Gray pointers as
  single-cycle paths between core_clk and tx_clk (slack -127 ps). The constraints now
  find first stages by their register name at every level.

Not checked
-----------

- The replay unit, the status read source and their macros.
- Hold, which synthesis does not time, and any corner but the slow one.
- Equivalence of the netlist with the RTL.

Complete RTL and the pool size
------------------------------

With every unit in place (commit 11641b6), the design synthesizes to 62,960 cells
at 40 pool entries and 55,812 at 32, of which the replay unit is about 1,400 cells
and its four macros. Placement with scan, repair and port buffers brings the 40-entry
netlist to 75,002 placed cells (placement 3 in the run table). Even the top of the
accepted range stays about 10,000 cells under the specification's 85,000 placed cells, because
each half carries at most one line, so the data crossbar is static and smaller than the
specification's estimate. We set ``POOL_ENTRIES`` to 40, the value that comes nearest, and add
no logic to reach the specification's size.

=================  ==========  ==========
Unit               32 entries  40 entries
=================  ==========  ==========
``u_fec``              12,581      12,329
``u_build``            10,631      12,211
``u_pool``              8,990      12,034
``u_crc``              11,472      11,822
``u_select``            4,722       6,994
``u_pipe_tx``           3,091       3,092
``u_ingress``           2,289       2,396
``u_replay``            1,435       1,411
others                    654         671
**total**              55,812      62,960
registers               6,700       7,504
SLVT share               7.6%        9.7%
=================  ==========  ==========

Cells by pool size
------------------

We synthesized the RTL of commit 11641b6 at 8, 32 and 40 entries with
``make synth-pool-8 synth-pool-32 synth`` in a build folder of its own, and
laid out each netlist with the flow of commit cd8c40b (``make final`` with
``LAYOUT_NETLIST`` set to the netlist and four threads). The 40-entry netlist
is the same file as the one signed off, and its layout gave the signed-off
DEF again, byte for byte. At 32 entries synthesis now gives 56,513 cells on
the same RTL, against 55,812 in the section above.

The 62% rule of the outline does not give a floorplan that builds at 8 or 32
entries, because the replay row, the FIFO columns and the M5 straps need a
core about 179 um wide whatever the pool size. The floorplan stopped with

::

    8 entries, 62%:  [ERROR FLW-0901] No room for replay channels: -3.94 um free
    32 entries, 62%: [ERROR FLW-0931] Every M5 strap offset covers a macro pin face
    8 entries, 57%:  [ERROR FLW-0931] Every M5 strap offset covers a macro pin face

We lowered ``CORE_UTILIZATION`` in steps of one percent until the floorplan
built, which it did at 61% for 32 entries and at 56% for 8. The outline then
shrinks by only 2% from 40 entries to 8.

Counts are read from the DEF component names. A cell belongs to the unit of
its first hierarchy level, and a cell whose name is not in the synthesized
netlist was added by the flow. Placed cells are counted as sign-off counts
them, without taps, end caps, fill, decap and macros, which gives exactly the
signed-off 80,315 at 40 entries. The routed figures are those of the routed
and filled database (``5_3_fillcell``).

====================================  ==========  ==========  ==========
Figure                                8 entries   32 entries  40 entries
====================================  ==========  ==========  ==========
synthesized cells, macros included        40,667      56,513      62,960
registers                                  4,672       6,700       7,504
SLVT share in synthesis                    12.1%       10.7%        9.7%
standard cells after placement            51,535      67,851      75,935
placed cells, routed                      55,955      73,611      80,315
of which synthesized                      39,560      55,520      61,513
repair buffers                             8,317       9,127      10,436
hold buffers                               4,267       5,048       4,419
port buffers                               1,741       1,742       1,741
tie cells                                  1,543       1,543       1,542
clock tree buffers                           312         331         328
scan-enable tree                             204         291         327
scan lockup latches                           11           9           9
taps and end caps                          6,863       6,863       6,898
fill and decap                            89,025      92,854      99,959
core utilization                             56%         61%         62%
die area (um2)                            42,942      42,903      43,809
====================================  ==========  ==========  ==========

From 40 to 8 entries synthesis loses 35% of its cells and the routed design
30%, because the flow adds 16,000 to 19,000 cells at every size. From 32 to
8 the routed design loses 24%. The tie cells sit at the macro pins, one for
each tied pin, and a little under half of the repair buffers are inside the
units. The cells by unit are in the specification (Sizes).

Not checked here: timing and sign-off of the 8- and 32-entry layouts, whose
detailed routes ended with no violations, and utilizations between whole
percents.

Release 2.0: units built alone
------------------------------

Release 1.1 kept every module's borders but built each with the times of the
whole design, so a one-line change of ``u_regs`` moved the border times of
``u_crc`` and ``u_fec`` and drew them anew (release 1.2's equiv failure).
Release 2.0 builds every module once, alone, with the ports of its text, and
reads the times at the borders from the committed border budgets
(``tools/borders.txt``). No group of units is used.

The border budgets come from the border run: the same RTL synthesized on
synthesis's own guess of each module's share of the period, then placed on
the release floorplan with the spares. Its placed timing is read at the
driver of every net that a unit's cell drives, and the slack of each net's
worst path is shared between the two sides of each border on it in
proportion to their delay (``make borders``). Ports that such nets join,
directly or through other ports, take one time, within the window from the
latest arrival to the earliest latest arrival of their nets. Macro outputs,
crossings and unconstrained ports keep the guessed times.

We made the budgets three times. The first covered only the top's nets, and
the replay buffer's enable, which crosses into the SRAM wrappers inside
``u_replay``, stayed on its guess and was the worst path after the clock tree
(-94 ps). The second covered every level. The third was the same rule on a
border run placed on release 1.1's outline with the spares, after the first
full layouts had grown the die to the netlist's area. The file of the third
(commit dc69161, from the border run of fe0a04a) is the release's.

==========================  ==========  ============  ===============  ==========
Setup slack (ps), SS        1.1         border run    budgets, top     2.0
                                        (own guess)   nets only
==========================  ==========  ============  ===============  ==========
Synthesized, loop           +173.2      --            +333.3           +274.6
Synthesized, stage C        +242.3      --            +269.9           +275.3
Synthesized, worst          +113.2      --            --               -602.8
Placed, loop                +70.4       +114.3        +101.0           +100.3
Placed, stage C             -116.6      -167.3        -118.0           -160.5
Routed, worst (ECO stage)   +38.9       --            -3.7             +10.3
==========================  ==========  ============  ===============  ==========

Synthesized figures are ``make synth-timing`` (ideal clocks, no wires, no
repair), placed figures ``make place-timing`` (placement parasitics, ideal
clocks), and the routed figure the route ECO stage's own after repair. The
"top nets only" run had no spares and the netlist's own outline; the 1.1
column is the netlist and layout of release 1.1 under the same scripts.

- The loop and stage C keep release 1.1's margins in the synthesized netlist
  and gain on them. The worst synthesized path is the synchronous reset's
  fan-out into ``u_replay``: a unit built alone leaves the buffering of a
  net that enters it and fans out to layout, which repairs it at placement.
- Placed, stage C is 44 ps worse than in release 1.1. The placement carries
  the spares and 1.9 points more utilization on the same outline, so the
  figure compares layouts as much as netlists. Routed and repaired, every
  mode closes at +10.3 ps against release 1.1's +38.9 ps.
- Synthesis gave ``u_crc`` 16,011 cells (1.1: 11,822), since the budget
  leaves it 457 ps between its borders. The netlist has 68,566 cells
  against 62,960, and its utilization in the release outline is 63.5%.

What stays open: the placed stage C and the routed margin are below release
1.1's, and no run tried a group of ``u_build`` with ``u_crc`` and ``u_fec``,
which the plan allows where a border costs setup.
