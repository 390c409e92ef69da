# LAYOUT
# The stock flow runs one stage per call of its own make, on laypnr. This file
# owns the order of the stages and their inputs, so that a change to a flow
# script restarts the flow at the stage that reads it and synthesis never reruns.

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC ?= $(BUILD)/synth/$(TOP).sdc
LAYOUT_THREADS ?= 8
LAYOUT_EXE ?= /usr/local/bin/laypnr

LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/$(TOP)/base
LAYOUT_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) SDC_FILE=$(abspath $(LAYOUT_SDC))
LAYOUT_TIME = /usr/bin/time -f "$$stage: %e s, %M kB" -a -o $(LAYOUT_DIR)/stage_times.log

LAYOUT_FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
LAYOUT_PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
LAYOUT_ROUTE_STAGES := 5_1_grt 5_2_route 5_3_fillcell 5_4_eco

.PHONY: floorplan place cts route final
floorplan: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/floorplan.png \
  $(foreach stage,$(LAYOUT_FLOORPLAN_STAGES),$(LAYOUT_RESULTS)/$(stage).def)
place: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/place_report.log \
  $(foreach stage,$(LAYOUT_PLACE_STAGES),$(LAYOUT_RESULTS)/$(stage).def)
cts: $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts_report.log $(LAYOUT_RESULTS)/4_1_cts.def
route: $(LAYOUT_DIR)/routed.def $(LAYOUT_DIR)/grt_report.log \
  $(foreach stage,$(LAYOUT_ROUTE_STAGES),$(LAYOUT_RESULTS)/$(stage).def)
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v \
  $(LAYOUT_DIR)/final.png $(LAYOUT_DIR)/final_report.log

# NETLIST AND CONSTRAINTS
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) $(wildcard constraints/*.sdc constraints/*.tcl)
	mkdir -p $(@D)
	echo "source $(abspath $(LAYOUT_SDC))" > $@

# STAGES
define layout_stage
$(LAYOUT_RESULTS)/$(1).odb: $(2)
	stage=$(1); $$(LAYOUT_TIME) $$(LAYOUT_FLOW) do-$(1)
endef

$(eval $(call layout_stage,1_synth,$(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc))
$(eval $(call layout_stage,2_1_floorplan,$(LAYOUT_RESULTS)/1_synth.odb flow/config.mk flow/die.tcl \
  flow/scan_cells.tcl flow/scan_swap.tcl flow/macro_plan.tcl flow/pins.tcl flow/pin_order.cfg))
$(eval $(call layout_stage,2_2_floorplan_macro,$(LAYOUT_RESULTS)/2_1_floorplan.odb flow/macro_plan.tcl flow/macros.tcl \
  flow/regions.tcl))
$(eval $(call layout_stage,2_3_floorplan_tapcell,$(LAYOUT_RESULTS)/2_2_floorplan_macro.odb flow/taps.tcl))
$(eval $(call layout_stage,2_4_floorplan_pdn,$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl \
  flow/spares.tcl flow/spare_plan.tcl flow/scan_cells.tcl))
$(eval $(call layout_stage,3_1_place_gp_skip_io,$(LAYOUT_RESULTS)/2_floorplan.odb flow/scan_cells.tcl flow/scan_stitch.tcl))
$(eval $(call layout_stage,3_2_place_iop,$(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call layout_stage,3_3_place_gp,$(LAYOUT_RESULTS)/3_2_place_iop.odb))
$(eval $(call layout_stage,3_4_place_resized,$(LAYOUT_RESULTS)/3_3_place_gp.odb flow/macro_ties.tcl))
$(eval $(call layout_stage,3_5_place_dp,$(LAYOUT_RESULTS)/3_4_place_resized.odb flow/spare_trees.tcl \
  flow/scan_cells.tcl))

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/2_4_floorplan_pdn.odb
	$(LAYOUT_FLOW) do-2_floorplan do-2_floorplan.sdc

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_5_place_dp.odb
	$(LAYOUT_FLOW) do-3_place do-3_place.sdc

$(eval $(call layout_stage,4_1_cts,$(LAYOUT_RESULTS)/3_place.odb flow/clock_roots.tcl flow/clock_repair.tcl \
  flow/scan_cells.tcl))

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/4_1_cts.odb
	$(LAYOUT_FLOW) do-4_cts

$(eval $(call layout_stage,5_1_grt,$(LAYOUT_RESULTS)/4_cts.odb))
$(eval $(call layout_stage,5_2_route,$(LAYOUT_RESULTS)/5_1_grt.odb flow/pin_faces.tcl flow/route_finish.tcl))
$(eval $(call layout_stage,5_3_fillcell,$(LAYOUT_RESULTS)/5_2_route.odb))

# The timing ECO on the routed and filled database runs in every build, and
# its result stands in for the stock flow's routed database.
$(LAYOUT_RESULTS)/5_4_eco.odb: $(LAYOUT_RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/pin_faces.tcl \
  flow/route_finish.tcl $(wildcard constraints/*.sdc constraints/*.tcl)
	rm -f $@ $(LAYOUT_DIR)/eco_report.log
	stage=5_4_eco; ECO_REPORT=$(abspath $(LAYOUT_DIR)/eco_report.log) $(LAYOUT_TIME) $(LAYOUT_FLOW) run \
	  RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null 2>&1 && test -f $@ \
	  || { tail -20 $(LAYOUT_DIR)/logs/asap7/$(TOP)/base/5_4_eco.log; exit 1; }
	sed -n '1,/^Router markers/p' $(LAYOUT_DIR)/eco_report.log

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_4_eco.odb
	cp $< $@
	$(LAYOUT_FLOW) do-5_route.sdc

$(eval $(call layout_stage,6_1_fill,$(LAYOUT_RESULTS)/5_route.odb))

# The final report writes the final database, its DEF and its netlist.
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/6_1_fill.odb
	stage=6_report; $(LAYOUT_TIME) $(LAYOUT_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb
	stage=gds; $(LAYOUT_TIME) $(LAYOUT_FLOW) do-gds

# DEF OF EACH DATABASE
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $@.log 2>&1

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.def
	cp $< $@

$(LAYOUT_DIR)/placed.def: $(LAYOUT_RESULTS)/3_place.def
	cp $< $@

$(LAYOUT_DIR)/cts.def: $(LAYOUT_RESULTS)/4_cts.def
	cp $< $@

$(LAYOUT_DIR)/routed.def: $(LAYOUT_RESULTS)/5_route.def
	cp $< $@

# The final DEF and netlist are those that the final report wrote from the
# routed and filled database.
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.%: $(LAYOUT_RESULTS)/6_final.odb
	cp $(LAYOUT_RESULTS)/6_final.$* $@

$(LAYOUT_DIR)/final.gds: $(LAYOUT_RESULTS)/6_final.gds
	cp $< $@

# REPORTS AND PICTURES
# laypnr draws no picture, so the DEF is drawn by openroad.
$(LAYOUT_DIR)/place_report.log: $(LAYOUT_RESULTS)/3_place.odb flow/place_report.tcl
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report > $@ 2>&1

# Flat timing of the placed netlist: the loop, stage C and the worst paths.
.PHONY: place-timing
place-timing: $(LAYOUT_DIR)/place_timing.log
$(LAYOUT_DIR)/place_timing.log: $(LAYOUT_RESULTS)/3_place.odb flow/place_timing.tcl flow/path_groups.tcl
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/place_timing.tcl) RUN_LOG_NAME_STEM=3_place_timing > $@.partial 2>&1 \
	  || { tail -5 $@.partial; exit 1; }
	mv $@.partial $@
	sed -n '/^worst setup/,/^fec_stage/p' $@ | grep -v WARNING

$(LAYOUT_DIR)/cts_report.log: $(LAYOUT_RESULTS)/4_cts.odb flow/timing_report.tcl
	REPORT_STAGE=4_cts REPORT_PARASITICS=placement \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=4_cts_report > $@ 2>&1

$(LAYOUT_DIR)/grt_report.log: $(LAYOUT_RESULTS)/5_1_grt.odb flow/timing_report.tcl
	REPORT_STAGE=5_1_grt REPORT_PARASITICS=global_routing \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=5_1_grt_report > $@ 2>&1

$(LAYOUT_DIR)/final_report.log: $(LAYOUT_RESULTS)/6_final.odb flow/timing_report.tcl
	REPORT_STAGE=6_final REPORT_PARASITICS=extraction \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=6_final_report > $@ 2>&1

# Each mode and corner of the final layout in a session of its own, on
# extracted parasitics, as sign-off times them.
LAYOUT_SCENES := $(foreach mode,func_64g func_32g scan_shift,$(mode)_slow $(mode)_fast)
.PHONY: mode-reports
mode-reports: $(foreach scene,$(LAYOUT_SCENES),$(LAYOUT_DIR)/final_$(scene).log)
$(LAYOUT_DIR)/final_%.log: $(LAYOUT_RESULTS)/6_final.odb flow/mode_report.tcl $(wildcard constraints/*.sdc constraints/*.tcl)
	REPORT_STAGE=6_final REPORT_SCENE=$* REPORT_SDC_DIR=$(abspath constraints) \
	  $(LAYOUT_FLOW) CORNERS=$(lastword $(subst _, ,$*)) run RUN_SCRIPT=$(abspath flow/mode_report.tcl) \
	  RUN_LOG_NAME_STEM=6_final_$* > $@ 2>&1

# The picture in the documents is drawn coarser, to stay small.
.PHONY: layout-picture
layout-picture: doc/layout.png
doc/layout.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.4 \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=layout_picture \
	  OPENROAD_EXE=$$(command -v openroad) > $(LAYOUT_DIR)/layout_picture.log 2>&1

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=$*_picture \
	  OPENROAD_EXE=$$(command -v openroad) > $@.log 2>&1

# FLOORPLAN AND SCAN RULES
# No layout file is a prerequisite, because that would let make rebuild the
# layout in a copy whose file dates differ. Each entry of LAYOUT_CHECK_STAGES
# names the rules of a stage and the database that they read.
LAYOUT_CHECK_STAGES ?= floorplan:2_floorplan place:3_place

.PHONY: layout-check
layout-check:
	@for entry in $(LAYOUT_CHECK_STAGES); do test -f $(LAYOUT_RESULTS)/$${entry#*:}.odb \
	  || { echo "layout check: no $${entry#*:}.odb in $(LAYOUT_RESULTS)"; exit 1; }; done
	for entry in $(LAYOUT_CHECK_STAGES); do \
	  CHECK_STAGE=$${entry%%:*} CHECK_DATABASE=$(abspath $(LAYOUT_RESULTS))/$${entry#*:}.odb \
	    $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/checks/layout_rules.tcl) RUN_LOG_NAME_STEM=check_$${entry%%:*} \
	    || exit 1; \
	done
