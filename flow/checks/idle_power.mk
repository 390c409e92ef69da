# IDLE POWER
# The sign-off power check measures the bench run that its configuration names. It
# runs once on the workload and once on the idle run, each over its own window, and
# the two reports give the standard-cell power of each.
IDLE_POWER_DIR ?= $(BUILD)/checks/power
IDLE_POWER_LAYOUT ?= $(BUILD)/layout/final.def
IDLE_POWER_CORES ?= 4

.PHONY: idle-power
idle-power:
	@test -f $(IDLE_POWER_LAYOUT) || { echo "idle power: no routed design at $(IDLE_POWER_LAYOUT)"; exit 1; }
	rm -rf $(IDLE_POWER_DIR)
	mkdir -p $(IDLE_POWER_DIR)
	for run in workload idle; do \
	  signoff run $(SIGNOFF_CONFIG) --only power -j $(IDLE_POWER_CORES) --out $(IDLE_POWER_DIR)/$$run \
	    -D power_run=$$run -D power_from=$${run}_start_ns -D power_to=$${run}_end_ns \
	    > $(IDLE_POWER_DIR)/$$run.log 2>&1; tail -1 $(IDLE_POWER_DIR)/$$run.log; \
	done
	$(PYTHON) flow/checks/idle_power.py $(IDLE_POWER_DIR)/workload/report.json $(IDLE_POWER_DIR)/idle/report.json \
	  --layout $(IDLE_POWER_LAYOUT)
