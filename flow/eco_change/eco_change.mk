# METAL OR PLACEMENT CHANGE ON THE ROUTED LAYOUT
# The patch generator mends the registers whose function a new synthesized
# netlist changes, with the fewest cells it finds (a net of the layout taking
# a new net, an AND-OR term ahead of D, else the new fan-in cone), and proves
# the patched netlist against the new one by simulation. The DEF comparison
# counts what a change added, removed, moved, resized and rerouted, and the
# picture shows it.
ECO_NEW_NETLIST ?=
ECO_CHANGE_DIR ?= $(BUILD)/eco_change
ECO_CHANGE_BEFORE ?= $(LAYOUT_DIR)/final.def
ECO_CHANGE_AFTER ?=

.PHONY: eco-netlist-patch eco-def-changes eco-change-picture
eco-netlist-patch: flow/eco_change/netlist_patch.py
	@test -n "$(ECO_NEW_NETLIST)" || { echo "eco-netlist-patch: set ECO_NEW_NETLIST to the new synthesized netlist" >&2; exit 1; }
	mkdir -p $(ECO_CHANGE_DIR)
	$(PYTHON) flow/eco_change/netlist_patch.py --old $(LAYOUT_DIR)/final.v --new $(ECO_NEW_NETLIST) \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(ECO_CHANGE_DIR)/netlist_patch.tcl \
	  --report $(ECO_CHANGE_DIR)/netlist_patch_report.txt

eco-def-changes: flow/eco_change/def_changes.py
	@test -n "$(ECO_CHANGE_AFTER)" || { echo "eco-def-changes: set ECO_CHANGE_AFTER to the changed DEF" >&2; exit 1; }
	$(PYTHON) flow/eco_change/def_changes.py $(ECO_CHANGE_BEFORE) $(ECO_CHANGE_AFTER)

eco-change-picture: flow/eco_change/change_picture.py flow/eco_change/def_changes.py
	@test -n "$(ECO_CHANGE_AFTER)" || { echo "eco-change-picture: set ECO_CHANGE_AFTER to the changed DEF" >&2; exit 1; }
	mkdir -p $(ECO_CHANGE_DIR)
	$(PYTHON) flow/eco_change/change_picture.py $(ECO_CHANGE_BEFORE) $(ECO_CHANGE_AFTER) $(ECO_CHANGE_DIR)/change.png \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/*.lef
