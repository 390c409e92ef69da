fpk_top integration notes
=========================

``fpk_top`` is delivered to the chip as a hard macro: one ASAP7 block with
its own clock trees, power grid and scan chains, 28 SRAM macros inside, and
pins on all four edges. These notes give what the parent level needs to place,
clock, power, reset and test it. The functions behind the ports are in the
interface specification (fpk_top interface), and the limits quoted are the
specification's (Lifeline-FPK transmit flit packer).

Unless a figure says otherwise, it comes from the routed layout with M7
supply pins and the route ECO stage, built from commit 0909f13 in a clean
checkout (release 1.1). Each figure names the make target
or sign-off run that made it, so after a layout change the figures are
refreshed by running that target again. The views for the parent are
written by ``make handoff`` into ``build/handoff`` (Hand-off views).

Outline and pins
----------------

The die is 183.546 x 238.680 um, with the core 1.08 um inside it on every
side (181.386 x 236.520 um). It was sized from the synthesized cells, every
flop counted at its scan twin's area, and the macros at 62% of the core with
a height of 1.3 times the width (specification, Floorplan). Signals route on
M2 to M7. The block's supply pins are its M7 straps (Power).

Pins sit at the die boundary on M4 on the west and east edges and on M5 on
the north and south edges. Their order is set by ``flow/pin_order.cfg`` and
the pins of each edge are spread evenly over a span that faces the logic
they serve:

- West, ``mc_`` ports, from the south edge to the bottom of the replay macro
  row, so every pin faces the ingress strip. ``core_clk`` stands between the
  DRS header and the DRS data.
- North, ``rxl_`` ports, over the replay macro row.
- East, the PIPE lanes over the TX FIFO columns, lane 0 at the south and
  lane 15 at the north. The FIFO row r holds lanes 2r and 2r+1, so the 64
  pins of each lane face their own macro and its output flops.
- East, ``pclk``, ``pipe_tx_clk``, ``pipe_tx_start`` and ``pipe_tx_rate``
  in the middle of the edge, between lane 7 and lane 8. The line-rate clock
  unit is placed next to ``pclk``, and the forwarded clock leaves beside it,
  so its wire to the pin is short and the lanes lie on both sides of it at
  no more than half the edge.
- South, the register port, the three resets and the scan ports.

The table below is generated from the routed DEF by ``make pin-table``
(``flow/pin_table.py``). The script also fails when a pin's name, direction
or width differs from the interface specification, or when the order on an
edge differs from ``flow/pin_order.cfg``, so it is rerun on every new layout.
Exact pin shapes for the parent are in the LEF of the hand-off.

.. include:: pins.rst

The scan ports carry the scan_clk budget of 2,000 ps in scan_shift only. In
the functional modes ``scan_in`` reaches only the scan inputs of flops, which
``scan_en`` deselects, and every chain starts and ends on a core_clk flop, so
the scan ports get the west port's core_clk budget of 430 ps there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func_64g
     - func_32g
     - scan_shift
   * - core_clk
     - west pin
     - 952 ps
     - 952 ps
     - off (scan_clk)
   * - pclk
     - east pin
     - 1,000 ps
     - 1,000 ps
     - off (scan_clk)
   * - pclk_div2
     - divider buffer output in ``u_txclk``
     - 2,000 ps, stopped at the slow gate
     - 2,000 ps
     - --
   * - tx_clk
     - rate mux output in ``u_txclk``
     - 1,000 ps (pclk)
     - 2,000 ps (pclk_div2)
     - scan_clk
   * - pipe_tx_clk
     - forwarded tx_clk on its east pin
     - 1,000 ps
     - 2,000 ps
     - scan_clk, timed as data
   * - cfg_clk
     - south pin
     - 5,000 ps
     - 5,000 ps
     - off (scan_clk)
   * - scan_clk
     - south pin
     - --
     - --
     - 10,000 ps

In scan_shift every test mux selects scan_clk, so each tree is driven from
the scan_clk pin through its own test mux.

Insertion delay
~~~~~~~~~~~~~~~

The parent must balance its trees against the arrival of each clock at the
block's registers. The figures below are from ``make clock-tree`` on the
routed database (``6_final.odb``) with parasitics extracted from the routing,
each mode and corner in a session of its own. They are nominal arrivals in ps,
measured from the clock's pin (from ``pclk`` for pclk_div2 and tx_clk),
without the derates, which would count as skew. "Root" is the arrival at the
source pin of a generated clock, where its tree starts. SS is the slow corner
and FF the fast one.

============  ========  ======  =====  ======  ======  ======  =====  ======
Clock         Mode      Corner  Root   Min     Max     Mean    Skew   Sinks
============  ========  ======  =====  ======  ======  ======  =====  ======
core_clk      both      SS      --     292.3   315.8   298.8   23.5   6,603
core_clk      both      FF      --     186.5   207.1   192.4   20.6   6,603
tx_clk        func_64g  SS      82.5   189.0   203.8   192.9   14.8   1,099
tx_clk        func_64g  FF      47.7   118.1   131.1   121.4   12.9   1,099
tx_clk        func_32g  SS      229.5  335.9   350.8   339.9   14.8   1,099
tx_clk        func_32g  FF      126.7  197.2   210.1   200.4   12.9   1,099
pclk          both      SS      --     42.5    43.7    43.5    1.2    10
pclk          both      FF      --     24.5    25.8    25.6    1.3    10
pclk_div2     both      SS      190.0  192.9   192.9   192.9   0.0    1
pclk_div2     both      FF      104.0  106.8   106.8   106.8   0.0    1
cfg_clk       both      SS      --     159.2   165.3   161.1   6.2    54
cfg_clk       both      FF      --     102.9   109.6   103.9   6.7    54
============  ========  ======  =====  ======  ======  ======  =====  ======

Sinks count register clock pins and macro clock pins (core_clk 6,567 flops
and 36 macro pins, tx_clk 1,083 flops and 16 macro pins), the spare flops
of each tree among them. core_clk, pclk and cfg_clk read the same in both
functional modes. The figures are those of the release 2.2 layout (build of
4b05abd).

Against the specification's budgets at the slow corner, core_clk reaches its
last sink at 315.8 ps (limit 380 ps) and tx_clk at 350.8 ps at 32 GT/s and
203.8 ps at 64 GT/s (limit 450 ps). The 32 GT/s figure includes the divider's
clock-to-output and the slow gate ahead of the tx_clk tree, which is why it
is the larger. Skew is at most 23.5 ps in any domain (limit 60 ps). In
scan_shift the tx clock tree starts two buffers behind the scan input of
its test mux, which the functional clocks do not pass.
``make clock-tree`` times func_64g and func_32g only. The scan_clk arrivals
in scan_shift are not reported by it.

Forwarded clock
~~~~~~~~~~~~~~~

``pipe_tx_clk`` is tx_clk after the rate mux, driven through the forwarding
buffer ``u_txclk/u_forward_buffer`` to its pin. It has the polarity of tx_clk
and runs at 1.0 GHz at 64 GT/s and 500 MHz at 32 GT/s. ``pipe_tx_data``,
``pipe_tx_start`` and ``pipe_tx_rate`` are tx_clk registers, timed against
``pipe_tx_clk`` at its pin with a maximum output delay of half a tx_clk
period and a minimum of 0. This models a PHY that samples them on the
rising edge of ``pipe_tx_clk`` after the one that launches them, with half a
period of setup and no hold time. At the falling edge between the two the
data are settled with only the sign-off slack to spare, so that edge is not
a sampling point. ``make clock-tree``
does not report the arrival of ``pipe_tx_clk`` at its pin. The Liberty
check (``make liberty-check``) times it from the ``pclk`` pin, with the
derates, at 218.3 to 257.2 ps at SS and 136.6 to 159.1 ps at FF in func_64g,
and 351.1 to 411.3 ps at SS and 207.9 to 241.9 ps at FF in func_32g (rising
edge, early to late, on the release 2.2 layout). At 32 GT/s that path runs through the divider register, and the
func_32g timing models carry it as arcs from ``pclk`` of their own (Hand-off
views). In scan_shift the forwarded clock toggles with scan_clk and is
timed as data against the core registers.

Port budget reference
~~~~~~~~~~~~~~~~~~~~~

The input and output delays of the west, north, south and scan ports count
from the mean clock arrival at the block's registers, not from the clock pin.
The constraints set each budget against the register whose clock arrival,
midway between early and late, lies nearest the mean of its domain. The parent
must launch and capture these ports with its own registers clocked at the
time the block's registers see the clock. Seen from the pin, that is the
mean in the table above (core_clk 271.1 ps at SS, 170.9 ps at FF). The east
outputs count from ``pipe_tx_clk`` at its pin instead.

Timing exceptions
-----------------

Every exception in the constraints is listed below. Each has its reason
written beside it in ``constraints/``, and the reasons here follow them. The bounds are
1,000 ps, the specification's largest bound on a crossing or an asynchronous
input, always with ``-ignore_clock_latency``. scan_shift has no path
exception. The clock definitions and derates are not exceptions and are not
listed.

.. list-table::
   :header-rows: 1
   :widths: 12 28 28 32

   * - Modes
     - Constraint
     - Paths
     - Reason
   * - func_64g, func_32g
     - ``set_max_delay 1000`` and ``set_false_path -hold``, from the resets
     - from ``core_rst_n``, ``tx_rst_n``, ``cfg_rst_n``
     - asserted asynchronously and released through a synchronizer in each
       domain, so they have no clock
   * - func_64g, func_32g
     - ``set_max_delay 1000`` and ``set_false_path -hold``, to every
       ``*stage1_q*/D``
     - into the first stage of every synchronizer: TX FIFO Gray pointers,
       drain request and done, rate and status handshakes, the other side's
       reset, and the other side's view of this side's reset
     - the first stage takes a level from an unrelated clock. The bound keeps
       the bits of a Gray pointer within one bound of each other, and hold is
       dropped because the clocks have no fixed phase
   * - func_64g, func_32g
     - ``set_max_delay 1000`` and ``set_false_path -hold``, cfg_clk to
       ``u_txclk/rate_target_q*/D``
     - rate value, register port to the pclk domain
     - the value is held while its request crosses to pclk and is loaded two
       pclk edges after the request
   * - func_64g, func_32g
     - ``set_max_delay 1000`` and ``set_false_path -hold``, core_clk to
       ``u_regs/cfg_rdata*/D``
     - status word, core to register port
     - the core holds it from its acknowledge until the request falls, and it
       is loaded only after the synchronized acknowledge
   * - func_64g, func_32g
     - ``set_max_delay 1000`` and ``set_false_path -hold``, cfg_clk to
       ``u_replay/status_data_q*/D``
     - status address, register port to core
     - the address is held from the request until the acknowledge returns,
       and the core samples only after the synchronized request
   * - func_64g, func_32g
     - ``set_max_delay 1000`` and ``set_false_path -hold``, to the loads of
       ``scan_lockup_*/Q`` through buffers and inverters
     - from each lockup latch into the scan input of the next flop
     - shift happens only in scan_shift, where every flop runs on scan_clk.
       Repair may put buffers or inverter pairs after a latch, so the bound
       follows them
   * - func_64g
     - ``set_sense -type clock -stop_propagation`` of pclk_div2 at
       ``u_txclk/u_slow_gate/u_cell/GCLK``
     - pclk_div2 beyond the slow gate
     - the slow gate is shut at 64 GT/s. Stopping the clock there, and not
       by case analysis on the enables, keeps the gating checks of both gates
   * - func_32g
     - ``set_sense -type clock -stop_propagation`` of pclk at
       ``u_txclk/u_fast_gate/u_cell/GCLK``
     - pclk beyond the fast gate
     - the fast gate is shut at 32 GT/s, same reason
   * - func_32g
     - ``set_disable_inferred_clock_gating`` on ``u_txclk/u_rate_mux/u_cell/A``
     - the clock-gating check a timer infers at the rate mux input from the
       fast gate
     - with pclk stopped there the pin looks like an enable of tx_clk. It is
       a clock at 64 GT/s and idle at 32 GT/s. The switch is covered by the
       gating checks on both gates' enables, timed in both functional modes,
       and by the bench's rate run
   * - func_64g, func_32g
     - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - every test mux, reset synchronizer bypass and scan enable
     - functional clocks on every test mux, reset synchronizers in use, no
       shift
   * - scan_shift
     - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - as above
     - every test mux on scan_clk, reset synchronizers bypassed, every scan
       flop in shift

The hand-off SDC of each mode carries the same exceptions with these
reasons as comments (Hand-off views).

Resets
------

The three resets are asserted asynchronously and released through a
synchronizer in their own domain. The clock of each domain must run while
its reset is asserted, because the functional flops reset synchronously from
the synchronizer's output.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Reset
     - Effect alone
     - Minimum length
   * - ``core_rst_n``
     - Link-layer reset. Pool, staging, pipeline, sequence numbers, window
       and replay state are lost, and the next new flit is number 0. The FIFO
       pointers keep their values. The flits written before the reset never
       leave, idle flits are sent until new flit 0, and after release the
       core drains the FIFO before it writes. West ready outputs fall at once
       and ``rxl_`` events are ignored.
     - 40 ns
   * - ``tx_rst_n``
     - The tx side stops, its outputs read 0 and the rate returns to 64 GT/s.
       The FIFO pointers keep their values. After release the tx side drains
       the FIFO, sends an idle flit first, and the core replays every
       unacknowledged flit by itself.
     - 40 ns
   * - ``cfg_rst_n``
     - CTRL returns to 0 and ``cfg_ack`` stays low. The core-domain
       registers and the rate in effect do not change.
     - 100 ns

The parent must keep these rules:

- At power-up, assert all three together with core_clk, pclk and cfg_clk
  running, and keep ``core_rst_n`` and ``tx_rst_n`` asserted together for at
  least 40 ns. The FIFO pointers reset only while both are asserted.
- Reset the receive link layer, and through it the far end's receiver,
  with ``core_rst_n``, so that no ack or nak sent before the reset reaches the
  block after its first drain.
- After a ``tx_rst_n`` at 32 GT/s the link runs at 64 GT/s while CTRL still
  reads 1 (interface specification, Access rules), so software
  must write CTRL again to return to 32 GT/s.
- A register request cut by ``cfg_rst_n`` is not acknowledged and must be
  repeated.

The minimum lengths cover the synchronizers, the cross-domain reset
synchronizers and their way back, two gated edges and, at 32 GT/s, the
slower tx_clk (specification, Resets).

The register map is in the interface specification (fpk_top interface,
Register port).

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V, with no other domain.

=====  =====================  ========  ========  ===========  ===============
Layer  Use                    Width     Spacing   Pitch        Offset
=====  =====================  ========  ========  ===========  ===============
M1     rails along the rows   0.018     --        0.54         0
M2     rails along the rows   0.018     --        0.54         0
M4     macro supply pins      --        --        --           --
M5     straps north-south     0.312     0.072     7.440        3.996
M6     straps east-west       0.288     0.096     10.752       0.513
M7     straps north-south,    0.544     0.096     7.424 or     3.864
       block supply pins                          7.488
=====  =====================  ========  ========  ===========  ===============

Sizes are in um, offsets from the core's west or south edge to the first
strap's centre. The M5 pitch is derived in ``flow/pdn.tcl`` so that a whole
VDD and VSS pair crosses the M4 supply pins of the narrowest macro, and the
offset keeps every pair clear of the macros' pin faces. Each M7 pair stands
over an M5 pair, VSS over VSS and VDD over VDD, so the current of the macros
goes down one stack of vias at each M6 crossing instead of along M6. Because
7.440 um is not a whole number of 64 nm M7 tracks, each M7 pair is centred
on the track nearest to its M5 pair, and the M7 pitch is 116 or 117 tracks.
M6 is joined to M7 by arrays of 3 x 7 V6 cuts at an 80 nm pitch. The figures
are from the grid step's log line and the routed DEF.

The block's supply pins are the 24 M7 straps of each net, 0.544 um wide and
236.538 um long (y 1.071 to 237.609 um), listed under Supply pins above. The
LEF of the hand-off gives them as VDD and VSS pins on M7, and its M7
obstruction covers the die except these shapes. Nothing of the block lies
above M7, so the parent's grid must run its lowest straps on M8 east-west
and drop V7 vias onto the M7 pins wherever it crosses them, at a pitch that
meets its own share of the drop budget. M7 also carries the block's signals
between the pairs, so the parent must route nothing on M7 over the block.

Power and drop in the whole sign-off run of a clean checkout of 0909f13 and
in ``make idle-power`` of that build (two runs of sign-off's power check on
the routed netlist with extracted parasitics, at the typical corner in
func_64g):

==================================  ==========  ========================================
Figure                              Value       Run
==================================  ==========  ========================================
Full load, total (workload run)     271.26 mW   whole run and ``make idle-power``
Full load, standard cells           57.16 mW    ``make idle-power``
Full load, 28 macros                214.09 mW   ``make idle-power``
Idle, total (idle run)              115.12 mW   ``make idle-power``
Idle, standard cells                4.47 mW     ``make idle-power``
Idle, 28 macros                     110.65 mW   ``make idle-power``
Static drop, worst net              2.00%       whole run
Static drop                         14.0 mV     whole run
==================================  ==========  ========================================

The macro figures are the fake macros' Liberty power plus the specification's
budget added to each instance: 6 mW for each of the four 256x256 replay
macros, 2 mW for each of the eight 128x64 staging macros and 1.5 mW for each
of the sixteen 64x64 FIFO macros, 64 mW in all. The 14.0 mV drop is the
block's share of the chip's IR budget (limit 3%). Sign-off's configuration
sets no ``[power] sources``, so its drop analysis feeds each net over the
whole length of every M7 supply pin at the ideal voltage. The parent must
keep the M7 pins at that voltage, and its own drop comes on top. With the
M7 pairs at the M6 pitch instead of over the M5 pairs, the drop was 3.99%,
because the FIFO macros' current then ran along the M6 straps (run record
Supply pins on M7).

Scan
----

In scan_shift (``scan_mode`` and ``scan_en`` at 1) every flop is clocked by
``scan_clk`` (10 ns) through the test mux at the root of its tree, the reset
synchronizers are bypassed and the root core clock gate is held open by its
test enable. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, both on the
south edge and budgeted at 2,000 ps from the mean scan_clk arrival. In functional mode ``scan_mode`` and ``scan_en`` must be
tied to 0.

The 16 chains hold 7,702 scan flops, 174 of them spare flops. The eight reset synchronizer stages
have an asynchronous clear and no scan twin, so they are not scanned. Chain
lengths are from the stitch report (``scan_chains.txt`` in the layout's
reports) as ``flow/checks/scan_lengths.py`` reads it against the routed
netlist, and ``make scan-flush`` shifts every chain on the routed netlist.

=====  ======  ==============  ===============================================
Chain  Flops   Lockup latches  Clock trees crossed, in shift order
=====  ======  ==============  ===============================================
0-12   481 or  0               core_clk only
       482
13     482     2               core_clk, tx_clk, core_clk
14     481     2               core_clk, tx_clk, core_clk
15     482     5               core_clk, tx_clk, cfg_clk, pclk, pclk_div2,
                               core_clk
=====  ======  ==============  ===============================================

Chains hold 481 or 482 flops, as ``flow/checks/scan_lengths.py`` reads them
against the routed netlist of the release 2.2 layout, which has the same nine
lockup latches on the same chains as release 1.1. The order of the trees
crossed was read for release 1.1 and not again. A lockup latch
(``scan_lockup_C_N``) stands wherever a chain passes from one clock tree to
another. It is transparent in the low phase and holds the shifted bit for
half a cycle. Every chain starts and ends on a core_clk flop, and none ends
on a synchronizer's first stage. Only shift is constrained and checked.
There is no capture mode in the constraints, and no fault coverage has been
measured.

Spare cells
-----------

Release 2.0 carries 1,263 spare cells in 89 groups, placed and fixed in the
floorplan on a grid of about 20 um, so that no placed cell is more than
15 um from a group. A group holds two NAND2x1, two NOR2x1, two INVx1, one
AOI22x1, OAI22x1, XOR2x1 and BUFx2, two SDFHx1 and a TIELOx1. The five
groups along the south edge between the ``cfg_rdata`` pins and the TX FIFO
hold 16 AO22x1, 4 INVx1 and 2 TIELOx1 more each, for fixes of the status
word path from ``u_replay`` to ``cfg_rdata``. Spare instances are named
``spare_gN_KIND_M`` (``spare_g12_nand2_0``), and each group's tie nets
``spare_gN_tielo_M_low``. The rule is in the specification (Lifeline-FPK
transmit flit packer, Spare cells), and ``make spare-map`` writes the groups
with their places, counts and flop clocks from the last layout database.

Every data input is tied low through a tie cell of its group, and the gate
outputs are open. Gates and tie cells are dont_touch from the floorplan on,
and the spare flops from the clock tree stage on. The flops are scan flops
on the 16 chains, so chain lengths count them. Each is clocked from the tree
of the flops around it:

================  =====  =======================================
Tree              Flops  Where
================  =====  =======================================
core_clk, gated   116    core, replay channels, staging columns
core_clk, free    22     ingress strip, a few second flops
tx_clk            31     output strip and the FIFO's west face
cfg_clk           5      status groups beside ``u_regs``
================  =====  =======================================

The counts are from the placement and clock tree of the release 1.1 netlist
(Spare cells run). Spare flops on the free trees are clocked at idle and
count in the idle power check.

A metal-only change uses a spare in place:

- the spare's inputs are disconnected from its tie net and wired to the new
  signals, and the tie cell stays for the inputs left unused;
- its output is wired to the loads, and for a flop the scan chain is kept;
- no cell is added, moved or resized, so sign-off's frozen check can hold
  the base layers and list the used spares under its exceptions;
- the layout check then reports the used spares as connected, and the fix
  must name them.

Idle and rate-switch results
----------------------------

Idle
~~~~

The idle run of the testbench (``+test=idle``) brings the link up and then
sends no traffic and no acknowledgement for 2 us. The power check takes its
window from the figures that the run prints, ``bench_idle_start_ns`` =
326.2 ns and ``bench_idle_end_ns`` = 2326.2 ns. In the gate-level run of the
routed netlist that the power check makes, the root clock gate
``u_core_gate`` has its enable low and its gated output at 0 with no toggle
over the whole window, so the core clock is stopped, while the line-rate
side sends 1,093 idle flits.

``make idle-power``, run by ``make signoff`` in a clean checkout of commit
0909f13 on the layout that it built, ends in

::

    run          total mW  macros mW   cells mW
    workload      271.255    214.093     57.162
    idle          115.116    110.649      4.467
    idle standard-cell power 7.8% of the workload's, limit 15%: PASS

=========================  ============  ============  =====================
Figure                     Workload run  Idle run      Run
=========================  ============  ============  =====================
Window (ns)                946.2-3382.2  326.2-2326.2  bench figures
Standard-cell power (mW)   57.16         4.47          ``make idle-power``
Clock network (mW)         6.53          1.74          ``make idle-power``
Leakage (mW)               3.76          3.84          ``make idle-power``
Idle share of workload     --            7.8%          ``make idle-power``
=========================  ============  ============  =====================

The idle share is 7.8% against the specification's 15%. Most of the idle
standard-cell power is leakage.

Rate switch
~~~~~~~~~~~

The rate run (``+test=rate``) switches the rate six times with traffic
flowing: 64 to 32 GT/s and back, a write of 32 then 64 back to back, a
rewrite of the rate in effect, and one more switch each way. It also
replays about 100 flits at 32 GT/s after a nak. The bench checks every half
that it receives. The sequence check and the scoreboard accept no lost or
repeated half, except the replay that the nak asked for, and the pulse check
rejects any ``pipe_tx_clk`` pulse under 500 ps. The run prints a line for
each switch with the shortest pulses and the longest low time in the two
cycles before and the three cycles after the first pulse of the new rate.

The RTL figures below are from the whole sign-off run that ``make signoff``
made in a clean checkout of commit 0909f13 (log ``bench/run.test=rate.log``
in its output folder).

======  ============  ===========  ==============  =============  =============
Switch  Time (ns)     To           Shortest high   Shortest low   Longest low
======  ============  ===========  ==============  =============  =============
1       572.9         32 GT/s      500 ps          500 ps         2,500 ps
2       6,670.4       64 GT/s      500 ps          500 ps         1,000 ps
3       7,226.9       32 GT/s      500 ps          500 ps         1,500 ps
4       7,266.4       64 GT/s      500 ps          500 ps         1,000 ps
5       8,062.9       32 GT/s      500 ps          500 ps         2,500 ps
6       8,736.4       64 GT/s      500 ps          500 ps         1,000 ps
======  ============  ===========  ==============  =============  =============

Switches 3 and 4 are the back-to-back writes. The shortest pulses at every
switch are the 500 ps pulses of the 64 GT/s side, against the limit of
500 ps. The long low times are the gap while one gate has closed and the
other not yet opened.

The run checked 5,334 halves: 2,438 new flits, 102 replayed after the nak,
124 idle flits, 1,717 NDR and 4,739 DRS headers delivered, and no error. In
the same run no pulse of ``pipe_tx_clk`` was under 500 ps.

The simulations have no cell or wire delays, neither the RTL nor the
gate-level bench, so a pulse there is never shorter than a half period of
pclk or pclk/2. That shows the switching order of the two gates, not the
silicon pulse widths. Those rest on the gating setup and hold checks of
both enables in func_64g and func_32g, which sign-off times.

The same run's gatesim check ran every bench run on the synthesized netlist
and on the routed netlist (``build/layout/final.v``), each
from three random start states and from all ones, and passed all 20 items.
All eight rate runs on the netlists print the same six switch lines and the
same summary as the RTL run (5,334 halves, no error), so the switching order
is the same in RTL and gates.

Hand-off views
--------------

``make handoff`` writes every view from the final routed database into
``build/handoff``, each timing view in a session of its own mode and corner
with parasitics extracted from the routing. ``make signoff`` builds them
first. The LEF and the six Liberty models are also committed in ``views/``
(``make views`` copies them), and sign-off's rebuilt check holds the
committed ones to those just built.

=============================  ==============================================
View                           Contents
=============================  ==============================================
``fpk_top.gds``                the block's layout, 183.546 x 238.680 um
``fpk_top.lef``                abstract: size, 1,803 pins on their layers and
                               edges, VDD and VSS on the M7 straps, M1 to M7
                               blocked over the die
``fpk_top_MODE_ss.lib``,       timing model of func_64g, func_32g and
``fpk_top_MODE_ff.lib``        scan_shift at SS (0.63 V, 100 C) and FF
``fpk_top.v``,                 netlist without and with the physical cells
``fpk_top_physical.v``         (fill, taps, decap) and supply connections
``fpk_top_ss.spef``,           parasitics of every net at each corner
``fpk_top_ff.spef``
``fpk_top_MODE.sdc``           the mode's constraints as the parent sees the
                               block
=============================  ==============================================

The GDS refers to the three SRAM macros as empty structures named after
their masters (``fakeram7_256x256``, 4 instances, ``fakeregfile_128x64``,
8, and ``fakeregfile_64x64``, 16). The chip's GDS merge must replace these
three cells, by name, with the memories' layouts.

The Liberty models hold setup and hold arcs of every input to its clock,
clock-to-output arcs, the clock pins with their minimum and maximum tree
delays, pin capacitances, transition and capacitance limits, the die area and
the block's leakage at that corner (4.52 mW at SS, 3.69 mW at FF, most of it
in the macros). Their check arcs carry the constraints' 5% derates. The
delay arcs and the clock tree paths are written without them, so the parent
applies its own derates to those. The models were written from constraints
without driving cells, so no driver's delay is counted into an arc.

In func_32g ``pipe_tx_clk`` is pclk divided by the register in ``u_txclk``,
and the timer's model writer follows no register's clock-to-output for a
clock. Left alone, it wrote the 64 GT/s arc through the fast gate, which is
stopped at 32 GT/s, and that arc was 144 ps early at SS. The func_32g
sessions therefore disable the stopped gate's arc, and
``flow/handoff/forwarded_clock.tcl`` adds the arcs from ``pclk`` to
``pipe_tx_clk`` in the same session. They are ``rising_edge`` arcs, because
the divider toggles on the rising edge of pclk and both edges of
``pipe_tx_clk`` follow one. Their tables are timed on the block without the
derates, at the five pclk slews of the model's other pclk arcs (0 to
319.7 ps) and at seven loads from the pin's own 0.57 fF to its limit of
92.16 fF. As in the writer's arcs, the early figures stand in the group with
an ``sdf_cond``. At zero slew and the constraints' load of 10 fF they read:

======  ==========  =========  ==========  =========
Corner  Rise early  Rise late  Fall early  Fall late
======  ==========  =========  ==========  =========
SS      338.6       360.3      353.0       378.2
FF      202.2       213.2      205.6       219.1
======  ==========  =========  ==========  =========

Figures are in ps from the rising edge of ``pclk`` at the block's pin. The
parent's timer ignores a ``generated_clock`` group in Liberty, so the
hand-off SDC of func_32g defines ``pipe_tx_clk`` as ``pclk`` divided by 2 on
the port, which the parent writes on the block instance's pin. With the
clock propagated, the parent's timer takes its latency from these arcs and
adds its own pclk latency at the block's pin and its derates. ``make
handoff`` reads both func_32g models back into OpenSTA with the SDC's clock
lines and reports the arcs and the clock's arrival in
``forwarded_clock_func_32g_ss.log`` and ``forwarded_clock_func_32g_ff.log``.

The hand-off SDC of each mode defines the block's clocks on its ports, the
case analysis of ``scan_mode`` and ``scan_en`` and the port budgets, and
carries every exception of the mode with its reason from the constraints as a
comment. A budget that counts from a register clock of the block is written
with that clock's arrival at each corner, chosen by the Tcl variable
``fpk_top_corner`` (``slow`` or ``fast``, slow when unset). For example, the
west inputs have a maximum delay of 708.7 ps at SS (430 ps after core_clk
reaches the reference register, 278.7 ps after the pin). Uncertainty, loads
and drivers are the parent's and are not written.

``make liberty-check`` times each mode and corner of the routed block and
compares, for each port group (``mc_``, ``rxl_``, ``pipe_``, ``cfg_``,
``scan_``), the worst setup, hold and output delay, and both edges of the
forwarded clock, early and late, with the model's. Outputs are timed at
their rising and at their falling edge. They must agree within 1% or 0.5 ps.
On the layout of 0909f13 it passes every mode at both corners,
func_64g and func_32g with 20 figures and scan_shift with 16.

Estimates and what was not checked
-----------------------------------

- The SRAM macros are fakes with a typical timing view only. The constraints
  give them twice the cells' derate (10% late, 10% early), but their timing at
  the slow and fast corners is an estimate.
- Macro power, and with it the total power and the static drop, rests on the
  fake macros' Liberty power plus the specification's budgets. The power
  check says so in its own notes. Activity comes from a simulation without
  cell delays, so glitch power is left out.
- The drop figure assumes ideal supply along every M7 pin, and the parent's
  own grid is not modelled.
- Insertion delays are nominal and taken without derates. The scan_clk trees
  in scan_shift and the arrival of ``pipe_tx_clk`` at its pin are not
  reported by ``make clock-tree``, and slack per east port is not given here.
- Only shift is constrained for test. No capture timing, fault coverage or
  at-speed test has been checked.
- The Liberty check compares one point of each table (the arcs at zero input
  slew and the constraints' load), not the whole tables, the limits or the
  pin capacitances. Timing exceptions with ``-to`` or ``-through`` are left
  out of the models by the model writer, so the arcs they cover are tighter
  in the models than in the block.
- The forwarded clock arcs of func_32g are timed by the same timer that the
  Liberty check runs, so there the check shows that the arcs were written
  and read as timed, not that the timer's figures are right.
