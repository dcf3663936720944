# RELEASE 1.6
# The reset mends are eco/release-1.6.patch, applied to a copy of the sources after release
# 1.3's, and eco/bench-1.6.patch adds the testbench round for the index port's mend. The part
# takes them by a metal-only change of release 1.3's routed database, and the grade and the
# derivative are laid out again from sources that carry them (tools/release14.mk).
RELEASE16         := release-1.6
RELEASE16_DIR     := $(BUILD)/$(RELEASE16)
RELEASE16_SRC     := $(RELEASE16_DIR)/src
RELEASE16_PATCHES := $(RELEASE13_PATCHES) eco/$(RELEASE16).patch eco/bench-1.6.patch
RELEASE16_RTL     := $(addprefix $(RELEASE16_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
RELEASE16_SYNTH   := $(RELEASE16_DIR)/synth/$(TOP).v

.PHONY: release16-src release16-synth release16-equiv

# SOURCES
$(RELEASE16_DIR)/inputs.md5: always
	@mkdir -p $(dir $@)
	@{ find $(RELEASE_FOLDERS) -type f | LC_ALL=C sort | xargs md5sum; md5sum Makefile design.json eco/design_json.py $(RELEASE16_PATCHES); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE16_DIR)/design.json: $(RELEASE16_DIR)/inputs.md5
	rm -rf $(RELEASE16_SRC) && mkdir -p $(RELEASE16_SRC)
	cp -r Makefile design.json $(RELEASE_FOLDERS) $(RELEASE16_SRC)/
	for file in $(RELEASE16_PATCHES); do patch -d $(RELEASE16_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	python3 eco/design_json.py $(RELEASE16_SRC) < $(RELEASE16_SRC)/design.json > $@

release16-src: $(RELEASE16_DIR)/design.json

# SYNTHESIS
# The part's script and constraints. The netlist is the reference that the part's metal-only
# change is proved against.
$(RELEASE16_DIR)/rtl.md5: $(RELEASE16_DIR)/design.json always
	$(call write_digest,$(RELEASE16_RTL) tools/synth.tcl constraints/$(TOP).func.sdc)

$(RELEASE16_SYNTH): $(RELEASE16_DIR)/rtl.md5
	mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl $(TOP) $(MISS_DEPTH) $(dir $@) $(NUM_CORES) $(RELEASE16_RTL) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }

release16-synth: $(RELEASE16_SYNTH)

release16-equiv: $(RELEASE16_SYNTH)
	$(MAKE) --no-print-directory -o $(RELEASE16_SYNTH) equiv EQUIV_NETLIST=$(RELEASE16_SYNTH) SYNTH_DIR=$(RELEASE16_DIR)/synth \
	  RTL_FILES="$(RELEASE16_RTL)" EQUIV_DIR=$(realpath $(BUILD))/$(RELEASE16)/equiv

# TESTBENCH ROUND BEFORE THE MENDS
# Expected to fail: release 1.3's sources with the testbench round of eco/bench-1.6.patch and
# without the reset mends. The mreset run, at the part's periods and at the grade's, must end in
# a failure that includes the round's own report of fab_idx_ready high after the dropped list's
# last beat was taken in the first fabric cycle of the second reset.
POPPY              ?= poppy
BENCH16_BEFORE_DIR := $(RELEASE16_DIR)/before
BENCH16_BEFORE_SRC := $(BENCH16_BEFORE_DIR)/src
BENCH16_CELLS      := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                        asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH16_SIM         = timeout 600 $(POPPY) sim --top gather_engine_tb -nospecify --threads 1 --build-threads 1 --seed 1
BENCH16_SYMPTOM    := ERROR mreset second reset, last beat at fclk edge 2: fab_idx_ready high

.PHONY: bench16-before

bench16-before: $(RELEASE16_DIR)/design.json
	$(MAKE) --no-print-directory $(GRADE_DIR)/design.json
	rm -rf $(BENCH16_BEFORE_DIR) && mkdir -p $(BENCH16_BEFORE_SRC)
	cp -r Makefile design.json $(RELEASE_FOLDERS) $(BENCH16_BEFORE_SRC)/
	for file in $(RELEASE13_PATCHES) eco/bench-1.6.patch; do patch -d $(BENCH16_BEFORE_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	python3 eco/design_json.py $(BENCH16_BEFORE_SRC) < $(BENCH16_BEFORE_SRC)/design.json > $(BENCH16_BEFORE_DIR)/design.json

	# release 1.6's testbench on release 1.3's index port
	diff -r $(RELEASE16_SRC)/tb $(BENCH16_BEFORE_SRC)/tb
	! cmp -s $(RELEASE16_SRC)/rtl/index_fifo.sv $(BENCH16_BEFORE_SRC)/rtl/index_fifo.sv

	# files and periods
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); cells = sys.argv[4:]; \
	  print('\n'.join(design['files'] + sys.argv[2:4] + ['-v ' + cell for cell in cells] + design['bench']['files'] \
	                  + ['-I ' + folder for folder in design['bench']['inc']]))" \
	  $(BENCH16_BEFORE_DIR)/design.json $(BENCH16_BEFORE_SRC)/macros/fakeregfile_128x64.sv \
	  $(BENCH16_BEFORE_SRC)/macros/fakeram7_256x32.sv $(BENCH16_CELLS) > $(BENCH16_BEFORE_DIR)/files.f
	grep -qx "$(BENCH16_BEFORE_SRC)/rtl/index_fifo.sv" $(BENCH16_BEFORE_DIR)/files.f
	for level in part:$(BENCH16_BEFORE_DIR) grade:$(GRADE_DIR); do \
	  python3 -c "import json, sys; clocks = {clock['port']: clock['period_ns'] for clock in json.load(open(sys.argv[1]))['clocks']}; \
	    print('+period_ns=%s +fclk_period_ns=%s +rclk_period_ns=%s' % (clocks['mclk'], clocks['fclk'], clocks['rclk']))" \
	    $${level#*:}/design.json > $(BENCH16_BEFORE_DIR)/$${level%%:*}.periods || exit 1; \
	done

	# mreset at each level's periods
	status=0; \
	for level in part grade; do \
	  log=$(BENCH16_BEFORE_DIR)/$$level.log; \
	  $(BENCH16_SIM) -f $(BENCH16_BEFORE_DIR)/files.f +test=mreset $$(cat $(BENCH16_BEFORE_DIR)/$$level.periods) > $$log 2>&1; \
	  last=$$(tail -1 $$log); \
	  echo "$$level, $$(cat $(BENCH16_BEFORE_DIR)/$$level.periods): $$last"; \
	  grep "] ERROR " $$log | head -4; \
	  if ! grep -q "^test mreset seed 1 period " $$log; then echo "$$level: the run is missing from $$log"; status=1; \
	  elif [ "$${last#BENCH FAIL }" = "$$last" ]; then echo "$$level: the run did not fail"; status=1; \
	  elif ! grep -q "] $(BENCH16_SYMPTOM)" $$log; then echo "$$level: the run failed without the round's report"; status=1; fi; \
	done; \
	exit $$status

# TESTBENCH
# The four-state check, the depth runs with their hold points and the broken miss_held copies,
# as for release 1.3, on the 1.6 RTL and testbench in the source copy.
RELEASE16_BENCH := $(RELEASE16_DIR)/bench

.PHONY: release16-xcheck release16-depths release16-held-copies

release16-xcheck: $(RELEASE16_DIR)/design.json
	$(MAKE) --no-print-directory -C $(RELEASE16_SRC) xcheck BUILD=$(abspath $(RELEASE16_BENCH))

release16-depths: $(RELEASE16_DIR)/design.json
	$(MAKE) --no-print-directory -C $(RELEASE16_SRC) depths BUILD=$(abspath $(RELEASE16_BENCH))
	$(MAKE) --no-print-directory miss-held-points HELD_POINTS_DIR=$(RELEASE16_BENCH)/depths

release16-held-copies: $(RELEASE16_DIR)/design.json
	$(MAKE) --no-print-directory miss-held-copies HELD_RELEASE=$(RELEASE16) HELD_SRC=$(RELEASE16_SRC) \
	  HELD_DESIGN=$(RELEASE16_DIR)/design.json HELD_DIR=$(RELEASE16_BENCH)/copies
