# PROBES
# Each patch of tests/probes/ is a late change of one or two units. It is
# applied to a copy of the RTL and synthesized by gatesyn with the release's
# script and border budgets, and the netlist is held against the release's,
# module by module (probe-check) and register by register (probe-equivalence).
PROBE_SOURCE ?= tests/probes
PROBES ?= $(basename $(notdir $(wildcard $(PROBE_SOURCE)/*.patch)))
PROBE_DIR ?= $(BUILD)/probes
PROBE_SETTINGS ?= release_2.0
PROBE_REFERENCE ?= $(SYNTH_DIR)/$(TOP).v
PROBE_THREADS ?= 4
PROBE_WALL_S ?= 1800
PROBE_JOBS ?= 3

PROBE_WORK := $(PROBE_DIR)/$(PROBE_SETTINGS)
ifeq ($(PROBE_SETTINGS),release_1.1)
PROBE_SCRIPT := $(PROBE_WORK)/synth.tcl
PROBE_BORDERS :=
PROBE_BASELINE := $(PROBE_WORK)/baseline/$(TOP).v
else
PROBE_SCRIPT := tools/synth.tcl
PROBE_BORDERS := $(abspath $(SYNTH_BORDERS))
PROBE_BASELINE := $(SYNTH_DIR)/$(TOP).v
endif
PROBE_NETLISTS := $(foreach probe,$(PROBES),$(PROBE_WORK)/$(probe)/$(TOP).v)

.PHONY: probe-check probe-equivalence probe-netlists

# RELEASE 1.1 SETTINGS
# Release 1.1 kept every module with set_keep_hierarchy -all, without -ports,
# and read no border file. A copy of the script stands in for it.
$(PROBE_DIR)/release_1.1/synth.tcl: tools/synth.tcl
	mkdir -p $(@D)
	sed 's/^set_keep_hierarchy -all -ports$$/set_keep_hierarchy -all/' $< > $@
	grep -qx 'set_keep_hierarchy -all' $@

$(PROBE_DIR)/release_1.1/baseline/$(TOP).v: $(RTL_FILES) $(CONSTRAINT_FILES) $(PROBE_DIR)/release_1.1/synth.tcl
	mkdir -p $(@D)
	SYNTH_BORDERS= gatesyn $(PROBE_DIR)/release_1.1/synth.tcl $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# PATCHED COPIES
$(PROBE_WORK)/%/$(TOP).v: $(PROBE_SOURCE)/%.patch $(RTL_FILES) $(CONSTRAINT_FILES) $(PROBE_SCRIPT) $(PROBE_BORDERS)
	rm -rf $(@D)
	mkdir -p $(@D)/src
	cp -r rtl $(@D)/src/
	patch -p1 -s --no-backup-if-mismatch -d $(@D)/src < $<
	SYNTH_BORDERS=$(PROBE_BORDERS) gatesyn $(PROBE_SCRIPT) $(@D) $(addprefix $(@D)/src/,$(RTL_FILES)) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-113" $(@D)/synth.log || true

# The probes are synthesized side by side, PROBE_JOBS at a time, since each
# takes about a minute and a half at the highest effort.
probe-netlists:
	$(MAKE) --no-print-directory -j $(PROBE_JOBS) $(PROBE_NETLISTS)

# MODULE COMPARISON
probe-check: probe-netlists $(PROBE_BASELINE) $(PROBE_NETLISTS) tools/probe_compare.py
	$(PYTHON) tools/probe_compare.py --title "$(PROBE_SETTINGS), reference $(PROBE_BASELINE)" --reference $(PROBE_BASELINE) \
	  $(foreach probe,$(PROBES),--probe $(probe):$(PROBE_SOURCE)/$(probe).patch:$(PROBE_WORK)/$(probe)/src:$(PROBE_WORK)/$(probe)/$(TOP).v) \
	  > $(PROBE_WORK)/compare.txt; status=$$?; cat $(PROBE_WORK)/compare.txt; exit $$status

# EQUIVALENCE
# Two eqcheck runs for each probe, with registers paired by name. The first
# must name exactly the probe's registers as differing. In the second those
# registers load their own outputs on both sides, and every other register,
# output and macro pin must be proved equal (exit 0). PROBE_REFERENCE takes a
# layout netlist, whose scan lockup latches are read as buffers.
probe-equivalence: probe-netlists $(PROBE_REFERENCE) $(PROBE_NETLISTS) tools/probe_equivalence.py tools/probe_eqcheck.yaml \
  tools/eqcheck_netlist.py
	mkdir -p $(PROBE_WORK)/equivalence
	sha256sum $$(realpath $(PROBE_REFERENCE)) > $(PROBE_WORK)/equivalence/reference.sha256
	$(PYTHON) tools/probe_equivalence.py --reference $(PROBE_REFERENCE) --work $(PROBE_WORK)/equivalence \
	  --job tools/probe_eqcheck.yaml --top $(TOP) --libraries "$(EQCHECK_LIBS)" --clocks "$(EQCHECK_CLOCKS)" \
	  --threads $(PROBE_THREADS) --wall $(PROBE_WALL_S) \
	  $(foreach probe,$(PROBES),--probe $(probe):$(PROBE_SOURCE)/$(probe).patch:$(PROBE_WORK)/$(probe)/$(TOP).v) \
	  > $(PROBE_WORK)/equivalence/table.txt; status=$$?; \
	  cat $(PROBE_WORK)/equivalence/reference.sha256 $(PROBE_WORK)/equivalence/table.txt; exit $$status
