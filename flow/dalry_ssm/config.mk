export DESIGN_NAME = dalry_ssm
export DESIGN_NICKNAME = dalry_ssm
export PLATFORM = asap7

export SDC_FILE = $(DESIGN_DIR)/../../constraints/dalry_ssm_func.sdc

# libraries and corners; the slice comes as its abstract and timing views
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(DESIGN_DIR)/../../build/ssm_slice/views/ssm_slice.lef
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DESIGN_DIR)/../../build/ssm_slice/views/ssm_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DESIGN_DIR)/../../build/ssm_slice/views/ssm_slice_fast.lib

# the platform assigns this list outright, so it is overridden here to free the scan flops
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4*

# floorplan
export DIE_AREA = 0 0 570 285
export CORE_AREA = 0.216 0.27 569.784 284.73
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
# The spine has room to spare, so a lower density spreads its stages, which gathered in clumps at 0.55.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
# The repairs after placement took this level's scan enable tree apart, so it is kept as built. The
# slice's repairs leave its tree alone, and marking it there only moved the slice's other repairs.
export SCAN_ENABLE_DONT_TOUCH = 1
export SKIP_REPORT_METRICS = 1

# clock tree
# Repair waits for the hook, which reads the constraints again once the tree stands, because the
# port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DESIGN_DIR)/../common/clock_tree_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../common/clock_tree_post.tcl
export FUNC_SDC_FILE = $(DESIGN_DIR)/../../constraints/dalry_ssm_func.sdc
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# routing
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
export PORT_HOLD_LEAD = 55

# finishing
export ADDITIONAL_GDS = $(DESIGN_DIR)/../../build/ssm_slice/final.gds
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../common/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../common/final_post.tcl
