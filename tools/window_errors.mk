# RELEASE 1.2: WINDOW_ERRORS CHANGE ON THE RELEASE 1.1 LAYOUT
# The change is a patch of the RTL, the reference model and the testbench
# (eco/), applied to a copy under build/window_errors/src, and a script on the
# routed database of release 1.1 (flow/window_errors/). The release 1.1 files
# are not touched, so build/layout stays the release 1.1 layout.
WINDOW_ERRORS_DIR ?= $(BUILD)/window_errors
WINDOW_ERRORS_PATCH := eco/window_errors.patch
WINDOW_ERRORS_SRC := $(WINDOW_ERRORS_DIR)/src
WINDOW_ERRORS_RTL := $(addprefix $(WINDOW_ERRORS_SRC)/,$(RTL_FILES))
WINDOW_ERRORS_CONFIG := signoff/$(TOP)_window_errors.toml
WINDOW_ERRORS_THREADS ?= 8

.PHONY: window-errors-source window-errors-synth window-errors-patch

# PATCHED COPY
window-errors-source: $(WINDOW_ERRORS_DIR)/design.json

$(WINDOW_ERRORS_SRC)/design.json: $(WINDOW_ERRORS_PATCH) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv)
	rm -rf $(WINDOW_ERRORS_SRC)
	mkdir -p $(WINDOW_ERRORS_SRC)
	cp -r rtl tb design.json $(WINDOW_ERRORS_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(WINDOW_ERRORS_SRC) < $(WINDOW_ERRORS_PATCH)

$(WINDOW_ERRORS_DIR)/design.json: $(WINDOW_ERRORS_SRC)/design.json flow/window_errors/design_json.py
	$(PYTHON) flow/window_errors/design_json.py $< $@

# SYNTHESIS
# The same script as release 1.1, on the patched RTL. Its netlist is the
# reference of the ECO configuration's equivalence check.
window-errors-synth: $(WINDOW_ERRORS_DIR)/synth/$(TOP).v

$(WINDOW_ERRORS_DIR)/synth/$(TOP).v: $(WINDOW_ERRORS_DIR)/design.json $(CONSTRAINT_FILES) tools/synth.tcl
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $(WINDOW_ERRORS_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/units.txt

# NETLIST PATCH
# The smallest mend of the changed registers that the generator finds (a 1.1
# net taking a new net, or an AND-OR term ahead of D), else their fan-in
# cones, from the patched netlist, cut where a net of the release 1.1 layout
# has the same function.
window-errors-patch: $(WINDOW_ERRORS_DIR)/netlist_patch.tcl

$(WINDOW_ERRORS_DIR)/netlist_patch.tcl: $(WINDOW_ERRORS_DIR)/synth/$(TOP).v $(LAYOUT_DIR)/final.v \
  flow/window_errors/netlist_patch.py
	$(PYTHON) flow/window_errors/netlist_patch.py --old $(LAYOUT_DIR)/final.v --new $< \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@.partial \
	  --report $(WINDOW_ERRORS_DIR)/netlist_patch_report.txt > $(WINDOW_ERRORS_DIR)/netlist_patch.log 2>&1 \
	  || { tail -20 $(WINDOW_ERRORS_DIR)/netlist_patch.log; exit 1; }
	mv $@.partial $@
	tail -5 $(WINDOW_ERRORS_DIR)/netlist_patch.log

# RELEASE 1.1 IDENTITY
# The rebuilt release 1.1 layout that the change starts from must be the
# released one, byte for byte.
.PHONY: release-1.1-identity
release-1.1-identity:
	sha256sum -c flow/window_errors/release_1.1.sha256

# OWN CHECKS OF THE CHANGED DESIGN
# Any own check runs on the changed design as window-errors-check-NAME: the
# same rule with the build folder of the change, the patched RTL and the
# change's sign-off configuration. The layout check reads the final database,
# as the change has no floorplan or placement stage of its own. The -o options
# keep make from rebuilding the synthesized netlist or the layout there.
WINDOW_ERRORS_EQUIVALENCE_NETLIST ?= $(WINDOW_ERRORS_DIR)/layout/final.v
WINDOW_ERRORS_CHECK_VARS = BUILD=$(WINDOW_ERRORS_DIR) RTL_FILES="$(WINDOW_ERRORS_RTL)" \
  BENCH_FILES="$(addprefix $(WINDOW_ERRORS_SRC)/,$(BENCH_FILES))" SIGNOFF_CONFIG=$(WINDOW_ERRORS_CONFIG) \
  LAYOUT_CHECK_STAGES=place:6_final CHECKS_SPEF=$(WINDOW_ERRORS_DIR)/layout/results/asap7/$(TOP)/base/6_final.spef \
  EQUIVALENCE_NETLIST=$(WINDOW_ERRORS_EQUIVALENCE_NETLIST) \
  -o $(WINDOW_ERRORS_DIR)/synth/$(TOP).v -o $(WINDOW_ERRORS_DIR)/layout/final.v -o $(WINDOW_ERRORS_DIR)/layout/final.def

window-errors-check-%:
	$(MAKE) --no-print-directory $* $(WINDOW_ERRORS_CHECK_VARS)

# LAYOUT CHANGE
# flow/window_errors/apply.tcl edits the release 1.1 routed database in one
# session of the layout tool, saving a database after each step, and the
# stock flow's final report and GDS merge follow in the change's own work
# folder. The release 1.1 layout is read, never written.
-include flow/window_errors/settings.mk
WINDOW_ERRORS_LAYOUT := $(WINDOW_ERRORS_DIR)/layout
WINDOW_ERRORS_RESULTS := $(WINDOW_ERRORS_LAYOUT)/results/asap7/$(TOP)/base
WINDOW_ERRORS_REPORTS := $(WINDOW_ERRORS_LAYOUT)/reports/asap7/$(TOP)/base
WINDOW_ERRORS_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(WINDOW_ERRORS_LAYOUT)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(WINDOW_ERRORS_THREADS) SDC_FILE=$(abspath $(LAYOUT_SDC))

.PHONY: window-errors-layout window-errors-final
window-errors-layout: $(WINDOW_ERRORS_RESULTS)/6_1_fill.odb
window-errors-final: $(WINDOW_ERRORS_LAYOUT)/final.def $(WINDOW_ERRORS_LAYOUT)/final.v $(WINDOW_ERRORS_LAYOUT)/final.gds \
  $(WINDOW_ERRORS_LAYOUT)/final.png

$(WINDOW_ERRORS_RESULTS)/6_1_fill.odb: $(WINDOW_ERRORS_DIR)/netlist_patch.tcl flow/window_errors/apply.tcl \
  flow/window_errors/settings.mk $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.spef
	rm -rf $(WINDOW_ERRORS_LAYOUT)
	mkdir -p $(WINDOW_ERRORS_RESULTS) $(WINDOW_ERRORS_REPORTS)
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc $(WINDOW_ERRORS_RESULTS)/
	WINDOW_ERRORS_START=$(abspath $(LAYOUT_RESULTS)) \
	  WINDOW_ERRORS_START_REPORTS=$(abspath $(LAYOUT_DIR)/reports/asap7/$(TOP)/base) \
	  WINDOW_ERRORS_PATCH=$(abspath $<) WINDOW_ERRORS_REPORT=$(abspath $(WINDOW_ERRORS_LAYOUT)/change_report.log) \
	  /usr/bin/time -f "window errors: %e s, %M kB" -o $(WINDOW_ERRORS_LAYOUT)/time.log \
	  $(WINDOW_ERRORS_FLOW) run RUN_SCRIPT=$(abspath flow/window_errors/apply.tcl) RUN_LOG_NAME_STEM=window_errors \
	  > /dev/null 2>&1 && test -f $@ \
	  || { tail -30 $(WINDOW_ERRORS_LAYOUT)/logs/asap7/$(TOP)/base/window_errors.log; exit 1; }
	cat $(WINDOW_ERRORS_LAYOUT)/time.log

$(WINDOW_ERRORS_RESULTS)/6_final.odb: $(WINDOW_ERRORS_RESULTS)/6_1_fill.odb
	$(WINDOW_ERRORS_FLOW) do-6_final.sdc do-6_report > $(WINDOW_ERRORS_LAYOUT)/final_report.log 2>&1 \
	  || { tail -20 $(WINDOW_ERRORS_LAYOUT)/final_report.log; exit 1; }

$(WINDOW_ERRORS_RESULTS)/6_final.gds: $(WINDOW_ERRORS_RESULTS)/6_final.odb
	$(WINDOW_ERRORS_FLOW) do-gds > $(WINDOW_ERRORS_LAYOUT)/gds.log 2>&1 || { tail -20 $(WINDOW_ERRORS_LAYOUT)/gds.log; exit 1; }

$(WINDOW_ERRORS_LAYOUT)/final.def $(WINDOW_ERRORS_LAYOUT)/final.v: $(WINDOW_ERRORS_LAYOUT)/final.%: $(WINDOW_ERRORS_RESULTS)/6_final.odb
	cp $(WINDOW_ERRORS_RESULTS)/6_final.$* $@

$(WINDOW_ERRORS_LAYOUT)/final.gds: $(WINDOW_ERRORS_RESULTS)/6_final.gds
	cp $< $@

$(WINDOW_ERRORS_LAYOUT)/final.png: $(WINDOW_ERRORS_LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	  $(WINDOW_ERRORS_FLOW) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=final_picture \
	  OPENROAD_EXE=$$(command -v openroad) > $@.log 2>&1

# HAND-OFF, FUNCTION AND OWN CHECKS OF THE CHANGED DESIGN
.PHONY: window-errors-handoff window-errors-function window-errors-own-checks
window-errors-handoff: window-errors-check-handoff

# The bench, coverage and mutants on the patched RTL
window-errors-function: $(WINDOW_ERRORS_DIR)/design.json
	signoff run $(WINDOW_ERRORS_CONFIG) --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(BUILD)/signoff/window_errors_function

window-errors-own-checks:
	status=0; \
	for check in xcheck layout-check abstract-check slvt-share scan-flush clock-tree gray-spread idle-power \
	  liberty-check equivalence; do \
	  $(MAKE) --no-print-directory window-errors-check-$$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# RESYNTHESIS DRAW
# The release 1.1 RTL with the patched fpk_regs alone (a one-line change of
# the core-word decode), synthesized by the same script, beside the release
# 1.1 and patched netlists: how many cells each unchanged module gets in each.
WINDOW_ERRORS_REDRAW := $(WINDOW_ERRORS_DIR)/redraw
.PHONY: window-errors-redraw
window-errors-redraw: $(SYNTH_DIR)/$(TOP).v $(WINDOW_ERRORS_DIR)/synth/$(TOP).v
	rm -rf $(WINDOW_ERRORS_REDRAW)
	mkdir -p $(WINDOW_ERRORS_REDRAW)
	gatesyn tools/synth.tcl $(WINDOW_ERRORS_REDRAW) \
	  $(patsubst rtl/fpk_regs.sv,$(WINDOW_ERRORS_SRC)/rtl/fpk_regs.sv,$(RTL_FILES)) \
	  > $(WINDOW_ERRORS_REDRAW)/synth.log 2>&1 || { tail -20 $(WINDOW_ERRORS_REDRAW)/synth.log; exit 1; }
	$(PYTHON) flow/window_errors/module_cells.py release_1.1=$(SYNTH_DIR)/$(TOP).v \
	  regs_only=$(WINDOW_ERRORS_REDRAW)/$(TOP).v patched=$(WINDOW_ERRORS_DIR)/synth/$(TOP).v \
	  > $(WINDOW_ERRORS_REDRAW)/module_cells.txt
	column -t $(WINDOW_ERRORS_REDRAW)/module_cells.txt
