# OWN CHECKS OF THE LAYOUT
# Each check reads the last database of the layout that exists, and fails when it
# is missing. CHECKS_DATABASE points a check at another one.
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_LAYOUT ?= $(BUILD)/layout
CHECKS_RESULTS = $(CHECKS_LAYOUT)/results/asap7/$(TOP)/base
CHECKS_REPORTS = $(CHECKS_LAYOUT)/reports/asap7/$(TOP)/base
CHECKS_THREADS ?= 4
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy

# SCAN FLUSH
# The routed netlist is build/layout/final.v. Until it exists, the netlist of the
# last stage database is written here. The choice is made when the recipe runs,
# since in a clean build (CI) final.v appears only after make has read this
# file. The cell models are run-time copies of the kit's, one set for each
# threshold voltage. No layout file is a prerequisite, because that would let
# make rebuild the layout.
SCAN_FLUSH_DIR ?= $(CHECKS_DIR)/scan
SCAN_FLUSH_DATABASE ?= $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(CHECKS_RESULTS)/$(stage).odb)))
SCAN_FLUSH_WRITTEN = $(if $(SCAN_FLUSH_DATABASE),$(SCAN_FLUSH_DIR)/$(basename $(notdir $(SCAN_FLUSH_DATABASE))).v)
SCAN_FLUSH_NETLIST ?= $(or $(wildcard $(CHECKS_LAYOUT)/final.v),$(SCAN_FLUSH_WRITTEN))
SCAN_FLUSH_CHAINS ?= $(CHECKS_REPORTS)/scan_chains.txt
SCAN_FLUSH_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-flush

$(SCAN_FLUSH_DIR)/cells/SEQ_R.v: flow/checks/sim_cells.py
	rm -rf $(@D)
	$(PYTHON) flow/checks/sim_cells.py $(SCAN_FLUSH_MODELS) $(@D)

scan-flush: $(SCAN_FLUSH_DIR)/cells/SEQ_R.v tb/scan/fpk_scan_flush_tb.sv
	@test -n "$(SCAN_FLUSH_NETLIST)" || { echo "scan flush: no netlist and no layout database in $(CHECKS_RESULTS)"; exit 1; }
	@test -f $(SCAN_FLUSH_CHAINS) || { echo "scan flush: no chain report at $(SCAN_FLUSH_CHAINS)"; exit 1; }
	if [ "$(SCAN_FLUSH_NETLIST)" = "$(SCAN_FLUSH_WRITTEN)" ]; then \
	  CHECK_DATABASE=$(SCAN_FLUSH_DATABASE) CHECK_NETLIST=$(SCAN_FLUSH_NETLIST) \
	    $(LAYPNR) -exit -no_init flow/checks/write_netlist.tcl > $(SCAN_FLUSH_NETLIST).log 2>&1 \
	    || { tail -5 $(SCAN_FLUSH_NETLIST).log; rm -f $(SCAN_FLUSH_NETLIST); exit 1; }; \
	fi
	$(PYTHON) flow/checks/scan_lengths.py $(SCAN_FLUSH_CHAINS) $(SCAN_FLUSH_NETLIST) > $(SCAN_FLUSH_DIR)/lengths.args
	printf '%s\n' --timescale 1ns/1ps $(SCAN_FLUSH_DIR)/cells/*.v tb/macros/*.sv $(SCAN_FLUSH_NETLIST) \
	  tb/scan/fpk_scan_flush_tb.sv $$(cat $(SCAN_FLUSH_DIR)/lengths.args) > $(SCAN_FLUSH_DIR)/flush.f
	sha256sum $(SCAN_FLUSH_NETLIST) > $(SCAN_FLUSH_DIR)/netlist.sha256
	/usr/bin/time -f "scan flush: %e s, %M kB" -o $(SCAN_FLUSH_DIR)/time.log \
	  $(POPPY) sim -f $(SCAN_FLUSH_DIR)/flush.f --top fpk_scan_flush_tb --seed 1 > $(SCAN_FLUSH_DIR)/flush.log 2>&1; \
	  status=$$?; cat $(SCAN_FLUSH_DIR)/netlist.sha256 $(SCAN_FLUSH_DIR)/time.log; \
	  grep -h "^chain .*edge\|scan flush" $(SCAN_FLUSH_DIR)/flush.log | head -25; \
	  grep -q "scan flush: PASS" $(SCAN_FLUSH_DIR)/flush.log || status=1; exit $$status

# CLOCK TREE AND GRAY POINTERS
# Both need a built clock tree. Each mode and corner is timed in a session of its
# own, on the flow's libraries of that corner. The script extracts the parasitics
# of a routed database and estimates those of a placed one, unless CHECKS_SPEF
# names a file.
CHECKS_DATABASE ?= $(lastword $(wildcard $(foreach stage,4_cts 5_route 6_final,$(CHECKS_RESULTS)/$(stage).odb)))
CHECKS_SPEF ?=
CHECKS_MODES ?= func_64g func_32g
CHECKS_CORNERS ?= slow fast
CHECKS_TIMING_DIR = $(CHECKS_DIR)/timing
CHECKS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(CHECKS_TIMING_DIR)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(CHECKS_THREADS)

# $(1): label that the script's verdict lines start with, $(2): script, $(3): log name
define timing_check
	@test -n "$(CHECKS_DATABASE)" || { echo "$(1): no database after clock tree synthesis (4_cts, 5_route or 6_final) in $(CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_TIMING_DIR)
	@echo "$(1): $(CHECKS_DATABASE)"
	@status=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
	  log=$(CHECKS_TIMING_DIR)/$(3)_$${mode}_$${corner}.log; \
	  start=$$(date +%s); \
	  CHECK_DATABASE=$(abspath $(CHECKS_DATABASE)) CHECK_SDC=$(abspath constraints/$$mode.sdc) \
	    CHECK_SPEF=$(if $(CHECKS_SPEF),$(abspath $(CHECKS_SPEF))) \
	    $(CHECKS_FLOW) run CORNERS=$$corner RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3)_$${mode}_$${corner} \
	    > $$log 2>&1 || status=1; \
	  sed -n '/^$(1): /,$$p' $$log | grep -v "^make\|^Error\|^\[\|^$$"; \
	  grep -h "^Error" $$log; \
	  echo "$(1): $$mode, $$corner corner, $$(( $$(date +%s) - start )) s, log $$log"; \
	  grep -q "^$(1): PASS" $$log || status=1; \
	done; done; exit $$status
endef

.PHONY: clock-tree gray-spread
clock-tree:
	$(call timing_check,clock tree,flow/checks/clock_tree.tcl,clock_tree)

gray-spread:
	$(call timing_check,gray spread,flow/checks/gray_spread.tcl,gray_spread)

# DATABASE EDITS
# The faults of the own checks damage a copied database with a script from
# tests/cases.
.PHONY: database-edit
database-edit:
	@test -f "$(EDIT_SCRIPT)" || { echo "database edit: no script '$(EDIT_SCRIPT)'"; exit 1; }
	$(LAYPNR) -exit -no_init $(EDIT_SCRIPT)
