WINDOW_ERRORS change on the release 1.1 layout
==============================================

Release 1.2 adds WINDOW_ERRORS (0x01C) as a functional change to the routed
layout of release 1.1. The figures below come from one build of the change
on this machine (8 threads), started from the rebuilt release 1.1 layout,
whose final DEF and netlist equal the release build
(``make release-1.1-identity``: both sha256 sums match). The build is
``make window-errors-final``, run on the working tree that became the
commit which adds this record. The change's own log is
``build/window_errors/layout/change_report.log``.

How the change is made
----------------------

- ``eco/window_errors.patch`` changes ``fpk_replay`` (two 16-bit counters,
  status word 7), ``fpk_regs`` (core words 4 to 7), the reference model and
  the testbench. make applies it to a copy under ``build/window_errors/src``
  and synthesizes that copy with the release script.
- ``flow/window_errors/netlist_patch.py`` compares the routed 1.1 netlist
  with the patched synthesis by random simulation (135,168 patterns), finds
  the registers whose next state changed (66 of 1.1 and 32 new), copies
  their fan-in cones from the new netlist, and cuts each cone at a 1.1 net of
  the same function (217 cuts). It lists the 1.1 gates that then drive
  nothing.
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
Cells added            395 (289 of the patch, of which 32 scan flops, and 106 repair buffers and gates)
Cells removed          186 (dead gates and the hold buffers on them)
1.1 cells moved        0
1.1 cells resized      0
Nets rerouted          1,134: 395 new, 186 removed, 280 1.1 nets whose pins changed, 273 1.1 nets with the same pins whose wires moved
Router markers         0
=====================  ========

=====  =============  ============  ========
Layer  1.1 wire (um)  1.2 wire (um) Added
=====  =============  ============  ========
M2     131,392        132,036       643
M3     235,835        237,689       1,854
M4     213,014        214,697       1,683
M5     264,262        267,473       3,211
M6     220,605        222,390       1,785
M7     168,797        170,697       1,900
=====  =============  ============  ========

A net counts as rerouted when it is new, removed, or its wiring in the DEF
differs; sign-off's goal check counts the same 1,134. The change itself
touches 675 nets (395 new, 280 with new pins). The other 273 are release 1.1
nets that the detailed router moved to make way for the new wires, which its
incremental mode allows. The plan's goal of 800 counted about 350 new and
reconnected nets and as many neighbours; the removed nets and the nets of
the repair cells make the count 861 before any neighbour moves, so the goal
is missed by the change itself, and it stands in the pending list. Holding
the neighbours' wires (routing the touched nets in a scratch session with
every other net made special) was not tried.

About half the added wire is the scan links. The 16 chains are cut from one
curve over the die, so a chain's nearest link to the new flops can lie
100 um away.

Placement and taps
------------------

The new cells start at the mean place of the cells they connect to, and a
gate that reads a net of the window compare starts on that net's driver.
The window compare is the fan-in of ``u_replay/in_flight_q[0]``'s D pin,
511 gates. Synthesis recomputes the accept conditions for the counter
enables, so the patch reads 30 nets of that compare, through 17 new gates,
not one tap each as the plan expected. Legalization with every 1.1 cell
locked moved the new cells at most 17.6 um. The picture shows the change,
new cells red, new flops dark red, removed gates blue.

.. image:: ../doc/window_errors_change.png

Clock and scan
--------------

Each new flop hangs on the leaf buffer nearest to it among the leaves of
the gated branch that clocks its reference register (11 leaves of the
``_03295_`` branch take 1 to 7 new flops). Two new flops join each of the
16 chains, between two core-tree flops or, on chains 14 and 15, which hold
no core-tree link, ahead of the chain's first flop. No lockup latch is
added.

=======================  ====================  ====================
Own check                Release 1.1           Release 1.2
=======================  ====================  ====================
Chain lengths            468 to 469            470 to 471 (7,528 flops)
core_clk sinks           6,384 flops, 36 macro pins   6,416 flops, 36 macro pins
core_clk skew, SS / FF   28.9 / 26.0 ps        28.8 / 26.0 ps
core_clk latest, SS      293.4 ps              293.3 ps
tx_clk skew, SS / FF     14.1 / 11.4 ps        14.1 / 11.4 ps
Layout check             pass                  pass (13 of 13, on 6_final)
Scan flush               pass                  pass, 1,048 bits on 16 chains
SLVT share               12.1%                 12.2%
Gray spread, SS          60 / 37 ps            60.1 / 37.0 ps (write / read)
=======================  ====================  ====================

Timing near the change
----------------------

Worst slack in ps at the D pins of the 98 changed and new registers
("registers") and through the 30 tapped nets of the window compare
("taps"), from the change's session, which times every mode at both corners
on its own extraction. func_32g reads the same as func_64g.

================  ===========  ======================  ======================
Scene             Slack        1.1, extracted          1.2, repaired
================  ===========  ======================  ======================
func_64g SS       reg / taps   87.5 / 57.7 setup       255.2 / 52.7 setup
func_64g SS       reg / taps   100.4 / 107.4 hold      111.1 / 113.9 hold
func_64g FF       reg / taps   567.3 / 410.0 setup     585.5 / 397.1 setup
func_64g FF       reg / taps   43.3 / 45.3 hold        49.0 / 48.6 hold
scan_shift SS     reg / taps   101.9 / 107.4 hold      119.1 / 113.9 hold
scan_shift FF     reg / taps   40.4 / 45.3 hold        46.2 / 48.6 hold
================  ===========  ======================  ======================

The "registers" columns compare different sets (the 32 counter flops have
no 1.1 figure). The window compare lost 5.0 ps through its taps at SS. At
placement, before repair, the new status-word mux read -340.9 ps: the
new decode drove 32 loads from an x1 gate across u_replay. The repair on
placement (only new cells and touched nets free) fixed it before routing.
The worst setup slack of the whole design in the same session went from
26.1 ps to 18.6 ps at SS.

Global route of the 645 touched nets left one gcell edge over its adjusted
capacity by one track (two new nets of u_replay near x 109 um, y 43 um),
with free tracks beside it, and the detailed route ended with no marker.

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
  to a port's net of the same function. The figures above are of the build
  after that fix.

The own checks above ran with ``make window-errors-own-checks`` on this
build, which also runs the four-state reset check, the abstract check (2
supply pins open on M7, nothing above), idle power, the Liberty check and
the equivalence of the routed netlist with the patched RTL. Their results
are in the README.

What is left unchecked
----------------------

- The plan asked for each counter-enable tap to be one small gate beside its
  driver. Synthesis of the patched RTL recomputes the accept conditions, so
  the patch reads 30 nets of the window compare through 17 gates. Each
  starts on the driver of one tapped net, but a gate with several tapped
  inputs can sit beside only one of them.
- The change was built twice on this machine at eight threads, from the
  same inputs; the two final DEFs are equal byte for byte. Other thread
  counts were not tried.
