# Sardinella-GE gather engine

TOP        := gather_engine
MISS_DEPTH ?= 16
BUILD      := build
NUM_CORES  ?= 8
export FLOW_HOME ?= /opt/orfs/flow
CONFIG     := signoff/$(TOP).toml
SIGNOFF_ARGS ?= -j 4

.PHONY: all model bench signoff ci-rtl ci-place ci-equiv ci-early ci-floorplan clean

all: views

include tools/tools.mk
include checks/checks.mk
include checks/views.mk
include tools/views.mk
include tools/xcheck.mk
include tools/depths.mk

model:
	$(MAKE) -C model all

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# SIGN-OFF
# Every step runs, and the target fails at the end if any of them failed.
signoff: views
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) depths || status=1; \
	exit $$status

# LANDING CHECKS
ci-rtl:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-rtl

ci-place: place place-checks

ci-equiv: equiv-placed

ci-early: $(DESIGN_DIR)/placed/$(TOP).def
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/ci-early

ci-floorplan: check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)/*
