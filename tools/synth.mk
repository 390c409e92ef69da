# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
CONSTRAINT_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
POOL_ENTRIES ?=

.PHONY: synth synth-pool-%

synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	POOL_ENTRIES=$(POOL_ENTRIES) gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) \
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
