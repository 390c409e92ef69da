TOP := fpk_top
BUILD := build
PYTHON ?= python3
export TMPDIR ?= /tmp

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all lint bench function early signoff ci clean

all: place

# TOOL STEPS
-include tools/synth.mk
-include tools/layout.mk
-include tools/sim.mk
-include model/model.mk
-include tools/eqcheck.mk
-include tools/checks.mk
-include flow/checks/slvt_share.mk
-include flow/checks/idle_power.mk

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

signoff:
	signoff run $(SIGNOFF_CONFIG)

# OWN CHECKS
.PHONY: own-checks
own-checks: slvt-share idle-power scan-flush clock-tree gray-spread

# CONTINUOUS INTEGRATION
ci: lint function xcheck synth place layout-check early eqcheck slvt-share

clean:
	rm -rf $(BUILD)/*
