# Lifeline-FPK transmit flit packer

`fpk_top` is the transmit flit packer of a CXL 3 memory-expander port. It takes
NDR and DRS responses from the DRAM controller, packs them into latency-optimized
256-byte flits with a CRC per half and three interleaved Reed-Solomon codewords,
keeps every flit for replay, and sends one 128-byte half per tx_clk cycle to a x16
PIPE TX port at 64 GT/s or 32 GT/s. It is one hardened level in ASAP7, with
core_clk at 1.05 GHz, 28 SRAM macros and `POOL_ENTRIES` = 40.

**Signed off: SIGNOFF PASS** in all three modes (func_64g, func_32g,
scan_shift) at both corners, from the whole run of the routed layout built
from commit 3478942, run at commit 6fc1342 (28 checks passed, six not
applicable). The project's own checks pass on the same layout, and
`signoff/pending` is empty. RTL freeze is declared below. The open points
that remain are listed under "Open items and weaknesses".

![Routed fpk_top](doc/layout.png)

The picture is the routed design of layout commit 3478942, drawn by
`make layout-picture`.

## Targets and results

"Whole run" is `signoff run signoff/fpk_top.toml --record` on the routed
layout built from commit 3478942, run at commit 6fc1342. "Own" is the
project's check of the same layout (`make own-checks`). "Bench" figures come
from the same whole run.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Read throughput at 64 GT/s | at least 1.0 line per half | 1.000 | met | whole run, `test=workload` |
| Header to first PIPE bit | at most 13.62 ns | 11.603 ns (DRS), 10.696 ns (NDR) | met | whole run, `test=latency` |
| Bench runs | all pass | 10 of 10 | met | whole run |
| Coverage | 90% lines and branches | 100% lines, 100% branches | met | whole run |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | met | whole run |
| Four-state reset check | no control output unknown | pass | met | `make xcheck` |
| Replay protocol models | no error, no deadlock | pass (3 runs) | met | `make model` |
| Equivalence of the routed netlist | proved | proved (equiv, rtl) | met | whole run, `make eqcheck` |
| Gate-level bench | all runs pass | pass | met | whole run |
| Clock-domain crossings | every crossing listed and structured | 12 of 12 items | met | whole run |
| Router markers, DRC, LVS | none | 0, pass, pass | met | whole run |
| Setup, every mode and corner | not negative | +27.4 ps (func_64g and func_32g, SS) | met | whole run |
| Hold, every mode and corner | not negative | +8.1 ps (FF, every mode) | met | whole run |
| Slew and capacitance | within Liberty and 320 ps | 19 of 19 items | met | whole run |
| Static IR drop | at most 3% | 1.79% (12.5 mV) | met | whole run |
| Placed cells | about 85,000 | 80,315 | open: below the specification's size at the largest pool | whole run |
| SLVT share | at most 25% | 18.3% | met | own, `make slvt-share` |
| Clock skew per domain | 60 ps | core 27, tx 11, pclk 1, cfg 3 ps | met | own, `make clock-tree` |
| Insertion delay, slow corner | 380 ps core, 450 ps tx | core 305 ps, tx 335 ps (32 GT/s), 198 ps (64 GT/s) | met | own, `make clock-tree` |
| Gray pointer spread | under 400 ps | 51 ps write, 41 ps read | met | own, `make gray-spread` |
| Scan flush, 16 chains | every bit back | 1,048 bits | met | own, `make scan-flush` |
| Idle power | at most 15% of full load | 7.8% (4.42 of 57.02 mW) | met | own, `make idle-power` |
| Rate switch in RTL | no half lost or repeated, no pulse under 500 ps | pass | met | whole run, `test=rate` |
| Sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS | met | whole run |

RTL freeze: the RTL in `rtl/` is frozen as of commit 11641b6, the last
commit that changed it. From here on an RTL change needs a reason from a
sign-off or run report, the design review or a failing test, given in its
commit message.

## Open items and weaknesses

- Placed cells: the routed design has 80,315 placed cells against the
  specification's figure of about 85,000. `POOL_ENTRIES` = 40 is the top of
  the accepted range, and no logic is added to reach the figure (First full
  synthesis).
- Hold at FF is the thinnest margin (+8.1 ps, `u_build/c_half_q` into a
  replay macro, in every mode). An intermediate layout of the same flow
  missed scan_shift hold by 4.6 ps on the register-port to core status
  paths, and 25 ps of repair margin made it worse (Clock roots, scan enable
  and grid). No post-route hold repair stage exists yet.
- In RTL simulation the divided clock pclk_div2 is derived from a register,
  so the flop on it (`u_txclk/slow_enable_q`) sees the pclk registers' values
  of the same edge, while the netlist, with hold met, sees those of the edge
  before. The handshake tolerates either, and the gate-level bench passes,
  but the two simulations differ by one pclk cycle there.
- The flow turns off an inferred clock-gating check on the rate mux OR input
  in func_32g sessions only; sign-off does not report it.
- Five mutants survive, explained as equivalent at the ports in the
  Verification plan.
- `signoff run --release` has not been run.
- Macro power and the static drop rest on the fake macros' Liberty power, as
  the power check notes.

## Building

The test command, which CI runs, is

    make ci

It lints the RTL, runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the four-state reset check, synthesis, the layout through
detailed routing and GDS with the floorplan rules, the early sign-off on the placed
design, the sign-off command's routing and slack checks on the routed design, the
SLVT share, the scan flush, the clock tree skew and insertion, the Gray pointer
spread, the idle power and equivalence of the routed netlist with the RTL. From a
clean clone of commit ad51108, with an empty HOME, `.ci/run` passed in 30 minutes on
this machine, and the final DEF that it built is the signed-off one, byte for byte.
Other targets:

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
in the Tools notes in `tools/`. Everything that names those tools lives there.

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
