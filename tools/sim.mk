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

# The bench with eight pool entries. Sign-off keeps the bench from overriding the design's
# parameters, so a second top sets the design's by defparam and -G sets the bench's, which each
# run prints. A run passes when it says BENCH PASS at POOL_ENTRIES 8 and no BENCH FAIL.
POOL_8_RUNS ?= workload latency mixed nak rate resets wake corners cdc regs idle window
POOL_8_THREADS ?= 4

.PHONY: bench-pool-8

$(BUILD)/sim/pool_8.sv:
	mkdir -p $(dir $@)
	printf 'module fpk_pool_8;\n  defparam fpk_tb.dut.POOL_ENTRIES = 8;\nendmodule\n' > $@

bench-pool-8: $(BUILD)/sim/bench.f $(BUILD)/sim/pool_8.sv
	@status=0; \
	for run in $(POOL_8_RUNS); do \
	  log=$(BUILD)/sim/pool_8_$$run.log; \
	  $(POPPY) sim -f $(BUILD)/sim/bench.f $(BUILD)/sim/pool_8.sv --top fpk_tb --top fpk_pool_8 -G POOL_ENTRIES=8 \
	    --threads $(POOL_8_THREADS) --seed 1 +test=$$run +period_ns=0.952 > $$log 2>&1; \
	  if grep -q '^run .* POOL_ENTRIES 8$$' $$log && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$(grep -m 1 'BENCH ERROR\|BENCH FAIL\|error' $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
