# FOUR-STATE RESET CHECK
# Runs the engine in poppy, which simulates in four states by default, from unknown flops,
# memories and inputs through power-up, lists in traffic and a reset of each domain alone in
# mid-traffic, and fails on any unknown output that the testbench watches.
POPPY        ?= poppy
XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
XCHECK_SEEDS ?= 1 2 3 4

# Clock periods in ns, the design file's unless given
XCHECK_DESIGN_PERIODS := $(shell python3 -c "import json; periods = {clock['port']: clock['period_ns'] for clock in json.load(open('design.json'))['clocks']}; print(periods['mclk'], periods['fclk'], periods['rclk'])")
XCHECK_MCLK_NS ?= $(word 1,$(XCHECK_DESIGN_PERIODS))
XCHECK_FCLK_NS ?= $(word 2,$(XCHECK_DESIGN_PERIODS))
XCHECK_RCLK_NS ?= $(word 3,$(XCHECK_DESIGN_PERIODS))

XCHECK_SIM    = timeout 300 $(POPPY) sim --top gather_engine_xcheck -nospecify --threads 1 --build-threads 1
XCHECK_ARGS   = +period_ns=$(XCHECK_MCLK_NS) +fclk_period_ns=$(XCHECK_FCLK_NS) +rclk_period_ns=$(XCHECK_RCLK_NS)

.PHONY: xcheck xcheck-bad

xcheck: $(XCHECK_DIR)/xcheck.log

# Written again only when the periods change, so that a run at other periods is not taken as done.
$(XCHECK_DIR)/periods.txt: always
	@mkdir -p $(dir $@)
	@echo "$(XCHECK_ARGS)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(XCHECK_DIR)/files.f: design.json tools/xcheck.mk
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) macros/fakeregfile_128x64.sv macros/fakeram7_256x32.sv \
	  $(addprefix -v ,$(XCHECK_CELLS)) > $@

# Each seed moves the three resets to other points of the traffic. A testbench that does not
# take the periods runs at its own, so a run at periods other than the design file's must
# print the periods that it ran at.
$(XCHECK_DIR)/xcheck.log: $(XCHECK_RTL) macros/fakeregfile_128x64.sv macros/fakeram7_256x32.sv tb/gather_engine_xcheck.sv \
                          $(XCHECK_DIR)/files.f $(XCHECK_DIR)/periods.txt
	test -n "$(strip $(XCHECK_SEEDS))"
	rm -f $@ $@.run
	status=0; \
	periods=$$(printf 'periods mclk %.4f fclk %.4f rclk %.4f ns' $(XCHECK_MCLK_NS) $(XCHECK_FCLK_NS) $(XCHECK_RCLK_NS)); \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(XCHECK_DIR)/seed_$$seed.log; \
	  $(XCHECK_SIM) -f $(XCHECK_DIR)/files.f tb/gather_engine_xcheck.sv --seed $$seed $(XCHECK_ARGS) > $$log 2>&1 || status=1; \
	  tail -1 $$log | grep -qx "XCHECK PASS" || { status=1; grep -m 20 "ERROR" $$log; }; \
	  if [ "$(XCHECK_MCLK_NS) $(XCHECK_FCLK_NS) $(XCHECK_RCLK_NS)" != "$(XCHECK_DESIGN_PERIODS)" ] && \
	     ! grep -qx "$$periods" $$log; then status=1; echo "seed $$seed: no line '$$periods' in $$log"; fi; \
	  echo "seed $$seed: $$(grep '^end at' $$log) $$(tail -1 $$log)" | tee -a $@.run; \
	done; \
	exit $$status
	mv $@.run $@

# BAD INPUTS
# Each case compiles a copy of one RTL file without the first assignment of one register, which
# is its reset, and must fail with that output reported unknown. Without the reset of ack_level
# reg_ack is unknown at the first access after power-up. Without the reset of crossing_gray the
# reorder pointer also survives the flush after frst_n, and the drain reads unwritten rows, which
# a check of one list after power-up does not reach.
XCHECK_BAD_DIR := $(BUILD)/xcheck-bad

define xcheck_bad_case
	sed '0,/^ *$(2) <= /{/^ *$(2) <= /d}' rtl/$(1).sv > $(XCHECK_BAD_DIR)/$(1).sv
	! cmp -s rtl/$(1).sv $(XCHECK_BAD_DIR)/$(1).sv
	sed 's|^rtl/$(1).sv$$|$(XCHECK_BAD_DIR)/$(1).sv|' $(XCHECK_DIR)/files.f > $(XCHECK_BAD_DIR)/$(1).f
	grep -qx '$(XCHECK_BAD_DIR)/$(1).sv' $(XCHECK_BAD_DIR)/$(1).f
	! $(XCHECK_SIM) -f $(XCHECK_BAD_DIR)/$(1).f tb/gather_engine_xcheck.sv --seed 1 > $(XCHECK_BAD_DIR)/$(1).log 2>&1
	grep -m 1 "$(3) unknown" $(XCHECK_BAD_DIR)/$(1).log
	tail -1 $(XCHECK_BAD_DIR)/$(1).log | grep "^XCHECK FAIL"
endef

xcheck-bad: $(XCHECK_DIR)/files.f
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	$(call xcheck_bad_case,register_port,ack_level,reg_ack)
	$(call xcheck_bad_case,reorder_buffer,crossing_gray,fab_out_data of an offered beat)
