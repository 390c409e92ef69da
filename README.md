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

**Release 2.2** mends four faults of release 2.1 at its ports and crossings
and is laid out anew with 2.1's flow, budgets, outline, pins and constraints.
The tx side of the TX FIFO drains by itself while it sees the core in reset,
so no flit from before `core_rst_n` leaves after its release. Each side of
the FIFO holds its logic until the other side has seen it leave reset, so a
pointer is never reset while the other side uses it. West ready counts the
entries that the current half frees, so 8 pool entries keep one line per
half under any share of NDRs. The status word and address have no reset, so
a read cut by a reset returns a whole value. For the new layout the replay
engine's pointer test runs beside its accept logic, and the route ECO stage
delays the scan branch of the tx clock (Release 2.2 mends and layout run
record). The documents also settle the port behaviour that the specification
left open or stated wrongly. Sign-off gives **SIGNOFF PASS** in all three
modes (func_64g, func_32g, scan_shift) at both corners. The layout places
94,191 cells against 2.1's 90,717, with 3,070 more hold buffers, and the
area and power targets stay open as rows of `signoff/pending`. The
floorplan with the spare groups is in `doc/floorplan.png`.

## Targets and results

"Whole run" is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
commit 65804b9 with an empty build folder and HOME, and "own" the project's
checks, run with `make -k own-checks` at 9ceaba2 on a copy of that build
(the probe equivalence again at 53b76c9, against the same routed netlist). Figures marked "estimate" rest on the
fake SRAM macros' typical timing and Liberty power. "Open" targets stand in
`signoff/pending`.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Read throughput at 64 GT/s | at least 1.0 line per half | 1.000; 1.000 at 8 pool entries with NDRs in 30% and in every cycle | met | whole run, `test=workload`; own, `make bench-pool-8` |
| Header to first PIPE bit | at most 13.62 ns | 11.603 ns (DRS), 10.696 ns (NDR) | met | whole run, `test=latency` |
| Bench runs | all pass | 12 runs, 18 of 18 items; gate-level 24 of 24; the 12 runs at 8 pool entries | met | whole run; own, `make bench-pool-8` |
| Coverage | 90% lines and branches | 560 of 560 lines, 218 of 218 branches | met | whole run |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | met | whole run |
| Planted faults | every fault caught | 18 of 18; 20 of 20 at the release bars | met | whole run and release run (`runs/release.rst`, Release 2.2) |
| Sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 30 passed | met | whole run |
| Starting utilization | at most 62.0% (netlist and macros, 1.1 core) | 62.7%, 63.0% with the spares (2.1: 62.6%, 63.0%) | open | own, `make layout-check` |
| Placed cells at placement | at most 76,116 | 82,200 (2.1: 81,814) | open | own, `make cell-table` |
| Placed cells, sign-off count | at most 85,000 | 94,191, 1,263 of them spares (2.1: 90,717) | open | whole run; own, `make cell-table` |
| Setup, every mode and corner | not below +27.6 ps (2.0), aim +38.9 ps (1.1) | +32.1 ps (SS, `mc_drs_valid` into `u_ingress/drs_data_q[259]`; 2.1: +18.6 ps) | met | whole run |
| Hold, every mode and corner | not negative | +8.6 ps (FF, scan_shift, `rxl_txack_seq[1]` into `u_replay/txack_seq_q[1]`; 2.1: +14.5 ps) | met | whole run |
| Power, workload | below 2.0's 271.85 mW | 277.60 mW, macros 214.2 mW (estimate; 2.1: 274.48 mW) | open | own, `make idle-power`, `make power-table` |
| Idle power | at most 15% of full load | 7.6% (4.82 of 63.44 mW) | met | own, `make idle-power` |
| Equivalence, synthesized and routed netlist | proved | 6 of 6 items, every register | met | whole run, equiv |
| Equivalence, RTL and synthesized netlist | proved | EQUIVALENT, scan_en and scan_mode at 0 | met | own, `make equivalence` |
| Late-change probes (five) | other units byte for byte, every register decided | 5 of 5 each, 0 undecided against the routed netlist | met | own, `make probe-check`, `make probe-equivalence` |
| Router markers, DRC, LVS | none | 0, pass, pass | met | whole run |
| Outline | at most 43,810 um2 | 43,809 um2 (183.546 x 238.680 um), as 1.1 | met | whole run; own `make layout-check` |
| LEF | equal to 2.0's | equal byte for byte | met | `make views` |
| Spare cells | the 89 groups of the spare rule | 1,263 in 89 groups (1.34%), at most 14.09 um from a placed cell, 23 and 28 AND-OR cells by each status word (37 of 64 for both) | met | own, `make spare-map` |
| Spare flops among flops of their tree | every spare flop | 169 of 169, and the 5 status flops on cfg_clk | met | own, `make spare-map` |
| Static IR drop | at most 3% | 2.00% (14 mV) (estimate) | met | whole run |
| SLVT share | at most 25% | 24.6% (2.1: 17.3%) | met | own, `make slvt-share` |
| Clock skew per domain | 60 ps | core 23.5, tx 14.8, cfg 6.2 ps (SS) | met | own, `make clock-tree` |
| Insertion delay, slow corner | 380 ps core, 450 ps tx | core 315.8 ps, tx 350.8 ps (32 GT/s), 203.8 ps (64 GT/s) | met | own, `make clock-tree` |
| Gray pointer spread | under 400 ps | 51.3 ps write, 20.4 ps read (SS) | met | own, `make gray-spread` |
| Scan flush, 16 chains | every bit back | 1,045 bits | met | own, `make scan-flush` |
| Four-state reset check | no control output unknown | pass (680 core cycles) | met | own, `make xcheck` |
| Liberty models against the block | within 1% or 0.5 ps | every mode and corner; the fast scan_shift model's earliest `cfg_` output now 0.22 ps from the block's timing (2.1: 5.5 ps early) | met | own, `make liberty-check` |
| CI | within 30 minutes | 1,776 s (29.6 minutes) from a clean clone of ae99579 with an empty HOME, `CI=true` and no standard input, its first 14 minutes beside the end of the release run | met | `.ci/run` |

## Releases

| Release | Tag, commit | Verdict | Record |
|---|---|---|---|
| 1.0 | `v1.0`, 3ee24ce | SIGNOFF PASS | `runs/release.rst`, Release 1.0 |
| 1.1 | `v1.1`, 8ceec00 (layout of 0909f13) | SIGNOFF PASS, M7 supply pins, forwarded-clock arcs | `runs/release.rst`, Release 1.1 |
| 1.2 | `v1.2.2`, d9ec714 | SIGNOFF OPEN, equiv 'tool:' row (122 registers undecided); WINDOW_ERRORS as an ECO on the 1.1 layout | `runs/release.rst`, Release 1.2 |
| 2.0 | `v2.0`, ed5d0ba (layout of dc69161, recorded from 71699cd) | SIGNOFF PASS | `runs/release.rst`, Release 2.0 |
| 2.1 | `v2.1`, d618e36 (layout of f5db88f, recorded from 72f410b) | SIGNOFF PASS, area targets open | `runs/release.rst`, Release 2.1 |
| 2.2 | `v2.2` (layout of 4b05abd, recorded from 65804b9) | SIGNOFF PASS, area and power targets open | `runs/release.rst`, Release 2.2 |

Release 1.2 builds from its tag, whose README describes it. Main builds 2.2.

## Open items and weaknesses

- Area. The starting utilization (62.7%), the cells at placement (82,200)
  and at sign-off (94,191) miss their targets. `u_crc`, built alone to its
  border budget, stays at 2,055 um2 against 1,748 in release 1.1, and the
  placer's repair adds 12,024 buffers at placement against 8,986 in 1.1
  (Area recovery run record). Release 2.2 has 10,411 hold buffers against
  2.1's 7,341, most of the rise in the route ECO stage on the `pipe_tx_data`
  ports and the scan inputs: the layout's free core clock tree came out a
  level deeper and its tx tree a level shallower than 2.1's (Release 2.2
  mends and layout run record). Their cause in the clock tree stage was not
  traced further.
- Workload power is 277.60 mW against 2.0's 271.85 mW and 2.1's 274.48 mW.
  `make power-table` against sign-off's power run on 2.1's layout puts the
  2.89 mW rise of the standard cells on repair buffers, logic and hold
  buffers, most in `u_fec`, with SLVT cells where 2.1 had LVT. No power
  recovery was tried for this release (Release 2.2 mends and layout run
  record; the 2.1 attempts are in the Area recovery run record).
- The SLVT share is 24.6% against 2.1's 17.3%, near the 25% limit.
- Setup closes at +32.1 ps, above 2.0's +27.6 ps but short of 1.1's
  +38.9 ps, on the input `mc_drs_valid` into `u_ingress`. Hold closes at
  +8.6 ps against 2.1's +14.5 ps, on the input `rxl_txack_seq[1]` in
  scan_shift at FF, and the forwarded clock's scan_shift port at +12.3 ps.
- The route ECO stage puts a fixed two buffers in front of the scan input
  of the tx clock's test mux, because its session of six scenes reads the
  forwarded clock's scan_shift port 40 ps below sign-off. A layout whose
  trees come out otherwise may need another count; sign-off's slack check
  would show it.
- The project's own direct equivalence run of the routed netlist against
  the RTL ends with no answer, as in 2.0. The chain stands in: the
  synthesized netlist is proved equal to the RTL (`make equivalence`), and
  sign-off's equiv check proves the routed netlist equal to the synthesized
  one, register by register. The replay engine's new pointer test was shown
  equal to the old one by the equivalence checker once, by hand, on the
  logic of the test alone; the files of that run are not kept.
- The spares are 1.34% of the placed cells against about 1%, since the
  15 um reach sets the count. Both status words at once have 37 AND-OR
  spares of 64 within 20 um, and the layout check has no input yet for the
  spares that a metal-only fix uses.
- The probes that touch `u_regs` and `u_replay` redraw 2 to 6 cells of the
  top's own glue, which is built with the top and not as a unit.
- Bench weaknesses: sign-off allows no look inside the design, so no check
  watches the Gray pointers themselves, and the reset-offset fault shows on
  2.1 through the far end's checks (on 2.1 the `cdc` run fails first on
  old-link flits, and the offset sweep was also run alone in a copy of the
  bench that is not kept); the status read racing `core_rst_n` cannot fail
  without delays and stands in for a test of that fault; the first new flit
  after a core reset is timed only with an empty FIFO, against a bound that
  takes each synchronizer as two edges, as a simulation without delays
  does; a `core_rst_n` release on a clock edge takes one of two outcomes by
  the simulator's ordering; pool release timing is checked only behind a
  full window; the 32-flit replay bound is reached only at 32 GT/s; the
  entry-22 age-tree layout rests on the ack-to-launch latency, which the
  bench cannot see; the `scan_clk` comparison covers one scenario. Mutant
  survivors are listed in the verification plan, and the reason given for
  the retire survivor rests on an argument by hand and one measurement.
- The probe equivalence's difference run depends on the equivalence checker's search for
  differences, which can stop early at a point that varies from run to run
  of the same job. On `replay_count` it listed 64 to 98 of 98 bits, and a
  CI run of dcd79a2 failed on it. The 2.1 probe stopped early too in one run
  here (20,699 points undecided), so the failed CI run of a23fd95 (release
  2.1), whose log named only the probe equivalence, may have had the same
  cause. The difference run is now repeated up to
  eight times until each declared register shows a differing bit, and the
  points left undecided must be decided by the proof of the rest
  (`tools/`). A probe whose difference runs all stop early fails.
- Estimates and limits kept from release 1.1: macro timing, power and drop
  rest on the fake macros' typical views and Liberty power; the drop holds
  the M7 pins at the ideal voltage; only scan shift is constrained and no
  fault coverage is measured; `make clock-tree` does not report scan_clk.
- The scripts of release 1.2's metal-only change left main at 7867776; the
  general netlist patch generator, DEF comparison and change picture stay
  under `flow/eco_change` (`make eco-netlist-patch`, `eco-def-changes`,
  `eco-change-picture`), outside the build and CI. They last ran, in their
  1.2 form, at tag `v1.2.2` (d9ec714); release 2.2 is a new layout and does
  not use them.

## Building

The test command, which CI runs, is

    make ci

It lints the RTL, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants), the four-state reset check, the bench at eight
pool entries in the simulator, synthesis, the layout through the route ECO
stage and GDS with the floorplan and spare rules, the spare map and the cell
table, the early sign-off on the placed design, the sign-off command's
routing, slack and equiv checks on the routed design, the SLVT share, the
scan flush, the abstract check, the equivalence of the synthesized netlist
with the RTL and both probe checks. The function checks and the probes'
synthesis run in one lane beside synthesis, layout and the layout checks in
another; every step has pinned threads, so the results are those of a
serial run (the same DEF and netlist as the release build). From a clean
clone of ae99579, with an empty HOME, `CI=true` and no standard input,
`.ci/run` passed in 1,776 s (29.6 minutes), its first 14 minutes beside the
end of the release run. CI
leaves out the whole sign-off, the hand-off models, and the clock tree, Gray
spread, idle power and Liberty checks: `make signoff` runs them (sign-off
ended after about 62 minutes from a clean checkout of 65804b9, beside other
runs), and `signoff run --release` 81 minutes more.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/`, units built alone to `tools/borders.txt` |
| `make borders` | a candidate of the routed-layout border budgets, beside the rebuilt base release in `build/border_run/` |
| `make borders-keep` | a copy of the border file in which modules whose ports or places changed keep the times of the last synthesis |
| `make synth-timing`, `make place-timing` | flat timing of the synthesized and placed netlists: the loop, stage C, the worst paths |
| `make floorplan` ... `make final` | layout databases, DEF, GDS and netlist in `build/layout/` |
| `make handoff`, `make views` | hand-off views in `build/handoff/`, committed views in `views/` |
| `make own-checks` | the project's own checks |
| `make signoff` | the layout, its hand-off views, every sign-off check of `signoff/fpk_top.toml`, then the own checks |
| `make probe-check`, `make probe-equivalence` | the late-change probes of `tests/probes/` |
| `make bench-pool-8` | the twelve bench runs in the simulator with `POOL_ENTRIES` at 8 |
| `make spare-map` | the spare groups and spare flop trees of the last layout database |
| `make cell-table` | cells by unit, flow class and stage, against the cell limits |
| `make power-table` | workload power of the standard cells by class, threshold voltage and unit, against an earlier layout's (`POWER_TABLE_BASE`) |
| `make eco-netlist-patch`, `make eco-def-changes` | the tools of a later metal-only change (Open items) |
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
