export DESIGN_NAME = fpk_top
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))

# LIBRARIES
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export CORE_UTILIZATION = 62
export CORE_WIDTH = 181.386
export CORE_HEIGHT = 236.520
export CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.cfg
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/spares.tcl

# PLACE
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/macro_ties.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_trees.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.70

# ROUTE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/clock_roots.tcl
export CTS_ARGS = -max_skew 40 -max_sink_slew 60 -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export EXTRA_MODE_SDC_FILES = $(abspath $(FLOW_DIR)/../constraints/func_32g.sdc $(FLOW_DIR)/../constraints/scan_shift.sdc)
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# ROUTE
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pin_faces.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_finish.tcl

# ROUTE ECO
# Hold is repaired on the extracted routing, with every mode and corner in one
# session. On the routed layout before this stage, sign-off found 8.1 ps on
# the worst hold path at the fast corner (u_build/c_half_q[629] into
# u_replay/u_buffer_2) where that session finds 11.4 ps. A 20 ps margin
# leaves sign-off about 15 ps, with 1.7 ps for the new wires. Margins in ps.
export ECO_MODE_SDC_FILES = $(abspath $(FLOW_DIR)/../constraints/func_64g.sdc) $(EXTRA_MODE_SDC_FILES)
export ECO_HOLD_MARGIN = 20
# Raised to the worst setup slack before the stage where that is higher
export ECO_SETUP_MARGIN = 0
# Sign-off holds every pin to a slew of 320 ps, which the constraints leave to
# Liberty. The stage repairs to 300 ps, leaving 20 ps for the difference
# between its extraction and sign-off's.
export ECO_MAX_TRANSITION = 300
