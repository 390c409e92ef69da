include = "signoff/fpk_top.limits.toml"
design = "design.json"
patience = 3

[vars]
power_run = "workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "build/synth/fpk_top.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[mode]]
name = "func_64g"
sdc = ["constraints/func_64g.sdc"]

[[mode]]
name = "func_32g"
sdc = ["constraints/func_32g.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# The specification budgets the scan ports only in scan_shift. In the
# functional modes they get the west port's core_clk budget, since each chain
# starts and ends on a core_clk flop.
[[timing.port]]
name = "scan_*"
modes = ["func_64g", "func_32g"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[power]
workload = "test=$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; scan_out is tied low in the RTL"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain passes from one clock tree to another; transparent in the low phase, they hold the shifted bit for half a cycle, and are not used in functional mode"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the two byte-offset bits are not decoded, and the only writable field is CTRL bit 0 (RATE), so the other write-data bits are not stored (fpk_top interface, Register port)"

# CLOCK-DOMAIN CROSSINGS
# core_clk, pclk (with pclk_div2 and tx_clk) and cfg_clk are asynchronous to
# each other. Each crossing below is bounded by a maximum delay in the
# constraints and exercised by the bench runs of the Verification plan (Runs).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "cfg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain; the functional flops reset synchronously from the synchronizer's output"

[[crossing]]
scheme = "synchroniser"
from = ["u_txfifo.write_gray_q", "u_txfifo.read_gray_q"]
reason = "FIFO pointers in Gray code, one bit changing per write or read; two-stage synchronizer per bit; the arrival spread between bits is held under 400 ps by the project's Gray spread check"

[[crossing]]
scheme = "synchroniser"
from = ["u_replay.status_acknowledge_q"]
to = ["u_regs.u_status_acknowledge_sync.stage1_q"]
gated_by = ["u_core_reset_sync.stage2_q"]
reason = "status-read acknowledge, a level of a four-phase handshake; it is forced low at once when the core's reset is asserted and otherwise changes only at core clock edges, and the status word it qualifies has no reset, so a read cut by core reset takes the held word or completes after the release (test=regs, test=resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_q", "u_tx_reset_sync.stage2_q"]
reason = "the reset state of one domain, already synchronized there, passed to the other as a level for the drain handshake (test=resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_txfifo.u_tx_reset_sync.stage2_q", "u_txfifo.u_core_reset_sync.stage2_q"]
reason = "each TX FIFO side's view of the other side's reset, passed back as a level, so that each side leaves reset only after the other side has seen it leave and a pointer is never reset while the other side uses it (test=resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rate_request", "u_regs.status_request", "u_txclk.rate_acknowledge", "u_pipe_tx.pipe_tx_rate", "u_replay.drain_request_q", "u_txfifo.drain_done_q"]
reason = "levels of four-phase handshakes (rate load, status read, drain) and the rate in effect for STATUS, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rate_value"]
to = ["u_txclk.rate_target_q"]
reason = "CTRL.RATE is held by the register block while its request is high, and is loaded in the pclk domain only on the synchronized request's rising edge (test=rate)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.address_q"]
to = ["u_replay.status_data_q"]
reason = "the read address has no reset and is loaded with the status request, so it is still while the request is high, also across cfg_rst_n, and is sampled in the core domain only on the synchronized request (test=regs)"

[[crossing]]
scheme = "qualified"
from = ["u_replay.status_data_q"]
to = ["u_regs.cfg_rdata"]
reason = "the status word has no reset and is loaded with the acknowledge, so it is still from the acknowledge until the next request is taken, also across core_rst_n, and is taken into cfg_rdata only on the synchronized acknowledge (test=regs)"

# FAULTS
# The own checks, each on a damaged copy of the built file it reads. The timing
# checks read the flow's extracted parasitics, because the extractor refuses
# the unrouted nets of the inserted buffers.
[[fault]]
name = "slvt_cells_swapped"
build = "python3 tests/cases/slvt_swap.py"
command = "make slvt-share"
says = "limit 25%: FAIL"
needs = ["build/layout/final.def"]

[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/cases/scan_skip_flop.py"
command = "make scan-flush"
says = "bits wrong"
needs = ["build/layout/final.v"]

[[fault]]
name = "late_clock_sink"
build = "EDIT_INSTANCE='u_txfifo/write_gray_q[0]' EDIT_PIN=CLK EDIT_BUFFERS=4 make database-edit EDIT_SCRIPT=tests/cases/late_pin.tcl"
command = "make clock-tree CHECKS_SPEF=build/layout/results/asap7/fpk_top/base/6_final.spef"
says = "skew over 60"
needs = ["build/layout/results/asap7/fpk_top/base/6_final.odb", "build/layout/results/asap7/fpk_top/base/6_final.spef"]

[[fault]]
name = "macro_clock_open"
build = "EDIT_INSTANCE=u_txfifo/u_lane3/u_macro EDIT_PIN=wclk make database-edit EDIT_SCRIPT=tests/cases/open_pin.tcl"
command = "make clock-tree CHECKS_SPEF=build/layout/results/asap7/fpk_top/base/6_final.spef"
says = "macro clock pins left out"
needs = ["build/layout/results/asap7/fpk_top/base/6_final.odb", "build/layout/results/asap7/fpk_top/base/6_final.spef"]

[[fault]]
name = "gray_bit_delayed"
build = "EDIT_INSTANCE='u_txfifo/u_write_pointer_sync/stage1_q[2]' EDIT_PIN=D EDIT_BUFFERS=24 make database-edit EDIT_SCRIPT=tests/cases/late_pin.tcl"
command = "make gray-spread CHECKS_SPEF=build/layout/results/asap7/fpk_top/base/6_final.spef"
says = "limit 400: FAIL"
needs = ["build/layout/results/asap7/fpk_top/base/6_final.odb", "build/layout/results/asap7/fpk_top/base/6_final.spef"]

[[fault]]
name = "outline_grown"
build = "make database-edit EDIT_SCRIPT=tests/cases/die_grown.tcl"
command = "make layout-check"
says = "FAIL outline of release 1.1, 183.546 x 238.680 um: 183.546 x 238.950 um"
needs = ["build/layout/results/asap7/fpk_top/base/1_synth.odb", "build/layout/results/asap7/fpk_top/base/2_floorplan.odb",
  "build/layout/results/asap7/fpk_top/base/3_place.odb"]

[[fault]]
name = "macro_turned"
build = "make database-edit EDIT_SCRIPT=tests/cases/turn_macro.tcl"
command = "make layout-check"
says = "turned R90"
needs = ["build/layout/results/asap7/fpk_top/base/1_synth.odb", "build/layout/results/asap7/fpk_top/base/2_floorplan.odb",
  "build/layout/results/asap7/fpk_top/base/3_place.odb"]

[[fault]]
name = "scan_flop_unchained"
build = "make database-edit EDIT_SCRIPT=tests/cases/place_scan_skip.tcl"
command = "make layout-check"
says = "every scan flop on a chain: 1 of"
needs = ["build/layout/results/asap7/fpk_top/base/1_synth.odb", "build/layout/results/asap7/fpk_top/base/2_floorplan.odb",
  "build/layout/results/asap7/fpk_top/base/3_place.odb"]

[[fault]]
name = "spare_cell_moved"
build = "make database-edit EDIT_SCRIPT=tests/cases/spare_damage.tcl"
command = "make layout-check"
says = "spare_g4_nand2_0 moved to"
needs = ["build/layout/results/asap7/fpk_top/base/1_synth.odb", "build/layout/results/asap7/fpk_top/base/2_floorplan.odb",
  "build/layout/results/asap7/fpk_top/base/3_place.odb"]

[[fault]]
name = "spare_output_used"
build = "SPARE_DAMAGE=used make database-edit EDIT_SCRIPT=tests/cases/spare_damage.tcl"
command = "make layout-check"
says = "spare_g4_nand2_0/Y connected"
needs = ["build/layout/results/asap7/fpk_top/base/1_synth.odb", "build/layout/results/asap7/fpk_top/base/2_floorplan.odb",
  "build/layout/results/asap7/fpk_top/base/3_place.odb"]

[[fault]]
name = "phase_register_without_reset"
patch = "tests/cases/pipe_phase_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "root_clock_gate_open"
build = "python3 tests/cases/clock_gate_open.py"
command = "make idle-power"
says = "limit 15%: FAIL"
release = true
needs = ["build/layout/final.def", "build/synth/fpk_top.v"]

[[fault]]
name = "supply_pins_on_m6"
build = "python3 tests/cases/abstract_pins_m6.py"
command = "make abstract-check"
says = "has no shape on M7"
needs = ["build/handoff/fpk_top.lef"]

[[fault]]
name = "supply_pins_covered"
build = "python3 tests/cases/abstract_pins_covered.py"
command = "make abstract-check"
says = "covered by an obstruction"
needs = ["build/handoff/fpk_top.lef"]

[[fault]]
name = "crc_gate_inverted"
build = "python3 tests/cases/crc_gate_inverted.py"
command = "make -o build/synth/fpk_top.v equivalence"
says = "equivalence: FAIL, a difference was found"
needs = ["build/synth/fpk_top.v"]

# Faults of the design
[[fault]]
name = "txfifo_pointers_binary"
patch = "tests/cases/txfifo_binary_pointers.patch"
fails = "bench"

[[fault]]
name = "fec_check_bytes_r12"
patch = "tests/cases/fec_check_bytes_r12.patch"
fails = "bench"

[[fault]]
name = "window_errors_nak_of_next_counted"
patch = "tests/cases/window_errors_nak_of_next.patch"
fails = "bench"

[[fault]]
name = "liberty_model_underated"
build = "sh tests/cases/liberty_model_underated.sh && make handoff"
command = "make liberty-check LIBERTY_CHECK_SCENES='func_64g_ss func_64g_ff'"
says = "liberty check: FAIL func_64g"
needs = ["build/layout/results/asap7/fpk_top/base/6_final.odb", "build/layout/final.gds"]
release = true

[[fault]]
name = "forwarded_clock_arc_removed"
build = "python3 tests/cases/forwarded_arc_removed.py"
command = "make liberty-check LIBERTY_CHECK_SCENES='func_32g_ss func_32g_ff'"
says = "liberty check: FAIL func_32g"
needs = ["build/layout/results/asap7/fpk_top/base/6_final.odb", "build/handoff/fpk_top_func_32g_ss.lib", "build/handoff/fpk_top_func_32g_ff.lib"]

# HAND-OFF VIEWS
# The committed views are those of release 2.2, written by make views from
# the build that the record names.
[[rebuilt]]
committed = "views/fpk_top.lef"
built = "build/handoff/fpk_top.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"
