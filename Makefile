# Sardinella-GE gather engine

TOP        := gather_engine
MISS_DEPTH ?= 16
BUILD      := build
NUM_CORES  ?= 8
CONFIG     := signoff/$(TOP).toml

.PHONY: all model bench signoff ci-rtl ci-place ci-equiv ci-early ci-floorplan clean

all: views

include tools/tools.mk
include checks/checks.mk

model:
	$(MAKE) -C model all

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# SIGN-OFF
signoff: views
	signoff run $(CONFIG)
	$(MAKE) checks

# LANDING CHECKS
ci-rtl:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-rtl

ci-place: place place-checks

ci-equiv: equiv-placed

ci-early: $(DESIGN_DIR)/placed/$(TOP).def
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/ci-early

ci-floorplan: check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)/*
