export DESIGN_NAME = ssm_slice
export DESIGN_NICKNAME = ssm_slice
export PLATFORM = asap7

export SDC_FILE = $(DESIGN_DIR)/../../constraints/ssm_slice_func.sdc

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform assigns this list outright, so it is overridden here to free the scan flops
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4*

# floorplan
# The outline is frozen with the RTL (a6f00f4). Three slices and two channels of 4.32 um fill the top's
# west four fifths, which set the width on the top's 0.432 um slice grid, and the core took the rows that
# the frozen netlist's cells and memories needed at 54%. Its rows start 2.16 um up, a multiple of the row
# height and the M4 pitch, so that the memory pins sit on tracks.
export DIE_AREA = 0 0 147.312 118.260
export CORE_AREA = 0.216 2.160 147.096 117.990

export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# Repair waits for the hook, which reads the constraints again once the tree stands, because the
# port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DESIGN_DIR)/../common/clock_tree_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../common/clock_tree_post.tcl
export FUNC_SDC_FILE = $(DESIGN_DIR)/../../constraints/ssm_slice_func.sdc
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# routing
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../common/global_route_post.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../common/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../common/final_post.tcl
