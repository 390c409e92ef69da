Clock tree and routing
======================

The placed database of 62,960 synthesized cells (40 pool entries) was taken
through the clock trees, global and detailed routing, fill, the GDS merge and
the final DEF by ``make cts route final``. Slack is from the flow's own
reports in func_64g, the only mode the flow times, on extracted parasitics
after routing.

Scan chain ends
---------------

The functional modes give scan_in and scan_out core_clk budgets, so every
chain now starts on a core_clk flop and ends on one that is not a
synchronizer's first stage. Chains 13 to 15 held none at one end or the
other. They take the nearest core_clk flop from the closest chain that has
one, and the rest is cut again so that the chains still hold 468 or 469
flops. Before this the placed design read -509.8 ps from scan_in[15] straight
into a tx_clk flop. The layout-check scan trace passes (13 checks at
placement).

Clock trees
-----------

The core_clk test mux and root gate are moved to the centroid of their 6,421
sinks, the 28 macro clock pins among them. The line-rate clock unit is placed
in a box by the pclk pin, and its test mux, divider, gates, rate mux and
forwarding buffer are moved up to the pin. Trees are built of SLVT buffers on
M5 estimates with a 40 ps skew bound and a 60 ps sink slew bound. The divider
takes pclk from the root and not from a leaf. From a leaf, pclk_div2 reached
the rate mux after the next falling edge of pclk and failed the gating check
there by 37 ps.

After the tree the constraints are read again, so the port budgets follow the
tree, and setup and hold are repaired at both corners with a 10 ps hold
margin. About 3,070 hold buffers went in, mostly in front of the macros.

Routing
-------

The first route closed with 40 router markers and 438 more that the router
does not count. All lay where macros stand back to back (staging columns,
FIFO columns, replay slices 1 and 2): their widths round up to whole sites,
which left blockages and M4 supply pins 10 to 18 nm apart.

==========================================  =========  ==========================
Change                                      Markers    Where
==========================================  =========  ==========================
macros back to back                         478        between the macros
one site between them                       37         staging west face, M4
two sites, straps moved off the pin faces   1,350      staging east face, M4
432 nm (sites and M3 to M5 tracks)          3          one staging pin
M5 kept out of each pin face while routing  0          --
==========================================  =========  ==========================

The macros' signal pins are 24 nm squares at one edge, some in line with an
M4 supply rail 24 nm further in. A gap that is not a whole number of track
pitches moves the pins off the tracks that the router reached them from
before. Where the router dropped a via from the first M5 track inside the
macro edge, its landing overlapped the rail. A 60 nm M5 keep-out inside each
pin face, present during detailed routing only, cured the last pin.

A route with the unit's cells moved only at the tree left their repair
buffers where placement had put them. The divider output ran 40 um to a
buffer and back, pclk_div2 came 687 ps after pclk, and the rate mux gating
check failed by 167 ps. The placement region for the unit cured that.

Global routing ends with 7,860 tracks over the router's adjusted capacity
(a 25% reserve) and free tracks on every gcell edge. The tightest area is at
(50, 113) um in the packer logic, at 109% of what detailed routing can fill,
and 8.2% of the die lies over 100%. Lowering the reserve to 0.10 brings the
count to 4 tracks but puts 13.7% of the die over 100%, so it stays.

Results
-------

=========================  ==========  ==========
Figure                     Route 1     Final
=========================  ==========  ==========
WNS, slow (ps)             +24.4 (GR)  +13.2
TNS (ns)                   0           0
Hold WNS, fast (ps)        +10.8 (GR)  +10.2
Overflow (tracks)          7,862       7,860
Router markers             478         0
Cell area (um2)            --          10,836
=========================  ==========  ==========

Final, slow corner, extracted: core_clk latency 254 to 320 ps with derates,
tx_clk 174 to 227 ps, cfg_clk 158 to 202 ps. The worst setup path is the FEC
tree into ``u_build/c_half_q[933]`` (+13.2 ps). The design has 79,358 cells
without fill and taps, at 65.7% utilization. Each stage of the last run took
under 30 s on eight threads: tree and repair 23 s, global route 26 s,
detailed route 20 s, GDS 12 s.

Sign-off
--------

``signoff run --only slack,clocks,electrical,placement,macros,grid,routing,antenna``
on the final DEF passed placement, grid, macros, routing (0 violations) and
clocks (27 items), gave antenna N/A (no rules in the kit) and failed:

- slack: hold in func_32g, -137 ps at SS on ``u_txclk/reset_delay_q[1]`` to
  ``u_pipe_tx/pipe_tx_rate``, and in scan_shift, -217 ps over 35 endpoints
  (crossings into first synchronizer stages, such as
  ``u_regs/status_request`` to ``u_replay/u_status_request_sync/stage1_q``),
  output hold on ``cfg_rdata`` (-131 ps) and removal on the core reset
  synchronizer (-85 ps). The flow repairs func_64g alone.
- electrical: slew of 426 and 411 ps on two scan_mode nets of the reset
  synchronizer bypasses, which repair leaves alone under case analysis.

Setup met in every mode and corner (+24.7 ps at SS), and func_64g hold met
at every corner (+9.8 ps at FF).

Failed or unchecked
-------------------

- Hold in func_32g and scan_shift, and the two scan_mode slews, above.
- The divider flop is clocked from the root on purpose, so pclk registers
  spread 166 ps at the slow corner.
- drc, lvs, ir, power, crossings and the equivalence of the routed netlist
  have not run on this layout.
