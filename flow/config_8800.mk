include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The DDR5-8800 grade: the release 1.3 netlist with mclk at 909 ps, in release 1.0's L.
export SDC_FILE     = $(PROJECT_DIR)/constraints/gather_engine_8800.func.sdc
export FUNC_SDC     = $(PROJECT_DIR)/constraints/gather_engine_8800.func.sdc
export OFFSET_TABLE = $(PROJECT_DIR)/flow/clock_offsets_8800.csv

# FLOORPLAN
# The L, pins and memory places are frozen to release 1.0's, whose L is 173.34 um.
export DIE_AREA  = 0 0 173.34 173.34
export CORE_AREA = 0 0 173.34 173.34
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_8800.tcl

# PLACEMENT
# A bank's strip holds its cells at 60%, under the placer's target density of 64%
# (PLACE_DENSITY), so that the placer keeps them there with the repair that follows.
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_prepare_8800.tcl
export BANK_REGION_FILL      = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/stitch_8800.tcl

# SPARE CELLS
export SPARE_CELLS_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export SPARE_FLOP      = SDFHx1_ASAP7_75t_R

# TIMING AT GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_timing.tcl

# CLOCK TREE
# Each memory clock pin has a gate (ICGx5) of its own. Into the memory pin's 25 fF with a
# clock slew of 40 to 80 ps its Liberty gives 69 to 80 ps at SS, so before the tree the gates'
# clock pins are timed 75 ps ahead of their memories' offsets. Routed, they took 73 to 87 ps.
export MEMORY_GATE_DELAY = 75

# The south arm's five clock pins spread over 25 to 30 ps, and with release 1.0's largest
# offset buffer its arrivals came out up to 29 ps late of their intent once routed, against
# the 25 ps allowed. The grade's offset buffers may also be BUFx16f and BUFx24.
export OFFSET_BUFFER_SIZES = 24 16f 12 10 8 6f 5 4f 4 3
