Hold in every mode
==================

The routed layout met setup in every mode but met hold in func_64g alone,
because repair after the clock trees saw only that mode. Sign-off failed
hold in func_32g (-137 ps at SS on ``u_txclk/reset_delay_q[1]`` to
``u_pipe_tx/pipe_tx_rate``) and in scan_shift (-217 ps over 35 endpoints,
output hold on ``cfg_rdata`` and removal on the core reset synchronizer),
and it failed the slew of two scan_mode nets (426 and 411 ps against
320 ps).

Changes
-------

After the tree, func_32g and scan_shift are read as modes of their own,
each with a slow and a fast scene, beside func_64g, so setup and hold repair
work on all six scenes. A mode's scenes are defined before its SDC is read,
so that the port budgets find the tree's arrivals. Read the other way round,
the budgets fell back to the bare clock and the removal check on the core
reset synchronizer read -464 ps.

The first run with all modes padded clock nets. The timer here checks the
fast gate's output at the rate mux as a clock enable in func_32g, where pclk
is stopped, and reads -1,284 ps there. Hold repair then put a chain of
buffers on that pin, which carries the clock in the other modes, and scan_shift hold
fell to -1,730 ps. Sign-off has no such check, so the flow turns off the
inferred gating check on that pin in func_32g only.

Repair also buffered scan_clk ahead of the test muxes, where it is
data outside scan_shift. This delayed the core tree in shift by 30 ps more
than the line-rate tree. Those nets and their buffers are now kept as built.
In shift the forwarded clock pipe_tx_clk is data, timed against the mean
arrival at the core registers, and it arrived 20 ps early at FF even
before this change. Three BUFx2 cells on the scan input of the line-rate
test mux now hold it back, and hold repair pads the paths that this shortens.

scan_mode is held by case analysis in every mode, so repair never sees its
slew. It is now freed for one repair_design before the constraints are read
again, and its nets are then kept as built. Without that, gate copies of the
cfg_clk test mux hung on these nets and the slew rose to 494 ps.

Each mode and corner of the final layout is timed in a session of its own
on extracted parasitics (``make mode-reports``).

Results
-------

Worst slack in ps from the mode reports, one corner per session, extracted.
The gating check at the rate mux in func_32g is left out. It reads
-1,273 ps before and -1,278 ps after, and sign-off does not report it.

=======================  ==========  ==========
Check                    Before      After
=======================  ==========  ==========
func_64g setup, SS       +13.2       +7.5
func_64g hold, SS        +34.9       +32.3
func_64g hold, FF        +10.2       +10.5
func_32g setup, SS       +13.2       +7.5
func_32g hold, SS        -136.0      +32.3
func_32g hold, FF        -73.4       +10.5
scan_shift setup, SS     +2,845      +2,784
scan_shift hold, SS      -209.7      +33.7
scan_shift hold, FF      -133.9      +6.2
scan_mode slew (ps)      418, 405    met
Router markers           0           0
Design area (um2)        28,201      28,277
=======================  ==========  ==========

The before column matches sign-off to within 8 ps. The worst slew in the
design is now 290 ps at FF, on a scan_en pin (``u_build/flit_header_q[3]``
SE). pipe_tx_clk in scan_shift has +18.0 ps at FF, and the timer here counts
9.7 ps of common path credit in that figure. Sign-off gives no credit where
the clock is the data, so about +8 ps is left there.

About 3,180 hold buffers went in, against 3,070 before. The tree and repair
stage takes 66 s on eight threads, against 23 s. From the tree to the GDS
the flow now runs in 2 minutes 25 seconds.

Failed or unchecked
-------------------

- Sign-off has not run on this layout. Its slack and electrical checks are
  the next step.
- Setup at SS dropped from +13.2 to +7.5 ps. The worst path is now
  ``u_ingress/ready_q``.
- Global routing ends with 8,651 tracks over capacity, against 7,860.
- The rate mux gating check in func_32g is turned off for the flow's
  repair only. The other modes keep their gating checks.
