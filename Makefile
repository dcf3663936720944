# Sardinella-GE gather engine

TOP        := gather_engine
MISS_DEPTH ?= 32
BUILD      := build
NUM_CORES  ?= 8

.PHONY: all model bench signoff ci clean

all: views

include tools/tools.mk

model:
	$(MAKE) -C model all

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/bench

signoff: views
	signoff run signoff/$(TOP).toml

clean:
	rm -rf $(BUILD)/*
