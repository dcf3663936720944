# FOUR-STATE RESET CHECK
# Runs the engine from unknown flops and memories through reset and one list in poppy, which
# simulates in four states by default, and fails on any unknown control output after reset.
POPPY        ?= poppy
XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
XCHECK_SEED  ?= 1

.PHONY: xcheck

xcheck: $(XCHECK_DIR)/xcheck.log

$(XCHECK_DIR)/xcheck.log: $(XCHECK_RTL) macros/fakeregfile_128x64.sv macros/fakeram7_256x32.sv tb/gather_engine_xcheck.sv tools/xcheck.mk
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) macros/fakeregfile_128x64.sv macros/fakeram7_256x32.sv \
	  $(addprefix -v ,$(XCHECK_CELLS)) tb/gather_engine_xcheck.sv > $(XCHECK_DIR)/files.f
	$(POPPY) sim -f $(XCHECK_DIR)/files.f --top gather_engine_xcheck --seed $(XCHECK_SEED) -nospecify \
	  > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	tail -1 $@.run | grep -qx "XCHECK PASS" || { tail -20 $@.run; exit 1; }
	mv $@.run $@
