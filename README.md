# Lifeline-FPK transmit flit packer

`fpk_top` is the transmit flit packer of a CXL 3 memory-expander port. It takes
NDR and DRS responses from the DRAM controller, packs them into latency-optimized
256-byte flits with a CRC per half and three interleaved Reed-Solomon codewords,
keeps every flit for replay, and sends one 128-byte half per tx_clk cycle to a x16
PIPE TX port at 64 GT/s or 32 GT/s. It is one hardened level in ASAP7, with
core_clk at 1.05 GHz, 28 SRAM macros and `POOL_ENTRIES` = 40.

**Release 1.0 (tag `v1.0`).** Sign-off gives **SIGNOFF PASS** in all three
modes (func_64g, func_32g, scan_shift) at both corners, from a clean
checkout of commit 5543918 with `make signoff` (31 checks passed, planted
faults included) and with `signoff run --release` (11 of 11 faults caught).
Every figure below comes from that layout, whose netlist and DEF equal, byte
for byte, those of the recorded whole run of commit 05b6f3a; the commits
after 5543918 change only documents. Both results of the hand-back meet
their targets: idle standard-cell power is 7.7% of full load (limit 15%),
and the rate switch loses or repeats no half with no `pipe_tx_clk` pulse
under 500 ps. At the release one own check stayed open in
`signoff/pending`: the timing model of func_32g had no arc for the forwarded
clock `pipe_tx_clk`, because the timer's model writer does not follow the
clock divider. The hand-off now adds those arcs from the block's own timing,
and `make liberty-check` passes in every mode and corner (Hand-off). The
release runs are recorded in `runs/release.rst` (Clean rebuild and release).

![fpk_top floorplan](doc/floorplan.png)

The floorplan of the routed layout of commit 05b6f3a, drawn by
`make floorplan-picture`: macros by group, standard cells coloured by unit,
clock roots marked, routing left out. The routed layout with its wires, of
the same commit, is in `doc/layout.png` (`make layout-picture`).

## Targets and results

"Whole run" is `signoff run signoff/fpk_top.toml --record` on the routed
layout built from commit 05b6f3a, which has the route ECO stage; later
commits build the same netlist and DEF. "Own" is the project's check of the
same layout (`make own-checks`). Figures marked "estimate" rest on the SRAM
macros' typical-only timing views or on the fake macros' Liberty power, as
sign-off notes.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Read throughput at 64 GT/s | at least 1.0 line per half | 1.000 | met | whole run, `test=workload` |
| Header to first PIPE bit | at most 13.62 ns | 11.603 ns (DRS), 10.696 ns (NDR) | met | whole run, `test=latency` |
| Bench runs | all pass | 10 of 10 | met | whole run |
| Coverage | 90% lines and branches | 100% lines, 100% branches | met | whole run |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | met | whole run |
| Four-state reset check | no control output unknown | pass | met | own, `make xcheck` |
| Replay protocol models | no error, no deadlock | pass (3 runs) | met | `make model` |
| Equivalence of the routed netlist | proved | proved (equiv, rtl) | met | whole run, `make equivalence` |
| Gate-level bench | all runs pass | 20 of 20 | met | whole run |
| Clock-domain crossings | every crossing listed and structured | 12 of 12 items | met | whole run |
| Router markers, DRC, LVS | none | 0, pass, pass | met | whole run |
| Setup, every mode and corner | not negative | +27.8 ps (func_64g and func_32g, SS, `mc_drs_valid` into the DRS data flops) | met | whole run |
| Hold, every mode and corner | not negative | +19.5 ps at FF into a replay macro (estimate); +20.6 ps at FF at the PIPE outputs; +51.8 ps at SS | met | whole run |
| Slew and capacitance | within Liberty and 320 ps | 19 of 19 items | met | whole run |
| Static IR drop | at most 3% | 1.79% (12.5 mV) (estimate) | met | whole run |
| Power, workload | for the record | 271.46 mW, of which the macros about 214 mW (estimate) | -- | whole run |
| Outline | at most 43,810 um2 | 43,809 um2 (183.546 x 238.680 um) | met | whole run |
| Placed cells | about 83,500 (specification, measured size) | 83,527 | met | whole run |
| SLVT share | at most 25% | 17.6% | met | own, `make slvt-share` |
| Clock skew per domain | 60 ps | core 26, tx 11, pclk 1, cfg 3 ps | met | own, `make clock-tree` |
| Insertion delay, slow corner | 380 ps core, 450 ps tx | core 305 ps, tx 335 ps (32 GT/s), 198 ps (64 GT/s) | met | own, `make clock-tree` |
| Gray pointer spread | under 400 ps | 52 ps write, 29 ps read | met | own, `make gray-spread` |
| Scan flush, 16 chains | every bit back | 1,048 bits | met | own, `make scan-flush` |
| Floorplan and scan rules | all hold | pass | met | own, `make layout-check` |
| Idle power | at most 15% of full load | 7.7% (4.44 of 57.50 mW) | met | own, `make idle-power` |
| Rate switch in RTL | no half lost or repeated, no pulse under 500 ps | 5,334 halves, 6 switches, shortest pulses 500 ps | met | whole run, `test=rate` |
| Liberty models against the block | within 1% or 0.5 ps | every mode and corner passes, `pipe_tx_clk` arcs included | met | own, `make liberty-check` |
| Planted faults | every fault caught | 11 of 11 (9 in every run, 2 at a release) | met | whole run, faults |
| Sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS | met | whole run |

The Setup row's margin is the SS corner's. Hold at FF into the replay
macros and setup at the macro pins rest on the macros' typical timing view
with a 10% derate, so they are estimates.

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
In func_32g, where a register divides pclk for `pipe_tx_clk`, the models
carry the arcs from pclk to that pin through the divider, which
`flow/handoff/forwarded_clock.tcl` times on the block, and the SDC defines
the divided clock. The integration notes (`doc/integration.rst`) give the outline and pin
order, clocks and insertion delays, every exception, resets, power, scan,
the idle and rate-switch results, and which figures are estimates.

## Open items and weaknesses

- Hold at FF and setup at the macro pins rest on the SRAM macros' typical
  timing views, and macro power and the static drop on the fake macros'
  Liberty power. They are estimates until the real memories' views exist.
- In RTL simulation the divided clock pclk_div2 is derived from a register,
  so the flop on it (`u_txclk/slow_enable_q`) sees the pclk registers' values
  of the same edge, while the netlist, with hold met, sees those of the edge
  before. The handshake tolerates either, and the gate-level bench passes,
  but the two simulations differ by one pclk cycle there.
- Own clock and Gray checks time the slow and fast corners only, and
  `make clock-tree` does not report the scan_clk trees or the arrival of
  `pipe_tx_clk` at its pin (the hand-off sessions give the latter).
- Only shift is constrained for test. No capture timing or fault coverage
  has been measured.
- Five mutants survive, explained as equivalent at the ports in the
  Verification plan. The idle run catches neither planted design fault,
  because its idle flit is a constant.
- The block's supply pins are its M6 straps and M7 carries signals over the
  whole die, so the parent reaches the pins only where M7 leaves room
  (integration notes, Power).
- The route ECO stage leaves the `pipe_tx_clk` output's hold in scan_shift
  unrepaired, since it is a clock net; sign-off reads it at +32.4 ps at FF.

## Building

The test command, which CI runs, is

    make ci

It lints the RTL, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants), the four-state reset check, synthesis, the layout
through detailed routing, the route ECO stage and GDS with the floorplan
rules, the early sign-off on the placed design, the sign-off command's
routing and slack checks on the routed design, the SLVT share, the scan flush
and equivalence of the routed netlist with the RTL. From a clean clone of commit 3ee24ce (tag `v1.0`), with
an empty HOME, `.ci/run` passed in 20 minutes (1,207 s) on this machine,
and built the released DEF byte for byte.

| Target | Result |
|---|---|
| `make model` | replay protocol models (needs the Debian package `rumur`) |
| `make synth` | synthesized netlist in `build/synth/` |
| `make floorplan` ... `make final` | layout databases, DEF, GDS and netlist in `build/layout/` |
| `make handoff`, `make views` | hand-off views in `build/handoff/`, committed views in `views/` |
| `make own-checks` | the project's own checks |
| `make signoff` | hand-off views, every sign-off check in every mode, then the own checks |
| `make floorplan-picture`, `make pin-table` | `doc/floorplan.png`, `doc/pins.rst` |

`make signoff` from a clean checkout with an empty build folder took 49
minutes (commit 5543918) and `signoff run --release` 46 more.

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Tools

The project needs the installed sign-off command `signoff` (its verdict, SIGNOFF
PASS, is the only sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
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
