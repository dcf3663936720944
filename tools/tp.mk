# DDR5-8800 DERIVATIVE WITH TWO-PORT WAITER MEMORIES
# gather_engine_8800_tp is the release 1.5 RTL at the grade's periods, laid out in the
# grade's L with its pins, memory places, bank strips and offset groups. Each tp-NAME
# target runs the grade's target grade-NAME in a make of its own, with the derivative's
# folder, limits, constraints, offset table, flow settings, variant and sources in place
# of the grade's. The grade's own runs read none of these.
TP     := $(TOP)_8800_tp
TP_DIR := $(BUILD)/$(TP)

TP_VARS = GRADE=$(TP) GRADE_DIR=$(TP_DIR) GRADE_LIMITS=signoff/$(TP).limits.toml \
  GRADE_SDC=constraints/$(TP).func.sdc GRADE_SHIFT_SDC=constraints/$(TP).shift.sdc GRADE_SYNTH=$(TP_DIR)/synth/$(TOP).v \
  GRADE_OFFSETS=flow/clock_offsets_8800_tp.csv GRADE_FLOW_CONFIG=flow/config_8800_tp.mk \
  GRADE_FLOW_BASES=flow/config_8800.mk GRADE_VARIANT=8800_tp GRADE_NAME=8800_tp \
  GRADE_TITLE="the DDR5-8800 derivative with two-port waiter memories" GRADE_OFFSET_TARGET=tp-offset-table \
  GRADE_SOURCES=$(RELEASE15_DIR) GRADE_SOURCES_SRC=$(RELEASE15_SRC) GRADE_SOURCES_RTL="$(TP_RTL)" \
  GRADE_MEMORY_PINS=20 FABRIC_SOURCES=$(RELEASE15_DIR) FABRIC_DIR=$(TP_DIR)/fabric
TP_MAKE = $(MAKE) --no-print-directory $(TP_VARS)

# The derivative's file list is that of its source copy, which drops the single-port
# memory's wrapper, so it is read when a recipe runs, once the copy exists.
TP_RTL = $$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(RELEASE15_DIR)/design.json)

# The derivative's own checks are the grade's, run on it.
TP_OWN_CHECKS ?= $(GRADE_OWN_CHECKS)

.PHONY: tp-signoff tp-signoff-checks tp-fabric-margin tp-fabric-margin-bad

# The sources are copied in this make, so that the derivative's makes find them up to date.
tp-%: $(RELEASE15_DIR)/design.json
	$(TP_MAKE) grade-$*

tp-fabric-margin tp-fabric-margin-bad: tp-%: $(RELEASE15_DIR)/design.json
	$(TP_MAKE) $*

tp-signoff-checks: $(RELEASE15_DIR)/design.json
	$(TP_MAKE) grade-signoff-checks GRADE_OWN_CHECKS="$(TP_OWN_CHECKS)"

# SIGN-OFF
TP_CONFIG      := signoff/$(TP).toml
TP_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TP)

tp-signoff: $(RELEASE15_DIR)/design.json
	$(TP_MAKE) grade-views $(TP_DIR)/design.json
	signoff run $(TP_CONFIG) $(SIGNOFF_ARGS) --out $(TP_SIGNOFF_OUT)
