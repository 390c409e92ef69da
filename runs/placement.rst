First placement
===============

The first placement ran on the netlist that ``make synth`` built from the RTL
with the replay unit in and 40 pool entries (62,960 cells with the 28 macros).
The flow is that of commit 4f3dd29, run by ``make floorplan place
layout-check``. Slack is at the slow corner in func_64g, with ideal clocks and
placement parasitics.

Floorplan
---------

The outline comes from the synthesized cells with every flop counted at its
scan twin's area (9,415 um2), and the macros (17,164 um2), at 62% of the core
and a height of 1.3 times the width.

==================  ===========================================================
Item                Figure
==================  ===========================================================
Die                 183.546 x 238.680 um (ratio 1.3004)
Core                181.386 x 236.520 um from (1.08, 1.08), 42,901 um2
Utilization         62.0% at the floorplan, 64.7% after placement
TX FIFO             x 150.606 to 167.336, rows from y 2.16 at a 28.08 um pitch,
                    even lanes R0 facing west, odd lanes MY facing east, top at 226.72
Output strip        15.13 um between the FIFO and the east core edge
Replay buffer       y 153.36 to 237.36; slices 0 to 3 at x 1.08 (MY), 40.824 (R0),
                    74.088 (MY) and 113.832 (R0)
Replay channels     6.49 um between slices 0 and 1 and between 2 and 3, 3.52 um
                    from slice 3 to the FIFO
Staging             x 16.200 (R0, even slices) and 24.570 (MY, odd slices), rows from
                    y 2.16 at a 34.56 um pitch, top at 139.44
Ingress strip       15.12 um between the west core edge and the staging columns
Halo                1.08 um on every side of every macro
==================  ===========================================================

Pins sit on M4 (west and east) and M5 (north and south) in the order of
``flow/pin_order.cfg``: 613 on the west side below the replay row, 42 on the
north side over the replay row, 1,028 on the east side over the FIFO rows, so
that each lane's 64 bits face its own macro, and 118 on the south side.

The core width leaves only 16.5 um for the three replay channels once the
replay row, the FIFO columns and the output strip are placed, so the channels
are narrower than the 14 um that a tapped row would need. Tap cells stand at
both ends of every row there, and sign-off's tap rule passed.

Power grid
----------

M1 and M2 rails follow the rows, M5 straps run north to south and M6 straps
east to west, over cells and macros alike, and the M6 straps are the block's
supply pins. The M5 pitch must leave a whole VDD and VSS pair over the M4
supply pins of the narrowest macro (8.168 um of pins less a 0.312 um pair),
which gives 7.824 um. For the M6 pitch we took the cells at a pessimistic
150 mW over the 25,000 um2 outside the macros (6 uW/um2; the placed netlist
reads 58 mW at 20% input activity at the fast corner), at 0.70 V:

- rail drop between M5 straps, with M1 and M2 in parallel (28 ohm/um) and
  2.3 uA/um a rail: 8.1e-6 x 7.824^2 = 0.5 mV;
- M5 strap drop between M6 straps, with 3.9 ohm/um and 67 uA/um a strap:
  3.3e-5 x 10.752^2 = 3.8 mV;
- via stacks from M2 to M5, one cut each: about 0.9 mV.

That is 5.2 mV (0.74%) for the cells. A 64x64 macro on one M5 pair draws
2.1 mA along its 28 um, which adds 4.2 mV (0.6%) at the same pitch. Both stay
under a third of the specification's 3% limit, which leaves the rest to the grid above the
block. The 10.752 um pitch keeps the straps to about 6% of the M6 tracks.

Scan
----

7,496 of the 7,504 flops became ``SDFH`` flops. The other eight are the
reset synchronizer stages, which have an asynchronous clear and no scan twin.
The 16 chains hold 468 or 469 flops each. Four lockup latches stand where a
chain passes to another tree: from the core clock to tx_clk in chain 13, and
from tx_clk to cfg_clk, cfg_clk to pclk and pclk to the divided clock in
chain 15. No chain ends on a synchronizer's first stage, and
scan_en drives 14 buffers that drive 313 (``BUFx4``, at most 24 loads each).

Results
-------

==========  ==================  ======  ======  ======  =====  =========  ====  =======
Commit      Change              WNS     TNS     Hold    Die    Overflow   Wire  Hot
                                (ps)    (ns)    (ps)    >100%  (tracks)   (m)   spot
==========  ==================  ======  ======  ======  =====  =========  ====  =======
ff4deb6     first run           -316.6  -48.9   -6.1    2.8%   1,941      1.38  106%
b1e64f4     SDC read again      -140.0  -6.5    -10.6   5.3%   4,120      --    108%
b1e64f4     enable flops        -117.1  -0.20   -10.4   9.0%   8,143      1.53  140%
            scanned
b1e64f4     as above, 0.60      -117.1  -5.3    -4.6    7.8%   6,818      --    116%
            density
4f3dd29     0.70 density        -116.6  -0.69   -6.5    8.4%   7,265      1.41  112%
==========  ==================  ======  ======  ======  =====  =========  ====  =======

The third and fourth runs already had the change of 4f3dd29 to the choice of
scan flops. The first three placed at a density of 0.55.

Overflow counts tracks over the global router's adjusted capacity. Every run
ended with free tracks on every gcell edge.

The first run lost every synchronizer and status bound. The scan swap builds
each flop anew, and the exceptions that named the old flop's pins went with
it, so the Gray pointer and status paths were timed against the other clock
(``u_txfifo/write_gray_q`` to ``u_write_pointer_sync/stage1_q``, -157 ps).
The floorplan hook now reads the constraint files again after the swap.

At 55% density the placer filled the output strip with 1,014 FEC cells and
about 900 other packer cells, and their wires crossed the FIFO on M6, the one
horizontal layer over a macro. The hot spot sat on the FIFO's west face at
140%. A region that held the core-clock units west of the FIFO spread them
evenly over the whole region (wire length 2.31 m, 49% of the die over 100%,
WNS -450 ps), so we dropped it. At 70% density only 106 packer cells remain
in the strip, the hot spots are the packer's own logic and the channel
between replay slices 2 and 3, and wire length is lowest.

The worst setup paths after the last run:

- core_clk, -53.6 ps: ``u_build/b_half_q`` through the FEC tree (an ``FAx1``
  sum output of 199 ps) to ``u_build/c_half_q``.
- tx_clk, -116.6 ps: lockup latch ``scan_lockup_13_0`` (core_clk) to the SI pin
  of ``u_pipe_tx/pipe_tx_data[1022]``. scan_en is held at 0 in func_64g, but
  the SI arc has no condition in the Liberty, so the shift path is timed
  between unrelated clocks.

Each stage took under 16 s on eight threads: floorplan 4.1 s, macros 2.3 s,
taps 1.2 s, grid 1.7 s, first placement and stitching 7.8 s, pins 1.1 s,
global placement 15.6 s, repair 4.4 s and detailed placement 3.8 s.

Failed or unchecked
-------------------

- The early sign-off run on ``placed.def`` passed taps, exceptions and the SDC
  checks, and failed ``constrained``: scan_in and scan_out have no port delay
  in func_64g and func_32g.
- The shift paths into SI pins are timed in the functional modes (above).
- SLVT rose from 9.7% of cells in synthesis to about 15% after placement. A
  third of the rise is the 1,763 port buffers, the rest timing-driven sizing
  and repair.
- The IR figures above are hand estimates. No drop analysis has run on the grid.
- The narrow replay channels hold the pins of 1,046 signals each, and the
  channel between slices 2 and 3 is a hot spot. Detailed routing has not run.
