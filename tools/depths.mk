# MISS-QUEUE DEPTHS
# Runs every run of the testbench in poppy on the RTL at each miss-queue depth. The testbench
# may not override parameters, and poppy's -G reaches only a top, so a second top sets
# MISS_DEPTH by defparam and prints the depth that the miss queue was built with.
POPPY        ?= poppy
DEPTHS       ?= 16 32 40
DEPTHS_DIR   ?= $(BUILD)/depths
DEPTHS_JOBS  ?= 2
DEPTHS_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
DEPTHS_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
DEPTHS_INC   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['inc']))")
DEPTHS_ARGS  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")
DEPTHS_DESIGN_PERIODS := $(shell python3 -c "import json; periods = {clock['port']: clock['period_ns'] for clock in json.load(open('design.json'))['clocks']}; print(periods['mclk'], periods['fclk'], periods['rclk'])")
DEPTHS_MCLK_NS ?= $(word 1,$(DEPTHS_DESIGN_PERIODS))
DEPTHS_FCLK_NS ?= $(word 2,$(DEPTHS_DESIGN_PERIODS))
DEPTHS_RCLK_NS ?= $(word 3,$(DEPTHS_DESIGN_PERIODS))
DEPTHS_RUNS  ?= $(patsubst +test=%,%,$(DEPTHS_ARGS))
DEPTHS_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# Each run takes one simulation thread and one build thread, so two jobs keep to four threads.
DEPTHS_SIM = timeout 900 $(POPPY) sim --top gather_engine_tb --top depth_override -nospecify \
               --threads 1 --build-threads 1 --seed 1 $(addprefix -I ,$(DEPTHS_INC))

.PHONY: depths depths-bad

# A run passes when its log shows the depth built, the run's own name and BENCH PASS as its
# last line, and the simulator exits 0. Every run goes ahead, and the table is judged at the end.
# A testbench that does not take the clock periods runs at its own, so a run at periods other
# than the design file's must also print them.
depths:
	test -n "$(strip $(DEPTHS))" && test -n "$(strip $(DEPTHS_RUNS))"
	test -z "$(filter-out +test=%,$(DEPTHS_ARGS))" || { echo "bench run not given as +test=NAME: $(filter-out +test=%,$(DEPTHS_ARGS))"; exit 1; }
	rm -rf $(DEPTHS_DIR)
	mkdir -p $(addprefix $(DEPTHS_DIR)/,$(DEPTHS))
	printf '%s\n' $(DEPTHS_RTL) macros/fakeregfile_128x64.sv macros/fakeram7_256x32.sv \
	  $(addprefix -v ,$(DEPTHS_CELLS)) $(DEPTHS_BENCH) > $(DEPTHS_DIR)/files.f
	for depth in $(DEPTHS); do \
	  printf 'module depth_override;\n  defparam gather_engine_tb.dut.MISS_DEPTH = %s;\n  initial $$display("DEPTHS miss queue depth %%0d", gather_engine_tb.dut.u_miss_queue.MISS_DEPTH);\nendmodule\n' \
	    $$depth > $(DEPTHS_DIR)/$$depth/depth_override.sv; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(DEPTHS_JOBS) \
	  $(foreach depth,$(DEPTHS),$(foreach run,$(DEPTHS_RUNS),$(DEPTHS_DIR)/$(depth)/$(run).result))
	for depth in $(DEPTHS); do \
	  for run in $(DEPTHS_RUNS); do \
	    cat $(DEPTHS_DIR)/$$depth/$$run.result 2>/dev/null || printf '%-5s %-12s %s\n' $$depth $$run "FAIL no result"; \
	  done; \
	done > $(DEPTHS_DIR)/summary.txt
	cat $(DEPTHS_DIR)/summary.txt
	! grep -v " PASS [0-9.]* s$$" $(DEPTHS_DIR)/summary.txt > /dev/null

$(DEPTHS_DIR)/%.result:
	start=$$(date +%s%N); \
	$(DEPTHS_SIM) -f $(DEPTHS_DIR)/files.f $(DEPTHS_DIR)/$(*D)/depth_override.sv +test=$(*F) +period_ns=$(DEPTHS_MCLK_NS) \
	  +fclk_period_ns=$(DEPTHS_FCLK_NS) +rclk_period_ns=$(DEPTHS_RCLK_NS) > $(DEPTHS_DIR)/$*.log 2>&1; \
	status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	log=$(DEPTHS_DIR)/$*.log; \
	last=$$(tail -1 $$log); \
	periods=$$(printf 'periods mclk %.4f fclk %.4f rclk %.4f ns' $(DEPTHS_MCLK_NS) $(DEPTHS_FCLK_NS) $(DEPTHS_RCLK_NS)); \
	if ! grep -qx "DEPTHS miss queue depth $(*D)" $$log; then verdict="FAIL depth $(*D) not built, exit $$status: $$last"; \
	elif ! grep -q "^test $(*F) seed " $$log; then verdict="FAIL run $(*F) missing from its log"; \
	elif [ "$(DEPTHS_MCLK_NS) $(DEPTHS_FCLK_NS) $(DEPTHS_RCLK_NS)" != "$(DEPTHS_DESIGN_PERIODS)" ] && \
	     ! grep -qx "$$periods" $$log; then verdict="FAIL not run at $$periods"; \
	elif grep -q "^BENCH FAIL" $$log; then verdict="FAIL $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 12-)"; \
	elif [ "$$last" != "BENCH PASS" ]; then verdict="FAIL last line not parsed: $$last"; \
	elif [ $$status -ne 0 ]; then verdict="FAIL simulator exit $$status"; \
	else verdict=PASS; fi; \
	printf '%-5s %-12s %s %d.%d s\n' $(*D) $(*F) "$$verdict" $$((tenths / 10)) $$((tenths % 10)) > $@

# A run that the testbench does not have must fail the target.
depths-bad:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) depths DEPTHS=16 DEPTHS_RUNS="smoke missing_run" DEPTHS_DIR=$(BUILD)/depths-bad
	grep -x "16    smoke        PASS [0-9.]* s" $(BUILD)/depths-bad/summary.txt
	grep "^16    missing_run  FAIL" $(BUILD)/depths-bad/summary.txt
