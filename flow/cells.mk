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

.PHONY: cell-table
cell-table:
	@test -n "$(CELL_TABLE_FOUND)" || { echo "cell table: no layout database in $(LAYOUT_RESULTS)"; exit 1; }
	for entry in $(CELL_TABLE_FOUND); do stage=$${entry#*:}; \
	  test $(LAYOUT_RESULTS)/$$stage.def -nt $(LAYOUT_RESULTS)/$$stage.odb || rm -f $(LAYOUT_RESULTS)/$$stage.def; \
	  $(MAKE) --no-print-directory $(LAYOUT_RESULTS)/$$stage.def -o $(LAYOUT_RESULTS)/$$stage.odb > /dev/null || exit 1; done
	$(PYTHON) flow/cell_table.py --units $(SYNTH_DIR)/units.txt --lef $(CELL_TABLE_LEFS) \
	  --title "$(CELL_TABLE_TITLE)" $(foreach limit,$(CELL_LIMITS),--limit $(limit)) \
	  $(foreach entry,$(CELL_TABLE_FOUND),$(firstword $(subst :, ,$(entry)))=$(LAYOUT_RESULTS)/$(lastword $(subst :, ,$(entry))).def) \
	  > $(CELL_TABLE); status=$$?; cat $(CELL_TABLE); exit $$status
