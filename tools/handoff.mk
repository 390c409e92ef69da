# HAND-OFF VIEWS
# Every view is written from the final routed database. It is named by its
# absolute path while it exists, where no layout rule matches, so that these
# rules never rebuild the layout. Each timing view is written in a session of
# its own, one mode and one corner.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LAYOUT ?= $(BUILD)/layout
HANDOFF_RESULTS = $(HANDOFF_LAYOUT)/results/asap7/$(TOP)/base
HANDOFF_DATABASE ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_LAYOUT)/final.gds
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS_DIR ?= views
LAYPNR ?= /usr/local/bin/laypnr

handoff_existing = $(if $(wildcard $(1)),$(abspath $(1)),$(1))
HANDOFF_DATABASE_FILE := $(call handoff_existing,$(HANDOFF_DATABASE))
HANDOFF_GDS_FILE := $(call handoff_existing,$(HANDOFF_GDS))

HANDOFF_MODES := func_64g func_32g scan_shift
HANDOFF_CORNERS := ss ff
handoff_corner = $(if $(filter ss,$(1)),slow,fast)
HANDOFF_SCENES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LIBERTY := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/$(TOP)_$(scene).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_FORWARDED_MODE := func_32g
HANDOFF_FORWARDED_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/forwarded_clock_$(HANDOFF_FORWARDED_MODE)_$(corner).log)
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
  $(HANDOFF_DIR)/$(TOP)_physical.v $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC) $(HANDOFF_FORWARDED_REPORTS)

HANDOFF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(HANDOFF_DIR)/work) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: handoff views liberty-check
handoff: $(HANDOFF_FILES)

# The committed views are copies of the built ones.
views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBERTY)
	mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $^ $(HANDOFF_VIEWS_DIR)/

# LAYOUT AND NETLISTS
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS_FILE)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v &: \
  $(HANDOFF_DATABASE_FILE) flow/handoff/abstract.tcl
	mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_DATABASE=$(abspath $<) HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/$(TOP).lef) \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP).v) \
	  HANDOFF_PHYSICAL_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP)_physical.v) \
	  $(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff/abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	  > $(HANDOFF_DIR)/abstract.log 2>&1 || { tail -5 $(HANDOFF_DIR)/abstract.log; exit 1; }
	@grep -h "^\[ERROR" $(HANDOFF_DIR)/abstract.log && exit 1 || true
	@test -s $(HANDOFF_DIR)/$(TOP).lef -a -s $(HANDOFF_DIR)/$(TOP).v -a -s $(HANDOFF_DIR)/$(TOP)_physical.v

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DATABASE_FILE) flow/handoff/parasitics.tcl
	mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_DATABASE=$(abspath $<) HANDOFF_SPEF=$(abspath $@) \
	  $(HANDOFF_FLOW) CORNERS=$(call handoff_corner,$*) run RUN_SCRIPT=$(abspath flow/handoff/parasitics.tcl) \
	  RUN_LOG_NAME_STEM=parasitics_$* > $(HANDOFF_DIR)/parasitics_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/parasitics_$*.log; exit 1; }
	@test -s $@

# TIMING VIEWS
# A session writes the model of its mode and corner, and the record of the
# mode's constraints with the reference arrivals of that corner.
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/records/%.tcl: $(HANDOFF_DATABASE_FILE) \
  flow/handoff/load_mode.tcl flow/handoff/timing_view.tcl flow/handoff/forwarded_clock.tcl $(HANDOFF_CONSTRAINTS)
	mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/records
	rm -f $(HANDOFF_DIR)/$(TOP)_$*.lib $(HANDOFF_DIR)/records/$*.tcl
	HANDOFF_DATABASE=$(abspath $<) HANDOFF_SDC_DIR=$(abspath constraints) \
	  HANDOFF_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) HANDOFF_VIEW=$(TOP)_$* \
	  HANDOFF_LIBERTY=$(abspath $(HANDOFF_DIR)/$(TOP)_$*.lib) HANDOFF_RECORD=$(abspath $(HANDOFF_DIR)/records/$*.tcl) \
	  $(HANDOFF_FLOW) CORNERS=$(call handoff_corner,$(lastword $(subst _, ,$*))) \
	  run RUN_SCRIPT=$(abspath flow/handoff/timing_view.tcl) RUN_LOG_NAME_STEM=timing_view_$* \
	  > $(HANDOFF_DIR)/timing_view_$*.log 2>&1 || { tail -5 $(HANDOFF_DIR)/timing_view_$*.log; exit 1; }
	@grep -h "^\[ERROR\|^Error" $(HANDOFF_DIR)/timing_view_$*.log && exit 1 || true
	@test -s $(HANDOFF_DIR)/$(TOP)_$*.lib -a -s $(HANDOFF_DIR)/records/$*.tcl

HANDOFF_RECORDS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/records/$(scene).tcl)
.SECONDARY: $(HANDOFF_RECORDS)

# Each mode's SDC joins the records of both corners.
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_DIR)/records/%_ss.tcl $(HANDOFF_DIR)/records/%_ff.tcl flow/handoff/write_sdc.tcl
	tclsh flow/handoff/write_sdc.tcl $@ $(wordlist 1,2,$^)

# FORWARDED CLOCK
# The models of the mode whose divided clock arcs are added are read back into
# sta, in a parent with the hand-off SDC's clock lines, and the arcs reported.
$(HANDOFF_DIR)/forwarded_clock_$(HANDOFF_FORWARDED_MODE)_%.log: $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_FORWARDED_MODE)_%.lib \
  $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_FORWARDED_MODE).sdc flow/handoff/forwarded_clock_report.tcl
	HANDOFF_LIBERTY=$(abspath $<) HANDOFF_SDC=$(abspath $(word 2,$^)) \
	  HANDOFF_WORK=$(abspath $(HANDOFF_DIR)/work/forwarded_clock) DESIGN_NAME=$(TOP) \
	  sta -no_splash -exit flow/handoff/forwarded_clock_report.tcl > $@.partial 2>&1 \
	  || { tail -5 $@.partial; exit 1; }
	mv $@.partial $@
	@grep "^arc\|^clock" $@

# LIBERTY CHECK
# Each model against the block's own timing in its mode and corner, timed in a
# session of its own on the routed design. Nothing is built here: a missing
# model or database fails.
LIBERTY_CHECK_DIR ?= $(HANDOFF_DIR)/check
LIBERTY_CHECK_MODELS ?= $(HANDOFF_DIR)
LIBERTY_CHECK_SCENES ?= $(HANDOFF_SCENES)

liberty-check:
	@test -f $(HANDOFF_DATABASE) || { echo "liberty check: FAIL, no database $(HANDOFF_DATABASE)"; exit 1; }
	@mkdir -p $(LIBERTY_CHECK_DIR)
	@status=0; for scene in $(LIBERTY_CHECK_SCENES); do \
	  mode=$${scene%_*}; corner=$${scene##*_}; log=$(LIBERTY_CHECK_DIR)/$$scene.log; \
	  CHECK_LIBERTY=$(abspath $(LIBERTY_CHECK_MODELS))/$(TOP)_$$scene.lib HANDOFF_MODE=$$mode \
	    HANDOFF_DATABASE=$(abspath $(HANDOFF_DATABASE)) HANDOFF_SDC_DIR=$(abspath constraints) \
	    $(HANDOFF_FLOW) WORK_HOME=$(abspath $(LIBERTY_CHECK_DIR)/work) \
	    CORNERS=$$(test $$corner = ss && echo slow || echo fast) \
	    run RUN_SCRIPT=$(abspath flow/checks/liberty_check.tcl) RUN_LOG_NAME_STEM=liberty_check_$$scene \
	    > $$log 2>&1 || status=1; \
	  sed -n '/^liberty check: [a-z]/,$$p' $$log | grep -v "^make\|^Error\|^\[\|^$$"; \
	  grep -h "^Error" $$log; \
	  grep -q "^liberty check: \(PASS\|OPEN\)" $$log || { status=1; grep -q "^liberty check: FAIL" $$log || echo "liberty check: FAIL $$mode $$corner, no verdict, log $$log"; }; \
	done; exit $$status
