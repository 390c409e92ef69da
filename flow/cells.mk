# CELL TABLE
# Cells of the layout by unit, flow class and stage, from the DEF of every
# stage database that exists. The databases are not prerequisites, so make
# never rebuilds the layout for the table.
CELL_TABLE_STAGES ?= floorplan:2_floorplan gp:3_3_place_gp place:3_place cts:4_cts grt:5_1_grt route:5_2_route \
  eco:5_4_eco final:6_final
CELL_TABLE ?= $(LAYOUT_DIR)/cell_table.txt

# The sign-off count is at most 85,000 cells, and placement at most that less
# the 8,884 cells that release 2.0's clock tree, routing and route ECO stages
# added. Missed limits stand in signoff/pending.
CELL_LIMITS ?= place=76116=own:cell-table:placement-ceiling final=85000=own:cell-table:placed-cells
CELL_TABLE_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_TABLE_FOUND = $(foreach entry,$(CELL_TABLE_STAGES),$(if $(wildcard $(LAYOUT_RESULTS)/$(lastword $(subst :, ,$(entry))).odb),$(entry)))

# The DEF of each NAME:STAGE entry, written again where its database is newer.
stage_defs = for entry in $(1); do stage=$${entry\#*:}; \
  test $(LAYOUT_RESULTS)/$$stage.def -nt $(LAYOUT_RESULTS)/$$stage.odb || rm -f $(LAYOUT_RESULTS)/$$stage.def; \
  $(MAKE) --no-print-directory $(LAYOUT_RESULTS)/$$stage.def -o $(LAYOUT_RESULTS)/$$stage.odb > /dev/null || exit 1; done

.PHONY: cell-table
cell-table:
	@test -n "$(CELL_TABLE_FOUND)" || { echo "cell table: no layout database in $(LAYOUT_RESULTS)"; exit 1; }
	$(call stage_defs,$(CELL_TABLE_FOUND))
	$(PYTHON) flow/cell_table.py --units $(SYNTH_DIR)/units.txt --lef $(CELL_TABLE_LEFS) \
	  --title "$(CELL_TABLE_TITLE)" $(foreach limit,$(CELL_LIMITS),--limit $(limit)) \
	  $(foreach entry,$(CELL_TABLE_FOUND),$(firstword $(subst :, ,$(entry)))=$(LAYOUT_RESULTS)/$(lastword $(subst :, ,$(entry))).def) \
	  > $(CELL_TABLE); status=$$?; cat $(CELL_TABLE); exit $$status

# HOLD TABLE
# Hold buffers of the final layout by the end that each chain serves, with
# the clock arrival of every macro against the registers that launch into it.
# Each mode and corner is timed in a session of its own on the final SPEF, and
# the stage that added each buffer is read from the stage DEFs.
HOLD_TABLE_DIR ?= $(LAYOUT_DIR)/hold_table
HOLD_TABLE_DATABASE ?= $(LAYOUT_RESULTS)/6_final.odb
HOLD_TABLE_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
HOLD_TABLE_STAGES ?= cts:4_cts grt:5_1_grt eco:5_4_eco
HOLD_TABLE_MARGIN := $(shell sed -n 's/^export ECO_HOLD_MARGIN = //p' flow/config.mk)

.PHONY: hold-table
hold-table:
	@test -f $(HOLD_TABLE_DATABASE) -a -f $(HOLD_TABLE_SPEF) \
	  || { echo "hold table: no $(HOLD_TABLE_DATABASE) or $(HOLD_TABLE_SPEF)"; exit 1; }
	mkdir -p $(HOLD_TABLE_DIR)
	for mode in func_64g func_32g scan_shift; do for corner in slow fast; do \
	  CHECK_DATABASE=$(abspath $(HOLD_TABLE_DATABASE)) CHECK_SDC=$(abspath constraints/$$mode.sdc) \
	    CHECK_SPEF=$(abspath $(HOLD_TABLE_SPEF)) HOLD_TABLE_OUT=$(abspath $(HOLD_TABLE_DIR))/$${mode}_$$corner.tsv \
	    $(LAYOUT_FLOW) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/hold_table.tcl) \
	    RUN_LOG_NAME_STEM=hold_table_$${mode}_$$corner > $(HOLD_TABLE_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HOLD_TABLE_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(call stage_defs,$(HOLD_TABLE_STAGES))
	$(PYTHON) flow/hold_table.py --title "$(CELL_TABLE_TITLE)" --margin $(HOLD_TABLE_MARGIN) \
	  --stages $(foreach entry,$(HOLD_TABLE_STAGES),$(firstword $(subst :, ,$(entry)))=$(LAYOUT_RESULTS)/$(lastword $(subst :, ,$(entry))).def) \
	  -- $(HOLD_TABLE_DIR)/*.tsv > $(HOLD_TABLE_DIR)/hold_table.txt
	cat $(HOLD_TABLE_DIR)/hold_table.txt

# POWER TABLE
# Workload power of the standard cells by flow class, threshold voltage and
# unit, against an earlier layout's. Both tables are those that sign-off's
# power check writes; POWER_TABLE_BASE names the earlier one, such as that of
# a run of 'signoff run --only power' on a release's build.
POWER_TABLE_BASE ?=
POWER_TABLE_CURRENT ?= $(BUILD)/signoff/full/power/instances.tsv

.PHONY: power-table
power-table:
	@test -f "$(POWER_TABLE_BASE)" -a -f "$(POWER_TABLE_CURRENT)" \
	  || { echo "power table: POWER_TABLE_BASE and $(POWER_TABLE_CURRENT) must both be power/instances.tsv files"; exit 1; }
	$(PYTHON) flow/power_table.py $(POWER_TABLE_BASE) $(POWER_TABLE_CURRENT) --base-name base --current-name this
