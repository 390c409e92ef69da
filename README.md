# Lifeline-FPK transmit flit packer

`fpk_top` is the transmit flit packer of a CXL 3 memory-expander port. It takes
NDR and DRS responses from the DRAM controller, packs them into latency-optimized
256-byte flits with a CRC per half and three interleaved Reed-Solomon codewords,
keeps every flit for replay, and sends one 128-byte half per tx_clk cycle to a x16
PIPE TX port at 64 GT/s or 32 GT/s. It is one hardened level in ASAP7, with
core_clk at 1.05 GHz, 28 SRAM macros and `POOL_ENTRIES` = 40.

**Release 1.2** adds one read-only register, WINDOW_ERRORS at 0x01C, which
counts the acknowledgements (ACK_IGNORED, bits 15:0) and naks (NAK_IGNORED,
bits 31:16) that the window logic ignores, so that link bring-up can see a
far end whose sequence numbers drift out of the window. It is made as a
functional ECO on the signed-off release 1.1 layout. The release 1.1 RTL,
constraints and layout scripts are unchanged, and make rebuilds the 1.1
routed database byte for byte (`make release-1.1-identity`). The RTL, model
and testbench change is one patch, `eco/window_errors.patch`, which make
applies to a copy under `build/window_errors/src`; the layout change is
`flow/window_errors/apply.tcl` on the rebuilt 1.1 database. The
specification of 1.2 is in `doc/plan.rst` and `doc/interface.rst` (section
Release 1.2), the review rows R19 to R21 in `doc/design_review.rst`, and the
layout change's record in `runs/window_errors.rst`.

Status of release 1.2. Every figure below comes from `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit e24d303 beside the
locked limits (empty build folder and HOME, 4,012 s), which rebuilt release
1.1, applied the change, wrote the hand-off views, ran every sign-off check
of `signoff/fpk_top_window_errors.toml` and then the own checks, and from
the runs named in the table. Its final DEF equals, byte for byte, that of
the recorded build of 7d66b29, and the recorded figures in
`runs/signoff.csv` came out unchanged.

Since the second build (tag `v1.2.1`) only the bench and the documents have
changed. The specification now says that the core ignores `rxl_` events
until it has left reset, two core_clk edges after core_rst_n is released,
and captures them from the next edge, one before the first west transfer
(release 1.1 named only the time while core_rst_n is asserted). The bench
tests each of those edges, checks a WINDOW_ERRORS read during increments
against one single edge, sends stale acks and naks just below the oldest
flit and at next in the random runs, and has a new run of replay corner
cases that catches two mutants of other draws (`doc/verification.rst`,
Release 1.2 runs). A one-line resynthesis probe (`make
window-errors-redraw`) shows why the equiv row stays open.

This build replaces the first build of release 1.2 (tag `v1.2`), whose
netlist patch copied the whole new cones of the changed registers and
rerouted 1,134 nets against the goal of 800. The patch generator now mends
the changed registers with one substituted net in u_regs and one AND-OR
gate ahead of each status register's D pin, so the change adds 247 cells,
removes one and reroutes 526 nets (`runs/window_errors.rst`).

**Release 1.2 is not signed off.** Its sign-off verdict is SIGNOFF OPEN: 30
checks pass, the lock among them, and one stands open in `signoff/pending`,
the 'tool:' row of the equiv check. `signoff run --release` on the same
build ends in SIGNOFF FAIL on that row alone (31 passed, faults 17 of 17,
record 24 of 24, 3,178 s), since a release allows nothing open. The tag
`v1.2.2` names these files and says the same. The release runs are in
`runs/release.rst` (Release 1.2, bench update).

| Item | Result | Run |
|---|---|---|
| Release 1.1 underneath | the rebuilt 1.1 final DEF and netlist equal the release build's (sha256) | `make release-1.1-identity`, in `make signoff` |
| Bench on the patched RTL, twelve runs with the new `test=window` and `test=corners` | 18 of 18 items pass, 5.1 s of simulation; the gate-level runs pass on both netlists (24 of 24) | whole run (bench, gatesim) |
| Planted fault in the new logic (a nak of the next number counted) | caught; faults 15 of 15 | whole run (faults check) |
| Coverage and mutants on the patched RTL | lines 529 of 529, branches 201 of 201; mutants 29 of 30 and 17 of 20 in control, no survivor in the new logic | whole run |
| Mutants of other draws | `--seed 2`: 25 of 30 (26 needed) and 17 of 20; `--seed 3`: 26 of 30 and 18 of 20; survivors all in release 1.1 logic, listed in the verification plan | function checks with `--seed 2` and `--seed 3` on a working build of e24d303 |
| Netlist patch | 204 cells (32 scan flops, 32 AND-OR gates ahead of the status registers, 140 gates of the counters and the word-7 select) and 33 reconnected 1.1 pins; simulated equal to the patched synthesis at every register and output before the layout is touched | `make window-errors-patch` (`flow/window_errors/netlist_patch.py`) |
| Cells | 247 added (204 of the patch, 43 repair buffers), 1 dead gate removed, no 1.1 cell moved or resized | sign-off's frozen check and goals (at most 850, 400, 0, 0); `flow/window_errors/def_changes.py` on the two final DEFs |
| Nets rerouted | 526 against the goal of at most 800: 247 new, 1 removed, 119 1.1 nets with new pins, 159 1.1 nets moved by the router | goals check; `def_changes.py` |
| Router markers | 0 | change's detailed route |
| Setup, every mode and corner | +27.0 ps (1.1: +38.9 ps), on the status-read crossing into `u_replay/status_data_q`, held to 1.0 ns, which the new AND-OR gate lengthens by about 43 ps | whole run (slack, 66 of 66 items) |
| Hold, every mode and corner | +15.3 ps (1.1: +15.3 ps) | whole run |
| Power, workload | 271.33 mW (1.1: 271.25 mW), macros about 214 mW (estimate) | whole run |
| Cell area, placed cells | 11,152 um2; 83,516 placed cells | whole run |
| Static drop | 2.00% (14.0 mV), as in 1.1 | whole run (ir) |
| DRC, LVS, routing, grid, electrical, clocks, crossings, structure, frozen, rebuilt views, lock | pass | whole run |
| Scan | 16 chains of 470 to 471 flops (7,528), two new flops on each; layout check and scan flush (1,048 bits) pass | own checks after the whole run |
| core_clk tree | 6,416 flops and 36 macro pins, skew 28.8 ps SS and 26.0 ps FF, latest 293.2 ps SS (1.1: 6,384 and 36, 28.9 and 26.0 ps) | own check `clock-tree` |
| Other own checks | four-state reset (680 core cycles), abstract (LEF unchanged, 2 supply pins open on M7), SLVT 12.2%, Gray spread 60.1 / 37.0 ps SS, idle power 7.8% (4.47 of 57.24 mW), Liberty models within 1% or 0.5 ps in every mode and corner: all pass | own checks |
| Equivalence, routed ECO netlist and patched RTL | proved equal, with scan_en and scan_mode at 0 | own check `equivalence` |
| Hand-off views | rebuilt from the ECO database; the LEF equals release 1.1's byte for byte, the six Liberty models are new and equal the committed ones | `make window-errors-handoff`; rebuilt check |
| CI | passed in 1,443 s: function checks of the release 1.2 configuration on the patched RTL, the release 1.1 layout and its checks (the change's layout is left to `make signoff`) | `.ci/run` in a clean clone of e24d303, empty HOME |

What is open in release 1.2:

- Sign-off's equiv check leaves 122 registers of u_build (the CRC and check
  bytes of stage C) undecided between the patched synthesis and the changed
  layout, whose u_build keeps the cells of the 1.1 synthesis. Synthesis of
  the release 1.1 RTL with nothing but the one-line decode change of
  fpk_regs already draws fpk_crc with 12,673 cells where 1.1 has 11,822
  (`make window-errors-redraw`), so any resynthesis puts two different CRC
  networks against each other. The row was tried again on this build and
  alone on the working build of e0f54db (signoff 1.6d, same 122 registers), and stands
  in `signoff/pending` as a 'tool:' row; the project's equivalence run
  (`make window-errors-check-equivalence`) proves the routed netlist of the
  change equal to the patched RTL at every output and macro pin, with
  scan_en and scan_mode at 0.
- The plan asked for each counter-enable tap on the window compare to be one
  small gate beside its driver. Synthesis of the patched RTL recomputes the
  accept conditions, so the patch reads 26 nets of the compare through 13
  gates; the compare's worst path through them lost 6.0 ps at SS in the
  change's own timing (`runs/window_errors.rst`).
- The change costs 12 ps of setup on the status-read crossing, now the
  block's worst setup path (+27.0 ps at SS); the 1.1 hold buffers on that
  net, which the frozen layout keeps, take most of its delay.
- Bench weaknesses: the `cdc` run has next known in only 5 free cycles, so
  its stale events at next are few (1 ack, 1 nak); the release of
  core_rst_n on a core_clk edge, where the synchronizer may take a third
  edge, is not driven with an event; `rxl_txack` and `rxl_crd` events are
  not sent inside the reset interval. The age tree nodes of `--seed 2`
  (entry 22) and `--seed 3` (entry 10) are caught only by pool layouts that
  the mixed run builds from sequences of the layout search
  (`make pool-layout-search`); the entry 22 layout needs an NDR taken in
  the cycle after a launch, timed from the ack, which the bench cannot
  confirm at the ports.
- CI runs the function checks on the patched RTL and the release 1.1
  layout with its checks; it leaves out the change's layout, its hand-off
  views, its sign-off and its own checks, and the clock tree, Gray spread
  and idle power checks, which `make signoff` runs (67 minutes).

The release 1.1 section below describes the frozen design, whose figures
are those of its own release.

**Release 1.1.** Sign-off gives **SIGNOFF PASS** in all three modes
(func_64g, func_32g, scan_shift) at both corners, from a clean checkout of
commit 0909f13 with `make signoff SIGNOFF_FLAGS=--record` (30 checks
passed, 13 of 13 planted faults caught) and with `signoff run --release`
(15 of 15 faults caught). Every own check passes, and `signoff/pending` is
empty. Every figure below comes from that build. Changes from release 1.0
(commit 3ee24ce):

- The block's supply pins are 24 M7 straps per net, one over each M5 pair,
  so a parent grid on M8 reaches them. The LEF leaves them open on M7 and
  holds nothing above M7, which `make abstract-check` checks. The static
  drop is 2.00% against 1.79% with the M6 pins of 1.0, M7 signal wire
  168,797 um against 168,927 um, and the router leaves no marker in either
  (`runs/supply_pins.rst`).
- The func_32g timing models carry the forwarded clock: arcs from `pclk` to
  `pipe_tx_clk` through the divider, early and late, timed on the block,
  and the hand-off SDC defines `pipe_tx_clk` as pclk divided by 2.
  `make liberty-check` passes in every mode and corner, and the row that 1.0
  left in `signoff/pending` is gone.
- The route ECO stage also repairs slew, timed in the open timer that
  sign-off runs, which reads the far end of resistive nets far slower than
  the router's timer.
- The equivalence claim says exactly what is proved and by which run
  (`runs/equivalence.rst`).

Both results of the hand-back meet their targets: idle standard-cell power is
7.8% of full load (limit 15%), and the rate switch loses or repeats no half
with no `pipe_tx_clk` pulse under 500 ps. The release runs are recorded in
`runs/release.rst` (Release 1.1).

![fpk_top floorplan](doc/floorplan.png)

The floorplan of the routed layout of commit 0909f13, drawn by
`make floorplan-picture`: macros by group, standard cells coloured by unit,
clock roots marked, routing left out. The routed layout with its wires, of
the same commit, is in `doc/layout.png` (`make layout-picture`).

## Targets and results

"Whole run" is the sign-off run of `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of commit 0909f13, and "own" the project's checks of that
build (`make own-checks`, which `make signoff` runs after it). Figures
marked "estimate" rest on the SRAM macros' typical-only timing views or on
the fake macros' Liberty power, as sign-off notes.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Read throughput at 64 GT/s | at least 1.0 line per half | 1.000 | met | whole run, `test=workload` |
| Header to first PIPE bit | at most 13.62 ns | 11.603 ns (DRS), 10.696 ns (NDR) | met | whole run, `test=latency` |
| Bench runs | all pass | 10 of 10 | met | whole run |
| Coverage | 90% lines and branches | 100% lines, 100% branches | met | whole run |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | met | whole run |
| Four-state reset check | no control output unknown | pass | met | own, `make xcheck` |
| Replay protocol models | no error, no deadlock | pass (3 runs) | met | `make model` |
| Equivalence, RTL and routed netlist | proved | 1,062 of 1,062 outputs and 4,540 of 4,540 macro pins, with scan_en = 0 and scan_mode = 0 | met | own, `make equivalence EQUIVALENCE_NETLIST=build/layout/final.v` (CI) |
| Equivalence, synthesized and routed netlist | proved | 7,507 of 7,507 registers, 1,062 outputs, 4,540 macro inputs | met | whole run, equiv |
| Clock-domain crossings | every crossing listed and structured | 12 of 12 items | met | whole run |
| Router markers, DRC, LVS | none | 0, pass, pass | met | whole run |
| Setup, every mode and corner | not negative | +38.9 ps (func_64g and func_32g, SS, `u_build/b_half_q[746]` into `c_half_q[1021]`) | met | whole run |
| Hold, every mode and corner | not negative | +15.3 ps at FF (`u_txclk/divider_q` into a scan lockup latch); +21.4 ps at FF at the PIPE outputs; +36.5 ps at SS | met | whole run |
| Slew and capacitance | within Liberty and 320 ps | 19 of 19 items | met | whole run |
| Static IR drop | at most 3% | 2.00% (14.0 mV) (estimate) | met | whole run |
| Power, workload | for the record | 271.25 mW, of which the macros about 214 mW (estimate) | -- | whole run |
| Outline | at most 43,810 um2 | 43,809 um2 (183.546 x 238.680 um) | met | whole run |
| Placed cells | about 83,500 (specification, measured size) | 83,270 | met | whole run |
| Supply pins | reachable from above, nothing above M7 | 24 M7 straps per net, open in the LEF | met | own, `make abstract-check` |
| SLVT share | at most 25% | 12.1% | met | own, `make slvt-share` |
| Clock skew per domain | 60 ps | core 29, tx 14, pclk 2, cfg 6 ps | met | own, `make clock-tree` |
| Insertion delay, slow corner | 380 ps core, 450 ps tx | core 293 ps, tx 320 ps (32 GT/s), 192 ps (64 GT/s) | met | own, `make clock-tree` |
| Gray pointer spread | under 400 ps | 60 ps write, 37 ps read | met | own, `make gray-spread` |
| Scan flush, 16 chains | every bit back | 1,048 bits | met | own, `make scan-flush` |
| Floorplan and scan rules | all hold | pass | met | own, `make layout-check` |
| Idle power | at most 15% of full load | 7.8% (4.47 of 57.16 mW) | met | own, `make idle-power` |
| Rate switch in RTL | no half lost or repeated, no pulse under 500 ps | 5,334 halves, 6 switches, shortest pulses 500 ps | met | whole run, `test=rate` |
| Liberty models against the block | within 1% or 0.5 ps | every mode and corner, `pipe_tx_clk` arcs included | met | own, `make liberty-check` |
| Planted faults | every fault caught | 15 of 15 (13 in every run, 2 at a release) | met | whole run and release run, faults |
| Sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS | met | whole run |

The Setup row's margin is the SS corner's. Hold at FF into the replay
macros and setup at the macro pins rest on the macros' typical timing view
with a 10% derate, so they are estimates.

Sign-off's rtl check, which compares the RTL with the synthesized netlist
register by register, proves 7,363 of the 7,507 registers and leaves 144 to
random cycles: the CRC and check bytes of stage C, the FEC's half A
remainders and the ingress ready flag. The project's own equivalence run
proves them, on the synthesized and on the routed netlist, at the outputs and
macro pins (`runs/equivalence.rst`). No check compares the netlists with the
RTL in scan mode. The scan path is checked by the scan flush alone.

RTL freeze: the RTL in `rtl/` is frozen as of commit 11641b6. The one
change since, in 2fe4631, adds Gray code assertions to `fpk_txfifo`
because a planted binary-pointer fault passed every check; synthesis ignores
them and the netlist is the same byte for byte. An RTL change needs a reason
from a sign-off or run report, the design review or a failing test, given in
its commit message.

## Hand-off

`make handoff` writes the views for chip integration from the final routed
database into `build/handoff/`: the GDS, the LEF abstract, a Liberty model
per mode (func_64g, func_32g, scan_shift) at SS and FF, the netlist with and
without physical cells, SPEF at each corner, and an SDC per mode with every
exception's reason. The LEF and the six Liberty models are committed in
`views/` (generated by `make views`) and held to the built ones by sign-off.
The LEF gives VDD and VSS as the M7 straps, open on M7, with every signal
wire of the block on M7 covered. In func_32g, where a register divides pclk
for `pipe_tx_clk`, the models carry the arcs from pclk to that pin through
the divider, which `flow/handoff/forwarded_clock.tcl` times on the block,
and the SDC defines the divided clock. The integration notes
(`doc/integration.rst`) give the outline and pin order, clocks and insertion
delays, every exception, resets, power and what the parent's grid must do,
scan, the idle and rate-switch results, and which figures are estimates.

## Open items and weaknesses

- Hold at FF and setup at the macro pins rest on the SRAM macros' typical
  timing views, and macro power and the static drop on the fake macros'
  Liberty power. They are estimates until the real memories' views exist.
- The static drop holds the M7 pins at the ideal voltage. The parent's grid
  down to them adds its own drop.
- In RTL simulation the divided clock pclk_div2 is derived from a register,
  so the flop on it (`u_txclk/slow_enable_q`) sees the pclk registers' values
  of the same edge, while the netlist, with hold met, sees those of the edge
  before. The handshake tolerates either, and the gate-level bench passes,
  but the two simulations differ by one pclk cycle there.
- Own clock and Gray checks time the slow and fast corners only, and
  `make clock-tree` does not report the scan_clk trees.
- Only shift is constrained for test. No capture timing or fault coverage
  has been measured, and no check compares the netlists in scan mode.
- Five mutants survive, explained as equivalent at the ports in the
  Verification plan. The idle run catches neither planted design fault,
  because its idle flit is a constant.
- The forwarded clock arcs of func_32g are timed by the same timer that the
  Liberty check runs, so there the check shows that they were written and
  read back as timed.
- The router's timer reads slew on resistive nets well below the open timer,
  so the route ECO stage times slew in the open timer, at the cost of three
  more minutes a build.
- The route ECO stage leaves the `pipe_tx_clk` output's hold in scan_shift
  unrepaired, since it is a clock net; sign-off reads it at +59.6 ps at FF.

## Building

The test command, which CI runs, is

    make ci

It lints the RTL, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants) of the release 1.2 configuration on the patched
RTL (`make window-errors-function`), the four-state reset check, synthesis, the layout
through detailed routing, the route ECO stage and GDS with the floorplan
rules, the early sign-off on the placed design, the sign-off command's
routing and slack checks on the routed design, the SLVT share, the scan
flush, the abstract check and equivalence of the routed netlist with the RTL.
From a clean clone of commit e24d303, with an empty HOME, `.ci/run` passed
in 24 minutes (1,443 s) on this machine, beside the end of the recorded
build and the release run, and built the release 1.1 DEF and netlist byte for byte
(`make release-1.1-identity` on its build). CI leaves out the
release 1.2 layout change, its hand-off views, its sign-off and its own
checks, and the clock tree, Gray spread and idle power checks: `make
signoff` runs them (67 minutes from a clean checkout).

| Target | Result |
|---|---|
| `make model` | replay protocol models (needs the Debian package `rumur`) |
| `make synth` | synthesized netlist in `build/synth/` |
| `make floorplan` ... `make final` | layout databases, DEF, GDS and netlist in `build/layout/` |
| `make handoff`, `make views` | hand-off views in `build/handoff/`, committed views in `views/` |
| `make own-checks` | the project's own checks |
| `make signoff` | release 1.2: the 1.1 layout rebuilt and held to the release, the change applied, its hand-off views, every sign-off check of `signoff/fpk_top_window_errors.toml` in every mode, then the own checks on the changed design |
| `make signoff-release-1.1` | release 1.1 alone, as it was signed off |
| `make window-errors-final` | the change: patched copy, its synthesis, the netlist patch and the changed layout in `build/window_errors/` |
| `make window-errors-check-NAME` | any own check (`clock-tree`, `scan-flush`, `layout-check`, `equivalence` and the rest) on the changed design |
| `make floorplan-picture`, `make pin-table` | `doc/floorplan.png`, `doc/pins.rst` |

`make signoff` from a clean checkout with an empty build folder took
65 minutes (commit 0909f13) and `signoff run --release` 58
more.

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Tools

The project needs the installed sign-off command `signoff` (its verdict, SIGNOFF
PASS, is the only sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(its open timer, OpenSTA, also times slew in the route ECO stage), Verilator,
KLayout's Python module for the floorplan picture, and the synthesis, layout,
simulation and equivalence tools listed with their versions in the Tools notes in
`tools/`. Everything that names those tools lives there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, macro and cell models |
| `model/` | replay protocol models |
| `constraints/` | one SDC per mode |
| `flow/` | layout settings and hooks, route ECO, hand-off scripts, own checks |
| `tools/` | tool-specific scripts and make rules |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `views/` | generated LEF and Liberty views of the block |
| `tests/cases/` | planted faults for the faults check |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table and run records |
