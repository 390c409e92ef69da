TOP := fpk_top
BUILD := build
PYTHON ?= python3
export TMPDIR ?= /tmp

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all lint bench function early layout-signoff signoff ci clean

all: final

# TOOL STEPS
-include tools/synth.mk
-include tools/layout.mk
-include tools/sim.mk
-include model/model.mk
-include tools/equivalence.mk
-include tools/probes.mk
-include tools/handoff.mk
-include tools/checks.mk
-include flow/checks/slvt_share.mk
-include flow/checks/idle_power.mk
-include flow/checks/abstract_check.mk
-include flow/pictures.mk
-include flow/spares.mk
-include flow/cells.mk
-include flow/integration.mk
-include flow/eco_change/eco_change.mk

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module $(TOP) tb/macros/*.sv tb/cells/*.sv $(RTL_FILES)

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/placed.def -j 8 --out $(BUILD)/signoff/early

# Router markers, slack and the routed netlist's equivalence with the
# synthesized one, held against signoff/pending.
layout-signoff: final
	signoff run $(SIGNOFF_CONFIG) --only routing,slack,equiv -j 6 --out $(BUILD)/signoff/layout-ci

# Every sign-off check in every mode on the built layout and its hand-off
# views, then the own checks.
SIGNOFF_FLAGS ?=
signoff: final handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# OWN CHECKS
.PHONY: own-checks
own-checks: xcheck bench-pool-8 layout-check spare-map cell-table abstract-check slvt-share scan-flush clock-tree gray-spread \
  idle-power liberty-check equivalence probe-check
	$(MAKE) probe-equivalence PROBE_REFERENCE=$(LAYOUT_DIR)/final.v

# POOL LAYOUT SEARCH
# West port sequences behind a full window that show the age tree mutants of
# seeds 3 and 2. The second search holds 36 million layouts (7.8 GB, 19 min).
POOL_SEARCH_RELEASES ?= 10

$(BUILD)/layouts/pool_search: tests/layouts/pool_search.cpp
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -o $@ $<

.PHONY: pool-layout-search
pool-layout-search: $(BUILD)/layouts/pool_search
	$< 10 21 3 26 20 1 8 50000000 plain
	$< 22 22 2 28 14 0 $(POOL_SEARCH_RELEASES) 60000000

# CONTINUOUS INTEGRATION
# The function checks (with the bench at eight pool entries), synthesis, the
# layout with its floorplan, routing, slack and equiv checks, and the own
# checks that take minutes. The whole
# sign-off, the clock tree, Gray spread and idle power checks run with make
# signoff.
# Two lanes run side by side, each one target after another: the function
# checks and the probes' synthesis (one probe at a time, beside the layout's
# eight threads) in one, synthesis, layout and the layout checks in the
# other. The probe checks follow once both have ended. Every step has pinned
# threads, so its results do not depend on what runs beside it.
CI_FUNCTION_LANE := lint function xcheck bench-pool-8
CI_LAYOUT_LANE := synth final layout-check spare-map cell-table early layout-signoff slvt-share scan-flush \
  $(BUILD)/handoff/$(TOP).lef abstract-check equivalence

.PHONY: ci-function-lane ci-layout-lane
ci:
	$(MAKE) -j 2 ci-function-lane ci-layout-lane
	$(MAKE) probe-check
	$(MAKE) probe-equivalence PROBE_REFERENCE=$(BUILD)/layout/final.v

ci-function-lane:
	$(MAKE) -j 1 $(CI_FUNCTION_LANE)
	$(MAKE) -j 1 probe-netlists PROBE_JOBS=1

ci-layout-lane:
	$(MAKE) -j 1 $(CI_LAYOUT_LANE)

clean:
	rm -rf $(BUILD)/*
