# Lifeline-FPK transmit flit packer

`fpk_top` is the transmit flit packer of a CXL 3 memory-expander port. It takes
NDR and DRS responses from the DRAM controller, packs them into latency-optimized
256-byte flits with a CRC per half and three interleaved Reed-Solomon codewords,
keeps every flit for replay, and sends one 128-byte half per tx_clk cycle to a x16
PIPE TX port at 64 GT/s or 32 GT/s. It is one hardened level in ASAP7, with
core_clk at 1.05 GHz, 28 SRAM macros and `POOL_ENTRIES` = 40.

**It is not signed off.** The design is placed; clock trees, routing and the full
sign-off run are in progress. The table says what is closed and what is open.

![Placed fpk_top](doc/layout.png)

The picture is the placed design of placement 3 in the run table (runs/).

## Targets and results

Figures are from commit 11641b6 (RTL and constraints) and the runs named in the
last column. "bench" is `signoff run --only lock,design,bench`, "function" adds
coverage and mutants.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Read throughput at 64 GT/s | at least 1.0 line per half | 1.000 | met | bench, `test=workload` |
| Header to first PIPE bit | at most 13.62 ns | 11.603 ns (DRS), 10.696 ns (NDR) | met | bench, `test=latency` |
| Bench runs | all pass | 10 of 10 | met | bench |
| Coverage | 90% lines and branches | passed | met | function |
| Mutants | 26 of 30, 14 of 20 control | passed, 7 survivors | open: survivors need tests | function |
| Four-state reset check | no control output unknown | pass | met | `make xcheck` |
| Replay protocol models | no error, no deadlock | pass (3 runs) | met | `make model` |
| Equivalence, synthesized netlist | proved | proved | met | `make eqcheck` |
| Placed cells | about 85,000 | 75,002 | open: below the plan at the largest pool | placement 3 |
| Setup, slow corner, placed | within 5% of the period | core_clk -53.6 ps, tx_clk -116.6 ps | open | placement 3 |
| SLVT share | at most 25% | 9.7% synthesized, 15.0% placed | met so far | `make slvt-share` |
| Early sign-off (constraints, taps) | pass | constrained failed on scan ports; fixed, not rerun | open | `make early` |
| Clock skew, insertion | 60 ps; 380 ps core, 450 ps tx | not measured | open | no clock tree yet |
| Gray pointer spread | under 400 ps | not measured | open | no clock tree yet |
| Static IR drop | at most 3% | not measured | open | not routed |
| Idle power | at most 15% of full load | not measured | open | not routed |
| Rate switch in RTL | no half lost or repeated, no pulse under 500 ps | pass | met | bench, `test=rate` |
| Sign-off, three modes | SIGNOFF PASS | not run | open | |

## Building

The test command, which CI runs, is

    make ci

It lints the RTL, runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the four-state reset check, synthesis, the layout through
placement with the floorplan rules, the early sign-off on the placed design,
equivalence of the netlist with the RTL and the SLVT share. Other targets:

| Target | Result |
|---|---|
| `make model` | replay protocol models (needs the Debian package `rumur`) |
| `make synth` | synthesized netlist in `build/synth/` |
| `make floorplan`, `make place` | layout databases in `build/layout/` |
| `make signoff` | every sign-off check in every mode |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Tools

The project needs the installed sign-off command `signoff` (its verdict, SIGNOFF
PASS, is the only sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
and the synthesis, layout, simulation and equivalence tools listed with their versions
in tools/README.rst. Everything that names those tools lives in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, macro and cell models |
| `model/` | replay protocol models |
| `constraints/` | one SDC per mode |
| `flow/` | layout settings and hooks, floorplan and own checks |
| `tools/` | tool-specific scripts and make rules |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table and run records |
