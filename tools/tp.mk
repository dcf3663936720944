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

# OWN CHECKS OF THE DERIVATIVE
# The grade's own checks, run on the derivative. The broken copies, reorder ring, held probe and
# duty bound take the release 1.5 sources, and the duty bound holds each of the 20 memory clock
# gates to eco/duty_1.5.txt (make tp-duty-table). The depth runs add the hold point of each depth,
# and the broken copies of eco/copies_random_1.5.txt run with the register file model that returns
# random data for a row read at the edge at which it is written.
TP_VARS += COPIES_SRC=$(RELEASE15_SRC) COPIES_SOURCES=$(RELEASE15_DIR)/design.json COPIES_LIST=eco/copies_1.5.txt \
  WRAP_SRC=$(RELEASE15_SRC) WRAP_SOURCES=$(RELEASE15_DIR)/design.json \
  KEEP_SRC=$(RELEASE15_SRC) KEEP_SOURCES=$(RELEASE15_DIR)/design.json \
  HELD_POINTS_DIR=$(TP_DIR)/bench/depths HELD_POINTS_BAD=$(TP_DIR)/bench/points-bad \
  DUTY14_SRC=$(RELEASE15_SRC) DUTY14_SOURCES=$(RELEASE15_DIR)/design.json DUTY14_DIR=$(TP_DIR)/duty/release-1.5 \
  DUTY_MODULE=eco/duty_monitor_1.5.sv DUTY_SIGNALS=44 DUTY_GATE_COUNT=20 DUTY_TABLE=eco/duty_1.5.txt \
  DUTY_TABLE_TARGET=tp-duty-table DUTY_BOUND_TARGET=tp-duty-14 DUTY14_BAD_PATCH=eco/waiter_write_gate_open_1.5.patch \
  DUTY14_BAD_GATE='pair[01]\.memory_write_gate' DUTY14_BAD_FAILS=2 \
  GRADE_FLOORPLAN_LEFS="$(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef"

TP_RANDOM_MODEL ?= eco/fakeregfile_128x64_collide.sv
TP_COPIES_RANDOM = grade-copies COPIES_LIST=eco/copies_random_1.5.txt COPIES_DIR=$(TP_DIR)/copies-random

TP_OWN_CHECKS ?= grade-layout-checks grade-final-floorplan grade-stage-sdc grade-xcheck grade-depths miss-held-points \
  grade-idle fabric-margin grade-paths grade-copies tp-copies-random grade-duty-14 grade-reorder-wrap grade-bank-keep \
  tp-walk-drop tp-bank-keep-0 tp-register-reset grade-power-table grade-memory-clocks

include tools/walk15.mk
include tools/mutants15.mk

.PHONY: tp-copies-random tp-copies-random-bad tp-miss-held-points tp-miss-held-points-bad tp-xcheck-bad tp-depths-bad

tp-copies-random: $(RELEASE15_DIR)/design.json
	$(TP_MAKE) $(TP_COPIES_RANDOM) COPIES_MODELS="$(TP_RANDOM_MODEL)"

# Expected to fail: the same list with the plain model, which returns the row's old data.
tp-copies-random-bad: $(RELEASE15_DIR)/design.json
	! $(TP_MAKE) $(TP_COPIES_RANDOM) COPIES_DIR=$(TP_DIR)/copies-random-bad
	grep -E "^walker_uses_colliding_read_assertion_1.5 +0/7 +FAIL +passes every run that it must fail" \
	  $(TP_DIR)/copies-random-bad/summary.txt

tp-miss-held-points tp-miss-held-points-bad: tp-%: $(RELEASE15_DIR)/design.json
	$(TP_MAKE) $*

# Expected to fail: a reset taken out of the register port and of the reorder buffer, and a run
# that the testbench does not have, each on the derivative's sources.
tp-xcheck-bad tp-depths-bad: tp-%-bad: $(RELEASE15_DIR)/design.json
	$(MAKE) --no-print-directory -C $(RELEASE15_SRC) $*-bad BUILD=$(abspath $(TP_DIR))/bench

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
