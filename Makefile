TOP := fpk_top
BUILD := build
PYTHON ?= python3
export TMPDIR ?= /tmp

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all lint bench early signoff ci clean

all: place

# TOOL STEPS
-include tools/synth.mk
-include tools/layout.mk
-include tools/sim.mk
-include model/model.mk

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module $(TOP) tb/macros/*.sv tb/cells/*.sv $(RTL_FILES)

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD)/*
