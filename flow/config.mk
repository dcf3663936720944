export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = gather_engine
export DESIGN_NICKNAME = gather_engine
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_DIR)/constraints/gather_engine.func.sdc

# The flow drops SDC_FILE after synthesis, so the hooks read the constraints of both
# modes and the offset table by names of their own.
export FUNC_SDC     = $(PROJECT_DIR)/constraints/gather_engine.func.sdc
export SHIFT_SDC    = $(PROJECT_DIR)/constraints/gather_engine.shift.sdc
export OFFSET_TABLE = $(PROJECT_DIR)/flow/clock_offsets.csv

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export ADDITIONAL_LEFS  = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef
export GDS_ALLOW_EMPTY  = fake.*

# FLOORPLAN
# A square die whose north-east quarter is the notch, with rows up to its edges. This
# is the first estimate from the specification, section Floorplan; the floorplan
# hook sizes the L again from the netlist.
export DIE_AREA   = 0 0 167.4 167.4
export CORE_AREA  = 0 0 167.4 167.4
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export REMOVE_ABC_BUFFERS = 0

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16

# POWER GRID
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_notch.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.64
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# CLOCK TREE
# One buffer size through the tree keeps the levels few. The tree gets no skew on
# purpose, and repair leaves it alone, so that the port registers stay at the mean
# arrival that their budgets count from.
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_offsets.tcl
export CTS_ARGS     = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 0
export SKIP_CTS_REPAIR_TIMING = 1

# REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_prepare.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_prepare.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
