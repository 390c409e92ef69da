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

**Release 2.1** recovers area on the release 2.0 base. It keeps 2.0's
function, outline, pins, power grid, clock plan, constraints, spare rule and
border budgets, synthesizes every unit at the highest effort, gives each
macro one tie cell, and chooses each core spare flop's clock branch again
after placement. Against 2.0 it places 90,717 cells instead of 93,215 and
starts placement at 62.6% instead of 63.5%, but it does not reach the
targets of 62.0% and 85,000 cells, and setup closes at +18.6 ps against
2.0's +27.6 ps. Those misses stand as rows of `signoff/pending` under the
project's own keys, with their causes (Area recovery run record). Sign-off gives
**SIGNOFF PASS** in all three modes (func_64g, func_32g, scan_shift) at both
corners. The floorplan with the spare groups is in `doc/floorplan.png`.

## Targets and results

"Whole run" is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
commit 72f410b with an empty build folder and HOME, and "own" the project's
checks that it runs after sign-off. Figures marked "estimate" rest on the
fake SRAM macros' typical timing and Liberty power. "Open" targets stand in
`signoff/pending`.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Read throughput at 64 GT/s | at least 1.0 line per half | 1.000 | met | whole run, `test=workload` |
| Header to first PIPE bit | at most 13.62 ns | 11.603 ns (DRS), 10.696 ns (NDR) | met | whole run, `test=latency` |
| Bench runs | all pass | 12 runs, 18 of 18 items; gate-level 24 of 24 | met | whole run |
| Coverage | 90% lines and branches | 529 of 529 lines, 201 of 201 branches | met | whole run |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | met | whole run |
| Planted faults | every fault caught | 18 of 18; 20 of 20 at the release bars | met | whole run and release run (`runs/release.rst`, Release 2.1) |
| Sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 30 passed | met | whole run |
| Starting utilization | at most 62.0% (netlist and macros, 1.1 core) | 62.6%, 63.0% with the spares (2.0: 63.5%, 63.9%) | open | own, `make layout-check` |
| Placed cells at placement | at most 76,116 | 81,814 (2.0: 84,331) | open | own, `make cell-table` |
| Placed cells, sign-off count | at most 85,000 | 90,717, 1,263 of them spares (2.0: 93,215) | open | whole run; own, `make cell-table` |
| Setup, every mode and corner | not below +27.6 ps (2.0), aim +38.9 ps (1.1) | +18.6 ps (SS, `mc_drs_valid` into `u_ingress/drs_data_q[432]`) | open | whole run |
| Hold, every mode and corner | not negative | +14.5 ps (FF) | met | whole run |
| Power, workload | below 2.0's 271.85 mW | 274.48 mW, macros 213.9 mW (estimate) | open | own, `make idle-power` |
| Idle power | at most 15% of full load | 7.8% (4.75 of 60.55 mW), 41 spare flops clocked at idle | met | own, `make idle-power` |
| Equivalence, synthesized and routed netlist | proved | 6 of 6 items, every register | met | whole run, equiv |
| Equivalence, RTL and synthesized netlist | proved | EQUIVALENT, scan_en and scan_mode at 0 | met | own, `make equivalence` |
| Late-change probes (five) | other units byte for byte, every register decided | 5 of 5 each, 0 undecided against the routed netlist | met | own, `make probe-check`, `make probe-equivalence` |
| Router markers, DRC, LVS | none | 0, pass, pass | met | whole run |
| Outline | at most 43,810 um2 | 43,809 um2 (183.546 x 238.680 um), as 1.1 | met | whole run; own `make layout-check` |
| LEF | equal to 2.0's | equal byte for byte | met | `make views` |
| Spare cells | the 89 groups of the spare rule | 1,263 in 89 groups (1.39%), at most 14.12 um from a placed cell, 32 and 32 AND-OR cells by each status word (37 of 64 for both) | met | own, `make spare-map` |
| Spare flops among flops of their tree | every spare flop | 167 of 169, and the 5 status flops on cfg_clk; 2 of group g34 on tx_clk stand 26 um from a tx_clk flop | open | own, `make spare-map` |
| Static IR drop | at most 3% | 2.00% (14 mV) (estimate) | met | whole run |
| SLVT share | at most 25% | 17.3% | met | own, `make slvt-share` |
| Clock skew per domain | 60 ps | core 27.7, tx 18.4, cfg 9.8 ps (SS) | met | own, `make clock-tree` |
| Insertion delay, slow corner | 380 ps core, 450 ps tx | core 308.7 ps, tx 359.0 ps (32 GT/s), 214.6 ps (64 GT/s) | met | own, `make clock-tree` |
| Gray pointer spread | under 400 ps | 35.0 ps write, 32.4 ps read (SS) | met | own, `make gray-spread` |
| Scan flush, 16 chains | every bit back | 1,050 bits | met | own, `make scan-flush` |
| Four-state reset check | no control output unknown | pass (680 core cycles) | met | own, `make xcheck` |
| Liberty models against the block | within 1% or 0.5 ps | every mode and corner, but the fast scan_shift model's earliest `cfg_` output is 5.5 ps early (open) | open | own, `make liberty-check` |
| CI | within 30 minutes | 1,521 s (25.4 minutes) on a quiet machine, from a clean clone of 84364cb with an empty HOME, `CI=true` and no standard input | met | `.ci/run` |

## Releases

| Release | Tag, commit | Verdict | Record |
|---|---|---|---|
| 1.0 | `v1.0`, 3ee24ce | SIGNOFF PASS | `runs/release.rst`, Release 1.0 |
| 1.1 | `v1.1`, 8ceec00 (layout of 0909f13) | SIGNOFF PASS, M7 supply pins, forwarded-clock arcs | `runs/release.rst`, Release 1.1 |
| 1.2 | `v1.2.2`, d9ec714 | SIGNOFF OPEN, equiv 'tool:' row (122 registers undecided); WINDOW_ERRORS as an ECO on the 1.1 layout | `runs/release.rst`, Release 1.2 |
| 2.0 | `v2.0`, ed5d0ba (layout of dc69161, recorded from 71699cd) | SIGNOFF PASS | `runs/release.rst`, Release 2.0 |
| 2.1 | `v2.1` (layout of f5db88f, recorded from 72f410b) | SIGNOFF PASS, area targets open | `runs/release.rst`, Release 2.1 |

Release 1.2 builds from its tag, whose README describes it. Main builds 2.1.

## Open items and weaknesses

- Area. The starting utilization (62.6%), the cells at placement (81,814)
  and at sign-off (90,717) miss their targets. `u_crc`, built alone to its
  border budget, stays at 2,055 um2 against 1,748 in release 1.1. Budgets
  from the routed 2.0 layout and a group of `u_build`, `u_crc` and `u_fec`
  were tried and rejected: the budgets lost setup in layout, and the group
  is redrawn by three of the five late-change probes (Area recovery run
  record). The placer's repair adds 11,908 buffers at placement against
  8,986 in 1.1.
- Setup closes at +18.6 ps against 2.0's +27.6 ps, on the input
  `mc_drs_valid` into `u_ingress`, whose hold buffers at the fast corner
  take the slow corner's margin. Placed, stage C reads -187.3 ps against
  2.0's -160.5 ps. A layout with SLVT cells barred from the clock tree
  stage's repair reached +25.7 ps, with 1,593 more cells and more power,
  and was not taken (Area recovery run record).
- Workload power is 274.48 mW against 271.85 mW: the standard cells draw
  2.7 mW more. `make power-table`, against sign-off's power run on 2.0's
  layout, puts 2.9 mW more switching power in the logic of `u_build`,
  `u_crc` and `u_fec`, on cells that the layout's repair sized there (SLVT
  in 2.1; the synthesized netlists carry no such rise); the hold buffers
  save 0.6 mW. Three attempts missed: threshold swaps in the route ECO
  stage changed nothing that stayed; power recovery right after the clock
  tree stage's repair gave 275.07 mW and +4.2 ps setup; SLVT barred from
  that repair moved the power to LVT cells and gave 274.87 mW, +25.7 ps
  setup and 1,593 more cells (Area recovery run record).
- The fast scan_shift model's earliest `cfg_` output lies 5.5 ps before the
  block's own timing (`cfg_ack`, behind a gate that `cfg_rst_n` also
  reaches). The model errs early, so a parent's hold check is pessimistic.
- Two spare flops of group g34 (tx_clk) stand 26 um from the nearest tx_clk
  flop. A spare flop keeps the scan domain that it takes at the first
  placement, since its chain and lockup latches follow it.
- The project's own direct equivalence run of the routed netlist against
  the RTL ends with no answer, as in 2.0. The chain stands in: the
  synthesized netlist is proved equal to the RTL (`make equivalence`), and
  sign-off's equiv check proves the routed netlist equal to the synthesized
  one, register by register.
- The spares are 1.39% of the placed cells against about 1%, since the
  15 um reach sets the count. Both status words at once have 37 AND-OR
  spares of 64 within 20 um (2.0: 53), and the layout check has no input
  yet for the spares that a metal-only fix uses.
- The probes that touch `u_regs` and `u_replay` redraw 2 to 6 cells of the
  top's own glue, which is built with the top and not as a unit.
- Bench weaknesses: a `core_rst_n` release on a clock edge takes one of two
  outcomes by the simulator's ordering; requests and credits in the reset
  interval are sent only with a release between edges; pool release timing
  is checked only behind a full window; the 32-flit replay bound is reached
  only at 32 GT/s; the entry-22 age-tree layout rests on the ack-to-launch
  latency, which the bench cannot see; the `scan_clk` comparison covers one
  scenario. Mutant survivors are listed in the verification plan.
- A CI run of a23fd95 failed in its last step, the probe equivalence,
  after 1,884 s. Only the last lines of its log are known, and they name no
  cause. The same commit passed from a clean clone on this machine
  (1,873 s), and the probe equivalence passed seven more times on that
  build, once with CI's environment (`CI=true`, no standard input) and six
  times three runs at a time. The cause was not found. The machine's disk, which
  other work shares, stood at 88% when this was looked into; whether space
  ran out during that run is not known. The probe equivalence's last line
  now names each failing probe's first problem, and `.ci/run` prints the
  free space first.
- Estimates and limits kept from release 1.1: macro timing, power and drop
  rest on the fake macros' typical views and Liberty power; the drop holds
  the M7 pins at the ideal voltage; only scan shift is constrained and no
  fault coverage is measured; `make clock-tree` does not report scan_clk.

## Building

The test command, which CI runs, is

    make ci

It lints the RTL, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants), the four-state reset check, synthesis, the layout
through the route ECO stage and GDS with the floorplan and spare rules, the
spare map and the cell table, the early sign-off on the placed design, the
sign-off command's routing, slack and equiv checks on the routed design, the
SLVT share, the scan flush, the abstract check, the equivalence of the
synthesized netlist with the RTL and both probe checks. The function checks
and the probes' synthesis run in one lane beside synthesis, layout and the
layout checks in another; every step has pinned threads, so the results are
those of a serial run (the same DEF and netlist as the release build). From a
clean clone of commit 84364cb, with an empty HOME, `CI=true` and no standard
input, `.ci/run` passed in 25 minutes (1,521 s) on a quiet machine. CI leaves
out the whole sign-off, the hand-off models, and the clock tree, Gray
spread, idle power and Liberty checks: `make signoff` runs them
(78 minutes from a clean checkout of 72f410b, beside other runs), and `signoff run
--release` 59 minutes more.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/`, units built alone to `tools/borders.txt` |
| `make borders` | a candidate of the routed-layout border budgets, beside the rebuilt base release in `build/border_run/` |
| `make synth-timing`, `make place-timing` | flat timing of the synthesized and placed netlists: the loop, stage C, the worst paths |
| `make floorplan` ... `make final` | layout databases, DEF, GDS and netlist in `build/layout/` |
| `make handoff`, `make views` | hand-off views in `build/handoff/`, committed views in `views/` |
| `make own-checks` | the project's own checks |
| `make signoff` | the layout, its hand-off views, every sign-off check of `signoff/fpk_top.toml`, then the own checks |
| `make probe-check`, `make probe-equivalence` | the late-change probes of `tests/probes/` |
| `make spare-map` | the spare groups and spare flop trees of the last layout database |
| `make cell-table` | cells by unit, flow class and stage, against the cell limits |
| `make power-table` | workload power of the standard cells by class, threshold voltage and unit, against an earlier layout's (`POWER_TABLE_BASE`) |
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
