# FLOORPLAN PICTURE
# The DEF is checked in the recipe rather than named as a prerequisite, so that
# drawing the picture never starts a layout run.
BUILD ?= build
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOORPLAN_DEF ?= $(BUILD)/layout/final.def
FLOORPLAN_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef

.PHONY: floorplan-picture
floorplan-picture: flow/floorplan_picture.py
	@test -f $(FLOORPLAN_DEF) || { echo "floorplan-picture: $(FLOORPLAN_DEF) not found, build the layout first" >&2; exit 1; }
	@test -n "$(wildcard $(FLOORPLAN_LEF_DIR)/*.lef)" || { echo "floorplan-picture: no LEF files in '$(FLOORPLAN_LEF_DIR)' (is FLOW_HOME set?)" >&2; exit 1; }
	$(PICTURE_PYTHON) flow/floorplan_picture.py --def $(FLOORPLAN_DEF) --lef $(FLOORPLAN_LEF_DIR)/*.lef --out doc/floorplan.png
