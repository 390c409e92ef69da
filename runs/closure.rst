Clock roots, scan enable and grid
=================================

The first whole sign-off run that could read the routed netlist (layout of
c8ce830) passed gatesim, equiv, rtl, power and parasitics, and left five
classes open. The crossings had no entries, the structure check found the
lockup latches and the unread register-port inputs unlisted, 149
scan-enable pins were over the 320 ps slew limit at SS, and the static drop
was 3.48% on VDD at the line-rate FIFO macros. Our clock tree check failed
as well. tx_clk reached its last sink 470 ps after the pclk pin at 32 GT/s
against 450 ps, and the pclk registers were 147 ps apart.

Changes
-------

- The tree builder had padded the nine pclk registers of the line-rate
  unit with a chain of seven single-fanout buffers, to meet the tx_clk
  sinks behind the fast gate, while the divider sits on the test mux
  output. It also put a BUFx24 between the pclk pin and the test mux, and
  two levels of buffers on the divided clock, which has three sinks. All of
  that stands within 10 um of the pin, so those nets are now driven
  straight, and the cells from the pin to the rate mux take SLVT (the
  divided branch's test mux also the x2 size).
- The scan-enable tree is cut into groups when the chains are stitched,
  before the placer has spread the cells, and one group spanned 164 um by
  the end. It is now built again on the placed cells ahead of the clock
  tree, with BUFx12f above the lowest level.
- Each 8.36 um wide FIFO macro is crossed by one pair of M5 straps and
  draws about 10 mA in the workload run (7.2 mW each in sign-off's power
  figures, against the 2.1 mA of our estimate in First placement). The M5
  straps go from 0.12 to 0.312 um, a width of the layer's table, which is
  2.6 times less resistance per micron. The pitch follows to 7.44 um.
- One chain left the pclk tree on the first stage of the rate-acknowledge
  synchronizer, so its lockup latch was a second load on that stage. Where
  a chain leaves a tree on a first stage, that flop now trades places with
  the nearest earlier flop of its tree.
- The crossings are listed in the sign-off configuration with their
  schemes, as are the lockup latches and the 33 unread inputs (cfg_addr
  bits 1:0 and cfg_wdata bits 31:1).

A run with 25 ps of hold margin in repair, against 10, was tried because
an intermediate layout missed shift hold by 4.6 ps at FF. Repair then found
6,312 endpoints short, gave up within its buffer limit and left -134 ps.
The margin stays at 10 ps.

Results
-------

Clock figures are from ``make clock-tree`` on the routed layout, in ps at
the slow corner. Sign-off figures are from whole runs of the layouts of
c8ce830 (before) and 3478942 (after, run at 6fc1342).

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
tx_clk insertion, 32 GT/s          470         335
tx_clk insertion, 64 GT/s          --          198
pclk skew                          147         0.8
tx_clk skew                        14          11
core_clk insertion / skew          307 / 28    305 / 27
Scan-enable pins over slew, SS     149         0
Static drop, VDD                   3.48%       1.79%
Crossings without an entry         159         0
Flow setup / hold slack            +7.5/+10.6  +11.7/+11.0
=================================  ==========  ==========

The whole run of the first layout with these changes (at 06be877) failed
only the constrained check. Repair had put an inverter pair after the
lockup latch ahead of ``u_txclk/rate_target_q``, and the bound on scan
inputs behind a latch followed buffers alone, so that cfg_clk to pclk path
had no bound. The constraints now follow inverters too. The layout built
with them is the same, DEF for DEF, and its whole run ends in

::

    PASS  crossings    12 of 12 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        66 of 66 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  26 of 26 items passed
    SIGNOFF PASS fpk_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +27.4 ps at SS (``u_pool/ndr_valid_q[27]`` to
``u_ingress/ready_q``), hold +8.1 ps at FF (``u_build/c_half_q[629]`` into
``u_replay/u_buffer_2``) and 80,315 placed cells. Our idle power check on
the same layout gives 4.42 mW of standard-cell power in the idle run
against 57.02 mW in the workload run (7.8%, limit 15%).

Not done here: no hold repair after routing, and the gating check at the
rate mux in func_32g is still turned off inside the flow.
