# Lifeline-FPK transmit flit packer

`fpk_top` is the transmit flit packer of a CXL 3 memory-expander port. It takes
NDR and DRS responses from the DRAM controller, packs them into latency-optimized
256-byte flits with a CRC per half and three interleaved Reed-Solomon codewords,
keeps every flit for replay, and sends one 128-byte half per tx_clk cycle to a x16
PIPE TX port at 64 GT/s or 32 GT/s. It is one hardened level in ASAP7, with
core_clk at 1.05 GHz, 28 SRAM macros and `POOL_ENTRIES` = 40.

**It is not signed off.** The full-size design routes with no router marker,
and a whole sign-off run passed lock, design, bench, coverage, mutants, size,
placement, macros, grid, routing, DRC, LVS, corners, clocks, sdc, constrained,
exceptions and goals. The open items stand in `signoff/pending` with their
reasons. RTL freeze is not declared yet.

![Routed fpk_top](doc/layout.png)

The picture is the routed design of the routing run in runs/routing.rst.

## Targets and results

Figures are from the commits named in the last column ("bench" is
`signoff run --only lock,design,bench`; "whole run" is the sign-off of the
routed layout of commit 4ba0c54; "CI" is `make ci` on commit fa56cef).

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Read throughput at 64 GT/s | at least 1.0 line per half | 1.000 | met | bench, `test=workload` |
| Header to first PIPE bit | at most 13.62 ns | 11.603 ns (DRS), 10.696 ns (NDR) | met | bench, `test=latency` |
| Bench runs | all pass | 10 of 10 | met | bench |
| Coverage | 90% lines and branches | passed | met | whole run |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | met | function, afda998 |
| Four-state reset check | no control output unknown | pass | met | `make xcheck` |
| Replay protocol models | no error, no deadlock | pass (3 runs) | met | `make model` |
| Equivalence of the routed netlist | proved | proved | met | `make eqcheck`, CI |
| Router markers, DRC, LVS | none | 0, pass, pass | met | whole run |
| Setup, every mode, slow corner | not negative | +24.7 ps (whole run); CI slack 66 of 66 | met | whole run, CI |
| Hold, every mode and corner | not negative | met in CI after multi-mode repair | met | CI, runs/modes.rst |
| Placed cells | about 85,000 | 79,358 | open: below the plan at the largest pool | runs/routing.rst |
| SLVT share | at most 25% | 15.0% placed | met | `make slvt-share` |
| Clock skew per domain | 60 ps | core 31 ps, tx 10 ps, pclk 156 ps | open: pclk divider at the root | `make clock-tree` |
| Insertion delay | 380 ps core, 450 ps tx | core 268 ps, tx 227 ps at 64 GT/s | met at 64 GT/s, 32 GT/s open | `make clock-tree` |
| Gray pointer spread | under 400 ps | 33 ps write, 45 ps read | met | `make gray-spread` |
| Scan flush, 16 chains | every bit back | 1,048 bits | met | `make scan-flush` |
| Static IR drop | at most 3% | not measured | open | pending |
| Idle power | at most 15% of full load | not measured | open | pending |
| Rate switch in RTL | no half lost or repeated, no pulse under 500 ps | pass | met | bench, `test=rate` |
| Sign-off, three modes | SIGNOFF PASS | FAIL, items in signoff/pending | open | whole run |

## Building

The test command, which CI runs, is

    make ci

It lints the RTL, runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the four-state reset check, synthesis, the layout through
detailed routing and GDS with the floorplan rules, the early sign-off on the placed
design, the sign-off command's routing and slack checks on the routed design, the
SLVT share, the scan flush, the Gray pointer spread and equivalence of the routed
netlist with the RTL. It took 18 minutes on this machine. Other targets:

| Target | Result |
|---|---|
| `make model` | replay protocol models (needs the Debian package `rumur`) |
| `make synth` | synthesized netlist in `build/synth/` |
| `make floorplan` ... `make final` | layout databases, DEF, GDS and netlist in `build/layout/` |
| `make own-checks` | the project's own checks |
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
