Runs
====

One row per run of the flow that decided something. Slack figures are at the
slow corner in func_64g unless the record says otherwise. Each run that
decided something has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - placement 1
     - ff4deb6
     - placement
     - -316.6
     - -48.9
     - -6.1
     - 1,941 tracks
     - --
     - 10,504
     - First placement
   * - placement 2
     - b1e64f4
     - placement
     - -140.0
     - -6.5
     - -10.6
     - 4,120 tracks
     - --
     - --
     - First placement
   * - placement 3
     - 4f3dd29
     - placement
     - -116.6
     - -0.69
     - -6.5
     - 7,265 tracks
     - --
     - 10,529
     - First placement
   * - route 1
     - 178dc43
     - detailed route
     - +24.4
     - 0
     - +10.8
     - 7,862 tracks
     - 478
     - --
     - Clock tree and routing
   * - route final
     - 147740e
     - GDS
     - +13.2
     - 0
     - +10.2
     - 7,860 tracks
     - 0
     - 10,836
     - Clock tree and routing
   * - all modes
     - 7e6c54c
     - GDS
     - +7.5
     - 0
     - +10.5
     - 8,651 tracks
     - 0
     - 10,912
     - Hold in every mode
   * - clock roots
     - 3478942
     - GDS
     - +11.7
     - 0
     - +11.0
     - 8,621 tracks
     - 0
     - 11,088
     - Clock roots, scan enable and grid
   * - route ECO
     - 05b6f3a
     - GDS
     - +18.4
     - 0
     - +20.1
     - 8,621 tracks
     - 0
     - 11,327
     - Route ECO
   * - M7 pins at the M6 pitch
     - not committed
     - GDS
     - +20.3
     - 0
     - +16.9
     - 6,047 tracks
     - 0
     - 11,122
     - Supply pins on M7
   * - M7 pins over M5
     - 0e0734a
     - GDS
     - +25.8
     - 0
     - +16.4
     - 5,618 tracks
     - 0
     - --
     - Supply pins on M7
   * - open-timer slew repair
     - 5900e2f
     - GDS
     - +26.2
     - 0
     - +16.4
     - 5,618 tracks
     - 0
     - --
     - Supply pins on M7
   * - spares on the release 1.1 netlist
     - ae9ccbe
     - clock tree
     - -117.2
     - -2.5
     - -5.3
     - 5,096 tracks
     - --
     - 10,672
     - Spare cells
   * - 2.0 border run
     - ae7d542
     - placement
     - -167.3
     - -13.8
     - -8.4
     - --
     - --
     - --
     - Synthesis (Release 2.0)
   * - 2.0, budgets on top nets
     - 409b38c
     - GDS
     - -3.7
     - -0.01
     - +15.5
     - --
     - 0
     - --
     - Synthesis (Release 2.0)
   * - 2.0 with spares, die from the netlist
     - efcfed9
     - GDS
     - -30.3
     - -0.18
     - +13.5
     - --
     - 0
     - --
     - Synthesis (Release 2.0)
   * - 2.0 on the 1.1 outline
     - 6220209
     - GDS
     - -17.5
     - -0.04
     - +16.5
     - --
     - 0
     - --
     - Synthesis (Release 2.0)
   * - 2.0, budgets remade
     - dc69161
     - GDS
     - +10.3
     - 0
     - +16.6
     - --
     - 0
     - 12,256
     - Synthesis (Release 2.0), Spare cells
   * - 2.1, routed budgets, highest effort
     - de6dcc7 with that netlist
     - route ECO, stopped
     - --
     - --
     - --
     - 10,435 tracks
     - 22,918
     - --
     - Area recovery
   * - 2.1, routed budgets keeping the slack
     - b103b09 with that netlist
     - GDS
     - -88.6
     - -5.11
     - -8.6
     - 7,218 tracks
     - 0
     - 11,817
     - Area recovery
   * - 2.1, 2.0 budgets, highest effort
     - de6dcc7 with that netlist
     - GDS
     - +18.8
     - 0
     - +16.1
     - 8,669 tracks
     - 0
     - 11,781
     - Area recovery
   * - 2.1, release layout
     - f5db88f
     - GDS
     - +15.4
     - 0
     - +4.0
     - 7,895 tracks
     - 0
     - 11,615
     - Area recovery
   * - 2.1, power recovery after the tree's repair
     - 82d191f with the lines of the record, from the clock tree stage
     - GDS
     - +1.9
     - 0
     - +10.0
     - 7,895 tracks
     - 0
     - 11,723
     - Area recovery
   * - 2.1, SLVT barred from the tree stage's repair
     - d24fa9d with the lines of the record, from the clock tree stage
     - GDS
     - +23.8
     - 0
     - +2.9
     - 7,895 tracks
     - 0
     - 11,757
     - Area recovery
   * - 2.2, first layout of the mends
     - e17aeea
     - GDS
     - -20.7
     - -0.06
     - +20.3
     - 2,523 markers
     - 0
     - --
     - Release 2.2 mends and layout
   * - 2.2, RAM enable ahead of read_a
     - 05ae6da
     - GDS
     - -38.2
     - -0.42
     - +9.5
     - 2,628 markers
     - 0
     - --
     - Release 2.2 mends and layout
   * - 2.2, pointer test beside the accept logic, with the RAM enable
     - 9ef61e9
     - detailed route, stopped
     - +12.5 (global route)
     - 0
     - --
     - 7,515 markers
     - 79
     - --
     - Release 2.2 mends and layout
   * - 2.2, pointer test alone
     - 98e8ee1
     - GDS
     - +39.4
     - 0
     - +17.5
     - 1,751 markers
     - 0
     - --
     - Release 2.2 mends and layout
   * - 2.2, scan branch delay in the route ECO stage
     - 4b05abd (from the route ECO stage)
     - GDS
     - +24.3
     - 0
     - +17.4
     - 1,751 markers
     - 0
     - --
     - Release 2.2 mends and layout

Whole sign-off runs
-------------------

One row per whole run of the sign-off command on a routed layout. Setup is
the worst over every mode at SS, hold the worst over every mode at FF, the
static drop the worse of the two rails, and cells the placed cells of the
placement check.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout of
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Static drop
     - Placed cells
     - Record
   * - first routed
     - c8ce830
     - FAIL (crossings, structure, electrical, ir; listed as pending)
     - +24.7
     - --
     - 3.48%
     - 79,358
     - Clock roots, scan enable and grid
   * - clock roots
     - 3478942 (run at 06be877)
     - FAIL (constrained)
     - +27.4
     - +8.1
     - 1.79%
     - 80,315
     - Clock roots, scan enable and grid
   * - clock roots, constraints mended
     - 3478942 (run at 6fc1342)
     - PASS
     - +27.4
     - +8.1
     - 1.79%
     - 80,315
     - Clock roots, scan enable and grid
   * - route ECO
     - 05b6f3a
     - PASS
     - +27.8
     - +19.5
     - 1.79%
     - 83,527
     - Route ECO
   * - clean rebuild, make signoff
     - 5543918 (clean checkout)
     - PASS
     - +27.8
     - +19.5
     - 1.79%
     - 83,527
     - Clean rebuild and release
   * - release bars
     - 5543918 (clean checkout)
     - PASS (release)
     - +27.8
     - +19.5
     - 1.79%
     - 83,527
     - Clean rebuild and release
   * - M7 pins, clean rebuild
     - b8d7ef8 (clean checkout)
     - FAIL (electrical, two scan enable pins at 351 and 346 ps)
     - --
     - --
     - --
     - --
     - Supply pins on M7
   * - release 1.1, make signoff with record
     - 0909f13 (clean checkout)
     - PASS
     - +38.9
     - +15.3
     - 2.00%
     - 83,270
     - Clean rebuild and release
   * - release 1.1, release bars
     - 0909f13 (clean checkout)
     - PASS (release)
     - +38.9
     - +15.3
     - 2.00%
     - 83,270
     - Clean rebuild and release
   * - release 2.0, make signoff with record
     - 71699cd (clean checkout)
     - PASS
     - +27.6
     - +15.5
     - 2.00%
     - 93,215
     - Clean rebuild and release
   * - release 2.0, release bars
     - 727aa17 (clean checkout, layout of 71699cd)
     - PASS (release)
     - +27.6
     - +15.5
     - 2.00%
     - 93,215
     - Clean rebuild and release
   * - release 2.1, make signoff with record, first run
     - cf4f5b5 (clean checkout)
     - FAIL (faults: five layout check faults could not run in sign-off's copy)
     - +18.6
     - +14.5
     - 2.00%
     - 90,717
     - Clean rebuild and release
   * - release 2.1, make signoff with record
     - 72f410b (clean checkout)
     - PASS
     - +18.6
     - +14.5
     - 2.00%
     - 90,717
     - Clean rebuild and release
   * - release 2.1, release bars
     - 6d2d3ec (clean checkout, layout of 72f410b)
     - PASS (release)
     - +18.6
     - +14.5
     - 2.00%
     - 90,717
     - Clean rebuild and release
   * - release 2.2, make signoff with record, first run
     - 9ed601e (clean checkout)
     - FAIL (slack: scan_shift hold of the forwarded clock's port, -7.9 ps)
     - +47.5
     - -7.9
     - 2.00%
     - --
     - Clean rebuild and release
   * - release 2.2, make signoff with record
     - 65804b9 (clean checkout)
     - PASS
     - +32.1
     - +8.6
     - 2.00%
     - 94,191
     - Clean rebuild and release
   * - release 2.2, release bars
     - 9ceaba2 (clean checkout, layout of 65804b9)
     - PASS (release)
     - +32.1
     - +8.6
     - 2.00%
     - 94,191
     - Clean rebuild and release
