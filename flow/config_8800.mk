include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The DDR5-8800 grade: the release 1.1 netlist with mclk at 909 ps, in release 1.0's L.
export SDC_FILE = $(PROJECT_DIR)/constraints/gather_engine_8800.func.sdc

# FLOORPLAN
# The L, pins and memory places are frozen to release 1.0's, whose L is 173.34 um.
export DIE_AREA  = 0 0 173.34 173.34
export CORE_AREA = 0 0 173.34 173.34
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_8800.tcl
