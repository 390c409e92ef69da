# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
CONSTRAINT_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
POOL_ENTRIES ?=
SYNTH_BORDERS ?= tools/borders.txt

.PHONY: synth synth-pool-%

synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl $(SYNTH_BORDERS)
	mkdir -p $(SYNTH_DIR)
	POOL_ENTRIES=$(POOL_ENTRIES) SYNTH_BORDERS=$(abspath $(SYNTH_BORDERS)) gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# The layout reads the 64 GT/s constraints through this file, which names the
# checkout's own copy so that the shared files are found from any folder.
$(SYNTH_DIR)/$(TOP).sdc: $(CONSTRAINT_FILES)
	mkdir -p $(SYNTH_DIR)
	echo "source $(abspath constraints/func_64g.sdc)" > $@

# Other sizes of the header pool, side by side (make synth-pool-16).
synth-pool-%: $(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/pool_$*
	POOL_ENTRIES=$* gatesyn tools/synth.tcl $(SYNTH_DIR)/pool_$* $(RTL_FILES) \
	  > $(SYNTH_DIR)/pool_$*/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/pool_$*/synth.log; exit 1; }
	cat $(SYNTH_DIR)/pool_$*/units.txt

# BORDER BUDGETS
# tools/borders.txt holds the times at the units' borders that synthesis
# keeps. The release's file is that of release 2.0, made by the generator of
# tag v2.0 from a border run placed on the floorplan. make borders writes the
# candidate of the routed-layout rule beside the border run instead: the base
# release's routed and repaired layout, rebuilt from its commit and timed flat
# with ideal clocks on its extracted parasitics, with the slack of the worst
# path through each border bit shared between the units on either side
# (tools/border_budgets.py). BORDER_OPTIONS passes --keep-slack, which shares
# none of the slack. Two layouts of such candidates lost setup, so neither
# file was committed.
BORDER_BASE_COMMIT ?= ed5d0ba
BORDER_RUN := $(BUILD)/border_run
BORDER_BASE_RESULTS := $(BORDER_RUN)/build/layout/results/asap7/$(TOP)/base

.PHONY: border-run borders
border-run: $(BORDER_RUN)/border_timing.csv

$(BORDER_RUN)/source/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(BORDER_BASE_COMMIT) | tar -x -C $(@D)

$(BORDER_BASE_RESULTS)/6_final.odb: $(BORDER_RUN)/source/Makefile
	$(MAKE) --no-print-directory -C $(BORDER_RUN)/source final BUILD=$(abspath $(BORDER_RUN)/build)

$(BORDER_RUN)/border_timing.csv: $(BORDER_BASE_RESULTS)/6_final.odb flow/border_timing.tcl
	BORDER_TIMING=$(abspath $@) BORDER_DATABASE=6_final.odb BORDER_SDC=1_synth.sdc \
	  BORDER_SPEF=$(abspath $(BORDER_BASE_RESULTS))/6_final.spef \
	  $(LAYOUT_FLOW) WORK_HOME=$(abspath $(BORDER_RUN)/build/layout) CORNERS=slow \
	  SDC_FILE=$(abspath $(BORDER_RUN)/build/synth/$(TOP).sdc) \
	  run RUN_SCRIPT=$(abspath flow/border_timing.tcl) RUN_LOG_NAME_STEM=6_final_borders > $(@D)/border_timing.log 2>&1 \
	  || { tail -20 $(@D)/border_timing.log; exit 1; }
	tail -1 $(@D)/border_timing.log

BORDER_OPTIONS ?=
borders: border-run tools/border_budgets.py
	$(PYTHON) tools/border_budgets.py --borders $(BORDER_RUN)/build/synth/borders.txt --timing $(BORDER_RUN)/border_timing.csv \
	  --netlist $(BORDER_RUN)/build/synth/$(TOP).v --run "$(BORDER_BASE_COMMIT)" $(BORDER_OPTIONS) \
	  --out $(BORDER_RUN)/borders.txt

# Flat timing of the synthesized netlist: ideal clocks, no wires, no repair.
.PHONY: synth-timing
synth-timing: $(SYNTH_DIR)/synth_timing.log
$(SYNTH_DIR)/synth_timing.log: $(SYNTH_DIR)/$(TOP).v flow/synth_timing.tcl flow/path_groups.tcl $(CONSTRAINT_FILES)
	TIMING_NETLIST=$(abspath $<) TIMING_SDC=$(abspath constraints/func_64g.sdc) \
	  sta -no_splash -exit flow/synth_timing.tcl > $@.partial 2>&1 || { tail -5 $@.partial; exit 1; }
	mv $@.partial $@
	sed -n '/^worst setup/,/^fec_stage/p' $@

# KEPT TIMES OF CHANGED MODULES
# A module whose ports or places changed finds no times in tools/borders.txt,
# and gatesyn then guesses its share of each path from its neighbours' netlists,
# so a late change to a neighbour redraws it. make borders-keep writes a copy of
# the border file in which such modules take the times that gatesyn used for
# them in the last synthesis (report_borders), beside the synthesized netlist.
.PHONY: borders-keep
borders-keep: $(SYNTH_DIR)/$(TOP).v tools/border_keep.py
	$(PYTHON) tools/border_keep.py --committed $(SYNTH_BORDERS) --report $(SYNTH_DIR)/borders.txt \
	  --run "$$(git rev-parse --short HEAD)" --out $(SYNTH_DIR)/borders_kept.txt
