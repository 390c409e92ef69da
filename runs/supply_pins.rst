Supply pins on M7
=================

The first release gave VDD and VSS as pins on the M6 straps, and its
abstract blocked M7 over the whole die, since the block's signals use M7
everywhere over the core. A parent whose grid starts on M8 had no shape to
land a via on. We made M7 straps the block's supply pins, restarted the
layout from the grid stage, and judged each try at global route before
routing it. The abstract now leaves the pins open on M7 (``make
abstract-check``).

Try 1: M7 pairs at the M6 pitch
-------------------------------

17 pairs of 0.544 um straps, 0.096 um apart, at 10.752 um, centred in the
core on the M7 tracks, joined to M6 by 3 x 7 V6 arrays at an 80 nm cut pitch
(the default array puts cuts 34 nm apart, where the rules want 45). Global
route had no overflow and the placed timing held (+15.2 ps setup, +11.4 ps
hold at the report after global route), so we routed it. The routing, DRC
and slack checks passed, and the drop did not::

    FAIL  ir           0 of 2 items passed, 853 s
            fail drop/VDD: 3.919 % (at most 3), 27.4 mV at u_txfifo/u_lane5/u_macro (163.156, 72.24)
            fail drop/VSS: 3.9887 % (at most 3), 27.9 mV at u_txfifo/u_lane11/u_macro (163.156, 156.48)

The worst points are the east FIFO macros, which draw about 10 mA each
(7.2 mW in the power check) through the one M5 pair that crosses them. With
the pins on M6 that current came straight down from an ideal M6 strap. Fed
from M7 it ran along M6 from the nearest M7 pair, up to 5 um away, and M6 is
0.38 ohm a square in sign-off's resistances, 1.3 ohm per um of a 0.288 um
strap. That run alone added about 15 mV.

Try 2: M7 pairs over the M5 pairs
---------------------------------

Each M7 pair now stands over an M5 pair, VSS over VSS, so that the current
of a macro goes down one stack of vias at every M6 crossing. The M5 pitch,
7.44 um, is not a whole number of 64 nm tracks, so each pair is placed alone
on the track nearest to its M5 pair (pitch 7.424 or 7.488 um), 24 pairs in
all. They take 17% of M7, where signals had used 39% of it.

=====================================  ==========  ==========  ==========  ==========
Figure                                 1.0         Try 1       Try 2       1.1
=====================================  ==========  ==========  ==========  ==========
M7 pairs per net                       none        17          24          24
M7 resource, global route (tracks)     805,644     706,636     666,284     666,284
M7 usage, global route                 39.1%       39.8%       43.1%       43.1%
Edges over adjusted capacity           8,312       5,820       5,445       5,445
Static drop, worst rail                1.79%       3.99%       2.00%       2.00%
Static drop                            12.5 mV     27.9 mV     14.0 mV     14.0 mV
M7 signal wire (um)                    168,927     152,134     168,984     168,797
Router markers                         0           0           0           0
Setup WNS, SS (ps)                     +27.8       +25.9       +38.5       +38.9
Hold WNS, FF (ps)                      +19.5       +15.9       +15.3       +15.3
=====================================  ==========  ==========  ==========  ==========

The 1.0 column is the whole run of the layout of 5543918, and the 1.1
column the whole run of a clean checkout of 0909f13, which is try 2 with the
slew repair below. The two tries are runs of ``signoff run --only`` with the
routing, drop and slack checks on their routed layouts, and try 2 is the
layout of 0ed5a08. Try 1 was not committed. Global route
reports no overflow in any of them (every edge over its adjusted capacity
still has free tracks). M7 wire came back to the 1.0 length once the pairs
stood over M5, and the ECO stage again left no router marker.

The drop of 2.00% is the block's share of the 3% limit with its pins held at
the ideal voltage. The parent's grid down to the M7 pins adds its own share
(integration notes, Power).

Slew after routing
------------------

A whole run with ``--record`` on a clean build of b8d7ef8 (the layout of
try 2) passed every check but one::

    FAIL  electrical   16 of 19 items passed, 762 s
            fail slew/func_64g/SS: 2 pins over; worst scan_enable_1_0/A 0.3509 ns (at most 0.32), load_slew22454/A 0.3456 ns (at most 0.32)

Both pins are loads of one scan enable net, 184 um long and 4.5 kohm in all,
driven by a BUFx3 that placement's repair had added. The route ECO stage
repaired setup and hold only, and the constraints leave slew to Liberty, so
we gave the stage a slew limit of 300 ps and a ``repair_design`` ahead of the
timing repair. It mended 17 pins that the router's timer saw over 300 ps,
and sign-off still read the same 351 ps. On the same parasitics (sign-off's
own SS.spef) the router's timer gives 208 ps at scan_enable_1_0/A and the
open timer 351 ps, so the router's timer underrates the slew at the far
loads of resistive nets.

The stage now writes the routed design out, times it in the open timer in
every mode at SS, and makes the driver of each pin over 300 ps the strongest
buffer or inverter of its threshold voltage, or adds such a buffer after any
other driver. A second round runs after the new wires. On the layout of
0909f13 the open timer listed 26 pins before the stage (the worst a FIFO
macro's data pin at 441.5 ps) and 2 after the first round, from buffers that
``repair_design`` itself had added, and none after the second. Sign-off's
electrical check then passed with 19 of 19 items, setup +38.9 ps and hold
+15.3 ps. The stage takes four minutes instead of one, most of it in the
open timer.
