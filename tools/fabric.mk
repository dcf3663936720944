# FABRIC MARGIN
# The workload run of the release 1.4 sources and testbench at the DDR5-8800 grade's periods, with a fabric
# that leaves FABRIC_GAP percent of its free fclk cycles without an index beat and raises
# fab_out_ready in FABRIC_READY percent of fclk cycles. The testbench stays as it is: a second
# top, tests/cases/fabric_margin.sv, sets the rates of its driver and monitor at time zero and
# prints what the fabric did while the peaks were counted. The control run leaves the rates alone.
POPPY          ?= poppy
FABRIC_DIR     ?= $(BUILD)/fabric
FABRIC_SOURCES ?= $(RELEASE14_DIR)
FABRIC_SRC     ?= $(FABRIC_SOURCES)/src
FABRIC_SEEDS   ?= 1 2 3 4
FABRIC_GAP     ?= 5
FABRIC_READY   ?= 95
FABRIC_MCLK_NS ?= 0.909
FABRIC_FCLK_NS ?= 0.8333
FABRIC_RCLK_NS ?= 10.0
FABRIC_MODULE  := tests/cases/fabric_margin.sv
FABRIC_RUNS    ?= control-seed1 $(addprefix rate-seed,$(FABRIC_SEEDS))
FABRIC_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# Both peak goals, per 1,000 mclk cycles
FABRIC_PEAK ?= 2000

# A measured rate may differ from the one set by this many points, about four standard
# deviations of a 95% draw over the 250 to 400 fclk cycles of a peak phase.
FABRIC_RATE_TOLERANCE ?= 5

# Each run keeps about two cores busy, so two jobs keep to four.
FABRIC_JOBS ?= 2
FABRIC_SIM   = timeout 300 $(POPPY) sim --top gather_engine_tb --top fabric_margin -nospecify --threads 1 --build-threads 1
FABRIC_ARGS  = +test=workload +period_ns=$(FABRIC_MCLK_NS) +fclk_period_ns=$(FABRIC_FCLK_NS) +rclk_period_ns=$(FABRIC_RCLK_NS)

.PHONY: fabric-margin fabric-margin-summary fabric-margin-bad

fabric-margin: $(FABRIC_SOURCES)/design.json
	test -n "$(strip $(FABRIC_RUNS))"
	rm -rf $(FABRIC_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FABRIC_DIR)/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FABRIC_JOBS) \
	  $(addprefix $(FABRIC_DIR)/,$(addsuffix .result,$(FABRIC_RUNS)))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fabric-margin-summary

$(FABRIC_DIR)/files.f: $(FABRIC_SOURCES)/design.json
	mkdir -p $(dir $@)
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); cells = sys.argv[4:]; \
	  print('\n'.join(design['files'] + sys.argv[2:4] + ['-v ' + cell for cell in cells] + design['bench']['files'] \
	                  + ['-I ' + folder for folder in design['bench']['inc']]))" \
	  $(FABRIC_SOURCES)/design.json $(FABRIC_SRC)/macros/fakeregfile_128x64.sv $(FABRIC_SRC)/macros/fakeram7_256x32.sv \
	  $(FABRIC_CELLS) > $@
	grep -q "^$(FABRIC_SRC)/tb/gather_engine_tb.sv$$" $@

# RUNS
# rate-seedN sets both rates, control-seedN sets neither. The seed goes to the testbench and to
# the simulator, which seeds the driver's and the monitor's draws. Logs are kept after judgement.
.PRECIOUS: $(FABRIC_DIR)/%.log
$(FABRIC_DIR)/%.log: | $(FABRIC_DIR)/files.f
	seed=$(lastword $(subst -seed, ,$*)); \
	case $* in \
	  rate-seed*) rates="+fabric_gap_percent=$(FABRIC_GAP) +fabric_ready_percent=$(FABRIC_READY)" ;; \
	  control-seed*) rates= ;; \
	  *) echo "unknown run $*"; exit 1 ;; \
	esac; \
	$(FABRIC_SIM) --seed $$seed -f $(FABRIC_DIR)/files.f $(FABRIC_MODULE) $(FABRIC_ARGS) +seed=$$seed $$rates \
	  > $@ 2>&1; \
	echo "exit $$?" > $(FABRIC_DIR)/$*.exit

# JUDGEMENT
# Every line that the judgement needs is read from the log, and a missing, repeated or unparsed
# one fails the run, as do a run at other periods, rates or seed, a simulator exit other than 0
# and a last line other than BENCH PASS.
$(FABRIC_DIR)/%.result: $(FABRIC_DIR)/%.log
	log=$<; \
	seed=$(lastword $(subst -seed, ,$*)); \
	case $* in rate-seed*) gap=$(FABRIC_GAP); ready=$(FABRIC_READY) ;; *) gap=0; ready=100 ;; esac; \
	set -- $$(awk ' \
	  BEGIN { seed = gap = ready = offered = taken = ns = drain = "-"; peak_in = peak_out = "missing"; count_in = count_out = 0 } \
	  /^test workload seed [0-9]+ period / { seed = $$4 } \
	  /^FABRIC rates gap_percent [0-9]+ ready_percent [0-9]+$$/ { gap = $$4; ready = $$6 } \
	  /^FABRIC peak in, from the first refused beat: / { offered = $$NF; gsub(/[()%]/, "", offered) } \
	  /^FABRIC peak out: / { for (i = 1; i < NF; i++) if ($$i == "fab_out_ready") { taken = $$(i + 3); gsub(/[()%,]/, "", taken) } } \
	  /^workload: [0-9]+ indices taken in [0-9.]+ ns / { ns = $$6 } \
	  /^\[[0-9]+\] workload peak done after [0-9]+ mclk cycles$$/ { drain = $$6 } \
	  /^FIGURE peak_indices_per_kcycle/ { count_in++; peak_in = (NF == 3 && $$3 ~ /^[0-9]+$$/) ? $$3 : "unparsed" } \
	  /^FIGURE peak_elements_per_kcycle/ { count_out++; peak_out = (NF == 3 && $$3 ~ /^[0-9]+$$/) ? $$3 : "unparsed" } \
	  END { if (count_in > 1) peak_in = "repeated"; if (count_out > 1) peak_out = "repeated"; \
	        print seed, gap, ready, offered, taken, ns, drain, peak_in, peak_out }' $$log); \
	seen_seed=$$1; seen_gap=$$2; seen_ready=$$3; offered=$$4; taken=$$5; ns=$$6; drain=$$7; peak_in=$$8; peak_out=$$9; \
	status=$$(cat $(FABRIC_DIR)/$*.exit 2>/dev/null || echo "exit unknown"); \
	last=$$(tail -1 $$log); \
	periods=$$(printf 'periods mclk %.4f fclk %.4f rclk %.4f ns' $(FABRIC_MCLK_NS) $(FABRIC_FCLK_NS) $(FABRIC_RCLK_NS)); \
	within() { awk -v seen="$$1" -v set="$$2" -v tolerance=$(FABRIC_RATE_TOLERANCE) \
	  'BEGIN { exit !(seen ~ /^[0-9.]+$$/ && seen - set <= tolerance && set - seen <= tolerance) }'; }; \
	failures=; \
	fail() { failures="$${failures:+$$failures; }$$1"; }; \
	[ "$$status" = "exit 0" ] || fail "simulator $$status"; \
	[ "$$last" = "BENCH PASS" ] || fail "last line: $$(echo $$last | cut -c 1-80)"; \
	[ "$$seen_seed" = "$$seed" ] || fail "run at seed $$seen_seed, not $$seed"; \
	grep -qx "$$periods" $$log || fail "not run at $$periods"; \
	[ "$$seen_gap $$seen_ready" = "$$gap $$ready" ] || fail "rates $$seen_gap and $$seen_ready, not $$gap and $$ready"; \
	within "$$offered" $$((100 - gap)) || fail "index beats offered in $$offered% of free cycles, not $$((100 - gap))%"; \
	within "$$taken" $$ready || fail "fab_out_ready in $$taken% of cycles, not $$ready%"; \
	for figure in peak_indices_per_kcycle:$$peak_in peak_elements_per_kcycle:$$peak_out; do \
	  value=$${figure#*:}; \
	  case $$value in \
	    *[!0-9]*) fail "FIGURE $${figure%%:*} $$value" ;; \
	    *) [ $$value -ge $(FABRIC_PEAK) ] || fail "$${figure%%:*} $$value below $(FABRIC_PEAK)" ;; \
	  esac; \
	done; \
	printf '%-15s %-4s %-3s %-5s %-8s %-7s %-6s %-9s %-7s %-8s %s\n' $* $$seed $$seen_gap $$seen_ready $$offered $$taken \
	  $$ns $$drain $$peak_in $$peak_out "$${failures:-PASS}" > $@

fabric-margin-summary:
	@echo "clock periods: mclk $(FABRIC_MCLK_NS) ns, fclk $(FABRIC_FCLK_NS) ns, rclk $(FABRIC_RCLK_NS) ns"
	@{ printf '%-15s %-4s %-3s %-5s %-8s %-7s %-6s %-9s %-7s %-8s %s\n' run seed gap ready offered% ready% in_ns \
	    out_mclk peak_in peak_out verdict; \
	  for run in $(FABRIC_RUNS); do \
	    cat $(FABRIC_DIR)/$$run.result 2>/dev/null || printf '%-15s %s\n' $$run "no result"; \
	  done; } > $(FABRIC_DIR)/summary.txt
	@cat $(FABRIC_DIR)/summary.txt
	@awk 'NR > 1 && $$NF != "PASS" { bad = 1 } END { exit bad }' $(FABRIC_DIR)/summary.txt
	@test $$(awk 'NR > 1' $(FABRIC_DIR)/summary.txt | wc -l) -eq $(words $(FABRIC_RUNS))

# Expected to fail: a fabric at 50% on both ports, whose peaks fall short, and the control's log
# with its peak_elements_per_kcycle line taken out.
FABRIC_BAD_DIR ?= $(FABRIC_DIR)-bad

fabric-margin-bad: $(FABRIC_SOURCES)/design.json
	rm -rf $(FABRIC_BAD_DIR) && mkdir -p $(FABRIC_BAD_DIR)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fabric-margin FABRIC_DIR=$(FABRIC_BAD_DIR)/rates \
	  FABRIC_GAP=50 FABRIC_READY=50 FABRIC_SEEDS=1
	grep -E "^control-seed1 +1 +0 +100 .* PASS$$" $(FABRIC_BAD_DIR)/rates/summary.txt
	grep -E "^rate-seed1 +1 +50 +50 .*peak_indices_per_kcycle [0-9]+ below $(FABRIC_PEAK)" $(FABRIC_BAD_DIR)/rates/summary.txt
	grep -E "^rate-seed1 +1 +50 +50 .*peak_elements_per_kcycle [0-9]+ below $(FABRIC_PEAK)" $(FABRIC_BAD_DIR)/rates/summary.txt
	mkdir -p $(FABRIC_BAD_DIR)/figure
	cp $(FABRIC_BAD_DIR)/rates/files.f $(FABRIC_BAD_DIR)/rates/control-seed1.exit $(FABRIC_BAD_DIR)/figure/
	grep -q "^FIGURE peak_elements_per_kcycle " $(FABRIC_BAD_DIR)/rates/control-seed1.log
	grep -v "^FIGURE peak_elements_per_kcycle " $(FABRIC_BAD_DIR)/rates/control-seed1.log > $(FABRIC_BAD_DIR)/figure/control-seed1.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FABRIC_BAD_DIR)/figure/control-seed1.result \
	  fabric-margin-summary FABRIC_DIR=$(FABRIC_BAD_DIR)/figure FABRIC_RUNS=control-seed1
	grep -E "^control-seed1 +1 +0 +100 .* missing +FIGURE peak_elements_per_kcycle missing$$" $(FABRIC_BAD_DIR)/figure/summary.txt
