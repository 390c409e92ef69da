# Lifeline-FPK transmit flit packer

`fpk_top` is the transmit flit packer of a CXL 3 memory-expander port. It takes
NDR and DRS responses from the DRAM controller, packs them into latency-optimized
256-byte flits with a CRC per half and three interleaved Reed-Solomon codewords,
keeps every flit for replay, and sends one 128-byte half per tx_clk cycle to a x16
PIPE TX port at 64 GT/s or 32 GT/s. It is one hardened level in ASAP7, with
core_clk at 1.05 GHz, 28 SRAM macros and `POOL_ENTRIES` = 40. The specification
is in `doc/plan.rst`, the ports and registers in `doc/interface.rst` and the
integration notes in `doc/integration.rst`.

![fpk_top routed layout](doc/layout.png)

**Release 2.0** is the base release after 1.1. It carries the WINDOW_ERRORS
register of release 1.2 in the RTL, builds every unit alone with committed
border budgets so that a late change in one unit leaves the others' netlists
as they were, and holds 89 groups of spare cells for metal-only fixes. It is
laid out anew on the floorplan, pins, power grid, clock plan and constraints
of release 1.1. Sign-off gives **SIGNOFF PASS** in all three modes
(func_64g, func_32g, scan_shift) at both corners, with `signoff/pending`
empty. The floorplan with the spare groups is in `doc/floorplan.png`.

## Targets and results

"Whole run" is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
commit 71699cd with an empty build folder and HOME (3,024 s), and "own"
the project's checks that it runs after sign-off. Figures marked "estimate"
rest on the fake SRAM macros' typical timing and Liberty power.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Read throughput at 64 GT/s | at least 1.0 line per half | 1.000 | met | whole run, `test=workload` |
| Header to first PIPE bit | at most 13.62 ns | 11.603 ns (DRS), 10.696 ns (NDR) | met | whole run, `test=latency` |
| Bench runs | all pass | 12 runs, 18 of 18 items; gate-level 24 of 24 | met | whole run |
| Coverage | 90% lines and branches | 529 of 529 lines, 201 of 201 branches | met | whole run |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20; `--seed 2` 26 and 17, `--seed 3` 28 and 19 | met | whole run; seeds on a working build of 24cb710 |
| Planted faults | every fault caught | 18 of 18; 20 of 20 at the release bars | met | whole run and release run (`runs/release.rst`, Release 2.0) |
| Sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 30 passed, `signoff/pending` empty | met | whole run |
| Setup, every mode and corner | not negative | +27.6 ps (SS, `mc_drs_valid` into `u_ingress/drs_data_q[54]`); 1.1: +38.9 ps | met | whole run |
| Hold, every mode and corner | not negative | +15.5 ps (FF); 1.1: +15.3 ps | met | whole run |
| Equivalence, synthesized and routed netlist | proved | 6 of 6 items, every register | met | whole run, equiv |
| Equivalence, RTL and synthesized netlist | proved | EQUIVALENT, scan_en and scan_mode at 0 | met | own, `make equivalence` |
| Late-change probes (five) | other units byte for byte, every register decided | 5 of 5 each, 0 undecided against the routed netlist | met | own, `make probe-check`, `make probe-equivalence` |
| Router markers, DRC, LVS | none | 0, pass, pass | met | whole run |
| Outline | at most 43,810 um2 | 43,809 um2 (183.546 x 238.680 um), as 1.1 | met | whole run; own `make layout-check` |
| Starting utilization | planned 62% | 63.9% (reported) | -- | own, `make layout-check` |
| Placed cells | about 85,000 (1.1: 83,270) | 93,215, 1,263 of them spares; 68,538 synthesized | above by 12%, see the specification, Sizes | whole run |
| Spare cells | about 1%, every cell within about 15 um, 32 AND-OR cells by each status word | 1,263 in 89 groups (1.35%), at most 14.09 um, 32 and 32 (53 of 64 for both words) | met but the share | own, `make spare-map` |
| Spare flops by tree | each on its neighbours' tree | cfg_clk 6, core_clk free 22, gated 118, tx_clk 28 | met | own, `make spare-map` |
| Static IR drop | at most 3% | 2.00% (14.0 mV) (estimate) | met | whole run |
| Power, workload | for the record | 271.85 mW, macros about 214 mW (estimate) | -- | whole run |
| Idle power | at most 15% of full load | 8.3% (4.80 of 57.87 mW), 56 spare flops clocked at idle | met | own, `make idle-power` |
| SLVT share | at most 25% | 13.3% | met | own, `make slvt-share` |
| Clock skew per domain | 60 ps | core 31.2, tx 17.2, cfg 5.0 ps (SS) | met | own, `make clock-tree` |
| Insertion delay, slow corner | 380 ps core, 450 ps tx | core 311.7 ps, tx 347.3 ps (32 GT/s), 197.5 ps (64 GT/s) | met | own, `make clock-tree` |
| Gray pointer spread | under 400 ps | 74.4 ps write, 33.0 ps read (SS) | met | own, `make gray-spread` |
| Scan flush, 16 chains | every bit back | 1,050 bits, chains of 481 or 482 flops | met | own, `make scan-flush` |
| Four-state reset check | no control output unknown | pass (680 core cycles) | met | own, `make xcheck` |
| Liberty models against the block | within 1% or 0.5 ps | every mode and corner | met | own, `make liberty-check` |
| LEF against release 1.1 | pins and footprint equal | equal byte for byte | met | `make views`, whole run (rebuilt) |

## Releases

| Release | Tag, commit | Verdict | Record |
|---|---|---|---|
| 1.0 | `v1.0`, 3ee24ce | SIGNOFF PASS | `runs/release.rst`, Release 1.0 |
| 1.1 | `v1.1`, 8ceec00 (layout of 0909f13) | SIGNOFF PASS, M7 supply pins, forwarded-clock arcs | `runs/release.rst`, Release 1.1 |
| 1.2 | `v1.2.2`, d9ec714 | SIGNOFF OPEN, equiv 'tool:' row (122 registers undecided); WINDOW_ERRORS as an ECO on the 1.1 layout | `runs/release.rst`, Release 1.2 |
| 2.0 | `v2.0` (layout of dc69161, recorded from 71699cd) | SIGNOFF PASS | `runs/release.rst`, Release 2.0 |

Release 1.2 builds from its tag, whose README describes it. Main builds 2.0.

## Open items and weaknesses

- The project's own equivalence run of the routed netlist against the RTL
  ends with no answer on the 2.0 layout (no relation found between the
  registers, also with the resets named), where release 1.1's was proved.
  The chain stands in: the synthesized netlist is proved equal to the RTL
  (`make equivalence`), and sign-off's equiv check proves the routed
  netlist equal to the synthesized one, register by register.
- Setup closes at +27.6 ps against release 1.1's +38.9 ps. Placed, stage C
  reads 44 ps worse than in release 1.1 (the spares and 1.9 points more
  utilization on the same outline). No group of `u_build` with `u_crc` and
  `u_fec` was tried. In the synthesized netlist the loop and stage C keep
  1.1's margins, but its worst paths are the reset's fan-outs into units,
  whose buffering synthesis leaves to layout (Synthesis run record,
  Release 2.0).
- The spares are 1.35% of the placed cells against about 1%, since the
  15 um reach sets the count. Both status words at once have 53 AND-OR
  spares of 64 within 20 um. Whether each spare flop still stands among
  flops of its tree after the final placement was not measured, and the
  layout check has no input yet for the spares that a metal-only fix uses.
- The probe that adds a status word redraws 4 cells of the top's own glue
  (the wake hold), which is built with the top and not as a unit; in three
  other probes the top's net names are renumbered.
- Bench weaknesses: a `core_rst_n` release on a clock edge takes one of two
  outcomes by the simulator's ordering; requests and credits in the reset
  interval are sent only with a release between edges; pool release timing
  is checked only behind a full window; the 32-flit replay bound is reached
  only at 32 GT/s; the entry-22 age-tree layout rests on the ack-to-launch
  latency, which the bench cannot see; the `scan_clk` comparison covers one
  scenario. Mutant survivors are listed in the verification plan.
- Estimates and limits kept from release 1.1: macro timing, power and drop
  rest on the fake macros' typical views and Liberty power; the drop holds
  the M7 pins at the ideal voltage; only scan shift is constrained and no
  fault coverage is measured; `make clock-tree` does not report scan_clk.

## Building

The test command, which CI runs, is

    make ci

It lints the RTL, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants), the four-state reset check, synthesis, the layout
through the route ECO stage and GDS with the floorplan and spare rules and
the spare map, the early sign-off on the placed design, the sign-off
command's routing, slack and equiv checks on the routed design, the SLVT
share, the scan flush, the abstract check, the equivalence of the
synthesized netlist with the RTL and both probe checks. From a clean clone of commit 727aa17, with an empty HOME, `.ci/run` passed
in 21 minutes (1,280 s) on this machine, beside the release run. CI leaves
out the whole sign-off, the hand-off models, and the clock tree, Gray
spread, idle power and Liberty checks: `make signoff` runs them (50 minutes
from a clean checkout of 71699cd), and `signoff run --release` 52 minutes more.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/`, units built alone to `tools/borders.txt` |
| `make borders` | border budgets made anew from the border run |
| `make floorplan` ... `make final` | layout databases, DEF, GDS and netlist in `build/layout/` |
| `make handoff`, `make views` | hand-off views in `build/handoff/`, committed views in `views/` |
| `make own-checks` | the project's own checks |
| `make signoff` | the layout, its hand-off views, every sign-off check of `signoff/fpk_top.toml`, then the own checks |
| `make probe-check`, `make probe-equivalence` | the late-change probes of `tests/probes/` |
| `make spare-map` | the spare groups of the last layout database |
| `make eco-netlist-patch`, `make eco-def-changes` | the tools of a later metal-only change |
| `make floorplan-picture`, `make layout-picture` | `doc/floorplan.png`, `doc/layout.png` |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Tools

The project needs the installed sign-off command `signoff` (its verdict, SIGNOFF
PASS, is the only sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(its open timer, OpenSTA, also times slew in the route ECO stage and the
synthesized netlist), Verilator, KLayout's Python module for the floorplan
picture, and the synthesis, layout, simulation and equivalence tools listed
with their versions in the Tools notes in `tools/`. Everything that names
those tools lives there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, macro and cell models |
| `model/` | replay protocol models |
| `constraints/` | one SDC per mode |
| `flow/` | layout settings and hooks, spares, route ECO, hand-off scripts, own checks |
| `tools/` | tool-specific scripts and make rules, the border budgets |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `views/` | generated LEF and Liberty views of the block |
| `tests/` | planted faults for the faults check, late-change probes |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table, run records and the release record |
