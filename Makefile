# Sardinella-GE gather engine

TOP        := gather_engine
MISS_DEPTH ?= 16
BUILD      := build
NUM_CORES  ?= 8
export FLOW_HOME ?= /opt/orfs/flow
CONFIG     := signoff/$(TOP).toml
RELEASE_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_ARGS ?= -j 4

.PHONY: all model bench signoff signoff-1.0 signoff-1.1 ci-rtl ci-place ci-equiv ci-early ci-floorplan ci-release ci-release11 ci-grade \
        ci-grade-place ci-grade-early ci-grade-floorplan ci-tp ci-tp-place ci-tp-early ci-tp-floorplan clean

all: views release-views release13-synth metal13-views release16-synth metal16-views grade-views tp-views

include tools/tools.mk
include checks/checks.mk
include checks/views.mk
include tools/views.mk
include tools/xcheck.mk
include tools/depths.mk
include tools/release.mk
include tools/release13.mk
include tools/release13_bench.mk
include tools/release16.mk
include tools/register16.mk
include tools/release14.mk
include tools/metal13.mk
include tools/metal16.mk
include tools/idle.mk
include tools/grade.mk
include tools/release15.mk
include tools/tp.mk
include tools/fabric.mk
include tools/power14.mk
include checks/grade_paths.mk
include checks/power.mk
include tools/trace.mk
include tools/sustained.mk
include tools/collide.mk

model:
	$(MAKE) -C model all

bench: release16-src
	signoff run $(RELEASE16_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# SIGN-OFF
# Release 1.6: the part is a metal-only change of release 1.3's routed database, itself one
# of release 1.1's, and the DDR5-8800 grade and its derivative with two-port waiter memories
# are each laid out again from synthesis. The DEFs of releases 1.0, 1.1 and 1.3, from which
# the part is built, must keep their digests. Once every level is built, the three levels
# are signed off side by side, each sign-off run followed by that level's own checks, in a
# log of its own that is printed when all have ended. Every step runs, and the target fails
# at the end if any of them failed.
GRADE_CONFIG     := signoff/$(TOP)_8800.toml
RELEASE13_CONFIG := signoff/$(TOP)_13.toml
RELEASE16_CONFIG := signoff/$(TOP)_16.toml
SIGNOFF_LOGS     := $(BUILD)/signoff/logs

.PHONY: signoff-part signoff-grade signoff-tp

signoff: views release-views release13-synth metal13-views release16-synth metal16-views grade-views tp-views
	status=0; \
	$(MAKE) base-check || status=1; \
	$(MAKE) release11-check || status=1; \
	$(MAKE) release13-check || status=1; \
	mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory signoff-part > $(SIGNOFF_LOGS)/part.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory signoff-grade > $(SIGNOFF_LOGS)/grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory signoff-tp > $(SIGNOFF_LOGS)/tp.log 2>&1 & tp=$$!; \
	wait $$part || status=1; \
	wait $$grade || status=1; \
	wait $$tp || status=1; \
	for level in part grade tp; do echo "=== $$level"; cat $(SIGNOFF_LOGS)/$$level.log; done; \
	exit $$status

# The part's own checks include the register port's benches, whose port the grade and the
# derivative share.
signoff-part:
	status=0; \
	signoff run $(RELEASE16_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) release16-check || status=1; \
	$(MAKE) metal16-checks || status=1; \
	$(MAKE) release16-xcheck || status=1; \
	$(MAKE) release16-depths || status=1; \
	$(MAKE) release16-held-copies || status=1; \
	$(MAKE) metal16-paths || status=1; \
	$(MAKE) metal16-masks || status=1; \
	$(MAKE) metal16-equiv || status=1; \
	$(MAKE) register-crossing || status=1; \
	$(MAKE) register-held-late || status=1; \
	exit $$status

signoff-grade:
	status=0; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_8800 || status=1; \
	$(MAKE) grade-signoff-checks || status=1; \
	$(MAKE) sustained-seeds-level SUSTAINED_LEVEL=grade || status=1; \
	exit $$status

signoff-tp:
	status=0; \
	$(MAKE) tp-signoff || status=1; \
	$(MAKE) tp-signoff-checks || status=1; \
	$(MAKE) sustained-seeds-level SUSTAINED_LEVEL=tp || status=1; \
	exit $$status

# Release 1.1 as it was signed off, on its ECO layout.
signoff-1.1: views release-views
	status=0; \
	$(MAKE) base-check || status=1; \
	signoff run $(RELEASE_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)-1.1 || status=1; \
	$(MAKE) release-checks || status=1; \
	$(MAKE) release-xcheck || status=1; \
	$(MAKE) release-depths || status=1; \
	$(MAKE) release-paths || status=1; \
	exit $$status

# Release 1.0 as it was signed off, from the committed sources.
signoff-1.0: views
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)-1.0 || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) depths || status=1; \
	exit $$status

# LANDING CHECKS
# Sign-off takes every core of the machine unless it is told otherwise, so each run
# gets a fixed count. .ci/run gives the RTL step its share beside the flow steps.
CI_RTL_CORES ?= 12

ci-rtl: release16-src release14-src release15-src $(GRADE_DIR)/design.json
	$(TP_MAKE) $(TP_DIR)/design.json
	status=0; \
	signoff run $(RELEASE16_CONFIG) -j $(CI_RTL_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-rtl/part \
	  || status=1; \
	signoff run $(GRADE_CONFIG) -j $(CI_RTL_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-rtl/grade \
	  || status=1; \
	signoff run $(TP_CONFIG) -j $(CI_RTL_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-rtl/tp \
	  || status=1; \
	exit $$status

ci-place: place place-checks

ci-equiv: equiv-placed

ci-early: $(DESIGN_DIR)/placed/$(TOP).def
	signoff run $(CONFIG) -j $(NUM_CORES) --early $< --out $(BUILD)/signoff/ci-early

ci-floorplan: check-floorplan check-floorplan-bad

ci-release: release16-equiv

ci-release11: release11-check

ci-grade: grade-synth

ci-grade-place: grade-place
	$(MAKE) --no-print-directory grade-place-checks

ci-grade-early: grade-early

ci-grade-floorplan: grade-floorplan-checks

ci-tp: tp-synth

ci-tp-place: tp-place
	$(MAKE) --no-print-directory tp-place-checks

ci-tp-early: tp-early

ci-tp-floorplan: tp-floorplan-checks

# SPARE GROUPS
# A picture of release 1.1's spare groups over the L, written beside its spare list.
SPARE_PICTURE := $(RELEASE_FINAL)/spares.png

.PHONY: spare-picture

spare-picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(RELEASE_FINAL)/spares.tsv $(RELEASE_FINAL)/$(TOP).def eco/spare_picture.py
	$(KLAYOUT_PYTHON) eco/spare_picture.py --def $(RELEASE_FINAL)/$(TOP).def --list $(RELEASE_FINAL)/spares.tsv \
	  --lef $(KIT_LEFS) --output $@ || { rm -f $@; exit 1; }

clean:
	rm -rf $(BUILD)/*
