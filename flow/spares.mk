# SPARE MAP
# Read from the last layout database that exists, which is not a
# prerequisite, so that make never rebuilds the layout for the map.
SPARE_MAP_DATABASE ?= $(lastword $(wildcard $(foreach stage,2_floorplan 3_place 4_cts 5_route 6_final,$(LAYOUT_RESULTS)/$(stage).odb)))
SPARE_MAP ?= $(LAYOUT_DIR)/spare_map.txt

# A spare flop off the tree of its neighbours fails the map, which is then
# printed whole. Any other failure prints the end of the log.

.PHONY: spare-map
spare-map:
	@test -n "$(SPARE_MAP_DATABASE)" || { echo "spare map: no layout database in $(LAYOUT_RESULTS)"; exit 1; }
	rm -f $(SPARE_MAP)
	SPARE_MAP_DATABASE=$(abspath $(SPARE_MAP_DATABASE)) SPARE_MAP_FILE=$(abspath $(SPARE_MAP)) \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/spare_map.tcl) RUN_LOG_NAME_STEM=spare_map \
	  > $(SPARE_MAP).log 2>&1 && test -s $(SPARE_MAP) || { \
	  grep -q '^spare flop neighbours: FAIL' $(SPARE_MAP) 2>/dev/null && cat $(SPARE_MAP) || tail -20 $(SPARE_MAP).log; exit 1; }
	cat $(SPARE_MAP)
