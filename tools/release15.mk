# RELEASE 1.5
# The derivative gather_engine_8800_tp is eco/release-1.5.patch, applied to a copy of the
# sources after release 1.4's. The part and the grade never read it.
# Other includes may read this file too, and the makes that it starts name it again with -f,
# since the Makefile may not include it. The guard reads it once.
ifndef RELEASE15_READ
RELEASE15_READ := 1

RELEASE15         := release-1.5
RELEASE15_DIR     := $(BUILD)/$(RELEASE15)
RELEASE15_SRC     := $(RELEASE15_DIR)/src
RELEASE15_PATCHES := $(RELEASE14_PATCHES) eco/$(RELEASE15).patch
RELEASE15_LIMITS  := signoff/$(TOP)_8800_tp.limits.toml

.PHONY: release15-src release15-bench

# SOURCES
$(RELEASE15_DIR)/inputs.md5: always
	@mkdir -p $(dir $@)
	@{ find $(RELEASE_FOLDERS) -type f | LC_ALL=C sort | xargs md5sum; md5sum Makefile design.json eco/design_json.py $(RELEASE15_PATCHES); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE15_DIR)/design.json: $(RELEASE15_DIR)/inputs.md5
	rm -rf $(RELEASE15_SRC) && mkdir -p $(RELEASE15_SRC)
	cp -r Makefile design.json $(RELEASE_FOLDERS) $(RELEASE15_SRC)/
	for file in $(RELEASE15_PATCHES); do patch -d $(RELEASE15_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	python3 eco/design_json.py $(RELEASE15_SRC) < $(RELEASE15_SRC)/design.json > $@

release15-src: $(RELEASE15_DIR)/design.json

# BENCH AT THE DERIVATIVE'S PERIODS
# Every testbench run of a source copy in poppy, at the periods of the derivative's limits.
# BENCH15_SRC names another copy (a measurement or broken copy) and BENCH15_MODEL other memory
# models. The workload's FIGURE lines are kept in figures.txt.
POPPY         ?= poppy
BENCH15_SRC   ?= $(RELEASE15_SRC)
BENCH15_DIR   ?= $(RELEASE15_DIR)/bench/$(notdir $(patsubst %/src,%,$(BENCH15_SRC)))
BENCH15_MODEL ?= $(BENCH15_SRC)/macros/fakeregfile_128x64.sv
BENCH15_JOBS  ?= 4
BENCH15_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH15_SIM    = timeout 900 $(POPPY) sim --top gather_engine_tb -nospecify --threads 1 --build-threads 1 --seed 1

release15-bench: $(RELEASE15_DIR)/design.json
	rm -rf $(BENCH15_DIR)
	mkdir -p $(BENCH15_DIR)
	test -f $(BENCH15_SRC)/design.json
	for model in $(BENCH15_MODEL); do test -f $$model || exit 1; done
	python3 eco/design_json.py $(BENCH15_SRC) --limits $(RELEASE15_LIMITS) < $(BENCH15_SRC)/design.json > $(BENCH15_DIR)/design.json
	python3 -c "import json, sys; bench = json.load(open(sys.argv[1]))['bench']; \
	  print('\n'.join(word[6:] for entry in bench['plusargs'] for word in entry.split() if word.startswith('+test=')))" \
	  $(BENCH15_DIR)/design.json > $(BENCH15_DIR)/runs.txt
	test $$(wc -l < $(BENCH15_DIR)/runs.txt) -eq 12
	python3 -c "import json, sys; clocks = {clock['port']: clock['period_ns'] for clock in json.load(open(sys.argv[1]))['clocks']}; \
	  print('+period_ns=%s +fclk_period_ns=%s +rclk_period_ns=%s' % (clocks['mclk'], clocks['fclk'], clocks['rclk']))" \
	  $(BENCH15_DIR)/design.json > $(BENCH15_DIR)/periods.txt
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); cells = sys.argv[3:]; \
	  print('\n'.join(design['files'] + sys.argv[2].split() + ['-v ' + cell for cell in cells] + design['bench']['files'] \
	                  + ['-I ' + folder for folder in design['bench']['inc']]))" \
	  $(BENCH15_DIR)/design.json "$(BENCH15_MODEL)" $(BENCH15_CELLS) > $(BENCH15_DIR)/files.f
	grep -qx "$(BENCH15_SRC)/rtl/waiter_store.sv" $(BENCH15_DIR)/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tools/release15.mk \
	  -j $(BENCH15_JOBS) $$(sed 's|.*|$(BENCH15_DIR)/&.result|' $(BENCH15_DIR)/runs.txt) BENCH15_DIR=$(BENCH15_DIR)
	@echo "sources $(BENCH15_SRC), memory model $(BENCH15_MODEL), clock periods: $$(cat $(BENCH15_DIR)/periods.txt)"
	@for run in $$(cat $(BENCH15_DIR)/runs.txt); do printf '%-12s %s\n' $$run "$$(cat $(BENCH15_DIR)/$$run.result)"; done \
	  | tee $(BENCH15_DIR)/summary.txt
	grep "^FIGURE " $(BENCH15_DIR)/workload.log | tee $(BENCH15_DIR)/figures.txt
	! grep -v " PASS$$" $(BENCH15_DIR)/summary.txt > /dev/null

# A run passes on BENCH PASS as its last line and exit 0, and fails on BENCH FAIL or a failed
# assertion. A run that is missing from its log or cut off is an error.
$(BENCH15_DIR)/%.result:
	log=$(BENCH15_DIR)/$*.log; \
	$(BENCH15_SIM) -f $(BENCH15_DIR)/files.f +test=$* $$(cat $(BENCH15_DIR)/periods.txt) > $$log 2>&1; \
	status=$$?; \
	last=$$(tail -1 $$log); \
	if ! grep -q "^test $* seed [0-9]* period " $$log; then \
	  result="ERROR run $* missing from its log, exit $$status: $$last"; \
	elif [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then result=PASS; \
	elif [ "$${last#BENCH FAIL }" != "$$last" ]; then result="FAIL $${last#BENCH FAIL }"; \
	elif [ $$status -ne 0 ] && grep -qi "^ERROR: .*assert" $$log; then \
	  result="FAIL $$(grep -i -m 1 "^ERROR: .*assert" $$log | cut -c 1-160)"; \
	else result="ERROR exit $$status: $$last"; fi; \
	echo "$$result" > $@

endif
