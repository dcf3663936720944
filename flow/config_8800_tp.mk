include $(dir $(lastword $(MAKEFILE_LIST)))config_8800.mk

# The DDR5-8800 derivative with two-port waiter memories, in the grade's L.
export SDC_FILE     = $(PROJECT_DIR)/constraints/gather_engine_8800_tp.func.sdc
export FUNC_SDC     = $(PROJECT_DIR)/constraints/gather_engine_8800_tp.func.sdc
export SHIFT_SDC    = $(PROJECT_DIR)/constraints/gather_engine_8800_tp.shift.sdc
export OFFSET_TABLE = $(PROJECT_DIR)/flow/clock_offsets_8800_tp.csv

# CLOCK TREE
# Each waiter memory has a read and a write clock, each on a gate of its own.
export MEMORY_CLOCK_PINS = 20
