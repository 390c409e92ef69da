# Simulator runs of the project's own: the four-state reset check and the
# bench in four states. Sign-off runs the bench in Verilator by itself.
POPPY ?= poppy
CELL_MODELS := $(wildcard tb/cells/*.sv)
XCHECK_FILES := tb/macros/*.sv $(CELL_MODELS) $(RTL_FILES) tb/fpk_xcheck_tb.sv

.PHONY: xcheck bench-four-state

$(BUILD)/sim/xcheck.f: design.json $(RTL_FILES) tb/fpk_xcheck_tb.sv
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(XCHECK_FILES) > $@

xcheck: $(BUILD)/sim/xcheck.f
	$(POPPY) sim -f $< --top fpk_xcheck_tb --seed 1 > $(BUILD)/sim/xcheck.log 2>&1; \
	  status=$$?; tail -5 $(BUILD)/sim/xcheck.log; exit $$status

$(BUILD)/sim/bench.f: design.json
	mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

bench-four-state: $(BUILD)/sim/bench.f
	$(POPPY) sim -f $< --top fpk_tb --seed 1 +test=workload +period_ns=0.952 > $(BUILD)/sim/bench_workload.log 2>&1; \
	  status=$$?; tail -5 $(BUILD)/sim/bench_workload.log; exit $$status
