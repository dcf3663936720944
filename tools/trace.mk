# THROUGHPUT TRACE
# The workload run at the grade's periods with eco/throughput_trace.sv bound into the design. A
# first run gives the sustained phase (FIGURE power_start_ns and power_end_ns), and a second run
# with the trace counts inside it. Both runs must give the same FIGURE lines. TRACE_LEVEL picks
# the sources: the grade (release 1.4), the derivative with the second port alone (release 1.5
# with eco/second_port_only_1.5.patch), or the derivative with the line register turn-around
# (release 1.5).
ifndef RELEASE15_SRC
include tools/release15.mk
endif

POPPY        ?= poppy
TRACE_LEVEL  ?= grade
TRACE_SEED   ?= 1
TRACE_MODULE ?= eco/throughput_trace.sv
TRACE_WINDOW ?=
TRACE_ROOT   ?= $(BUILD)/throughput-trace
TRACE_DIR    ?= $(TRACE_ROOT)/$(TRACE_LEVEL)
TRACE_LEVELS := grade second-port turn-around
TRACE_CELLS  := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

TRACE_SOURCES_grade       := $(RELEASE14_DIR)/design.json
TRACE_SOURCES_second-port := $(RELEASE15_DIR)/design.json
TRACE_SOURCES_turn-around := $(RELEASE15_DIR)/design.json
TRACE_SRC_grade           := $(RELEASE14_SRC)
TRACE_SRC_second-port     := $(TRACE_DIR)/src
TRACE_SRC_turn-around     := $(RELEASE15_SRC)
TRACE_DEFINES_second-port := -D TRACE_REPEATED_READ
TRACE_DEFINES_turn-around := -D TRACE_REPEATED_READ
TRACE_SRC                  = $(TRACE_SRC_$(TRACE_LEVEL))

TRACE_SIM    = timeout 900 $(POPPY) sim -nospecify --threads 1 --build-threads 1 --seed $(TRACE_SEED) --top gather_engine_tb \
  $(TRACE_DEFINES_$(TRACE_LEVEL)) -f $(TRACE_DIR)/files.f $(TRACE_MODULE)

.PHONY: throughput-trace throughput-trace-levels throughput-trace-bad

throughput-trace: $(GRADE_DIR)/design.json $(TRACE_SOURCES_$(TRACE_LEVEL))
	@if [ -z "$(TRACE_SRC)" ]; then echo "TRACE_LEVEL $(TRACE_LEVEL) is none of: $(TRACE_LEVELS)"; exit 1; fi
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)

	# sources and periods
	if [ "$(TRACE_LEVEL)" = second-port ]; then \
	  cp -r $(RELEASE15_SRC) $(TRACE_DIR)/src && \
	  patch -d $(TRACE_DIR)/src -p1 --no-backup-if-mismatch -s < eco/second_port_only_1.5.patch; \
	fi
	test -f $(TRACE_SRC)/design.json
	python3 -c "import json, sys; source = sys.argv[1]; design = json.load(open(source + '/design.json')); cells = sys.argv[2:]; \
	  print('\n'.join([source + '/' + name for name in design['files']] \
	                  + [source + '/macros/' + macro + '.sv' for macro in design['macros']] + ['-v ' + cell for cell in cells] \
	                  + [source + '/' + name for name in design['bench']['files']] + ['-I ' + source + '/' + name for name in design['bench']['inc']]))" \
	  $(TRACE_SRC) $(TRACE_CELLS) > $(TRACE_DIR)/files.f
	grep -qx "$(TRACE_SRC)/tb/gather_engine_tb.sv" $(TRACE_DIR)/files.f
	python3 -c "import json, sys; clocks = {clock['port']: clock['period_ns'] for clock in json.load(open(sys.argv[1]))['clocks']}; \
	  print('+period_ns=%s +fclk_period_ns=%s +rclk_period_ns=%s' % (clocks['mclk'], clocks['fclk'], clocks['rclk']))" \
	  $(GRADE_DIR)/design.json > $(TRACE_DIR)/periods.txt
	grep -qx "+period_ns=[0-9.]* +fclk_period_ns=[0-9.]* +rclk_period_ns=[0-9.]*" $(TRACE_DIR)/periods.txt

	# window run
	$(TRACE_SIM) +test=workload +seed=$(TRACE_SEED) $$(cat $(TRACE_DIR)/periods.txt) \
	  > $(TRACE_DIR)/window.log 2>&1 || { tail -5 $(TRACE_DIR)/window.log; exit 1; }
	grep -q "^TRACE no window, nothing counted$$" $(TRACE_DIR)/window.log
	test "$$(tail -1 $(TRACE_DIR)/window.log)" = "BENCH PASS"
	grep -q "^test workload seed $(TRACE_SEED) period " $(TRACE_DIR)/window.log
	test $$(grep -c "^FIGURE power_start_ns [0-9][0-9]*$$" $(TRACE_DIR)/window.log) -eq 1
	test $$(grep -c "^FIGURE power_end_ns [0-9][0-9]*$$" $(TRACE_DIR)/window.log) -eq 1
	if [ -n "$(TRACE_WINDOW)" ]; then echo "$(TRACE_WINDOW)"; else \
	  echo "$$(awk '/^FIGURE power_start_ns/ {print $$3}' $(TRACE_DIR)/window.log) $$(awk '/^FIGURE power_end_ns/ {print $$3}' $(TRACE_DIR)/window.log)"; \
	fi > $(TRACE_DIR)/window.txt
	awk 'NF != 2 || $$2 <= $$1 {exit 1}' $(TRACE_DIR)/window.txt

	# trace run
	set -- $$(cat $(TRACE_DIR)/window.txt); \
	$(TRACE_SIM) +test=workload +seed=$(TRACE_SEED) $$(cat $(TRACE_DIR)/periods.txt) +trace_start_ns=$$1 +trace_end_ns=$$2 \
	  > $(TRACE_DIR)/trace.log 2>&1 || { grep -m 5 -i "error" $(TRACE_DIR)/trace.log; tail -3 $(TRACE_DIR)/trace.log; exit 1; }
	test "$$(tail -1 $(TRACE_DIR)/trace.log)" = "BENCH PASS"
	grep "^FIGURE " $(TRACE_DIR)/window.log > $(TRACE_DIR)/figures.txt
	grep "^FIGURE " $(TRACE_DIR)/trace.log | diff $(TRACE_DIR)/figures.txt -
	test $$(grep -c "^TRACE done$$" $(TRACE_DIR)/trace.log) -eq 1
	! grep -i "^ERROR\|TRACE at the end of the window" $(TRACE_DIR)/trace.log

	# table
	sed -n '/^TRACE cycles /,/^TRACE done$$/p' $(TRACE_DIR)/trace.log | sed '$$d; s/^TRACE //' > $(TRACE_DIR)/counts.txt
	test $$(wc -l < $(TRACE_DIR)/counts.txt) -eq 28
	test "$$(awk '$$1 == "sustained_elements_per_kcycle" {print $$2}' $(TRACE_DIR)/counts.txt)" \
	  = "$$(awk '$$2 == "sustained_elements_per_kcycle" {print $$3}' $(TRACE_DIR)/figures.txt)"
	{ echo "run: make throughput-trace TRACE_LEVEL=$(TRACE_LEVEL) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  echo "sources $(TRACE_SRC), workload seed $(TRACE_SEED), $$(cat $(TRACE_DIR)/periods.txt), window $$(cat $(TRACE_DIR)/window.txt) ns"; \
	  grep -v "^kind\|^bank\|^walker" $(TRACE_DIR)/counts.txt | column -t; echo; \
	  grep "^kind" $(TRACE_DIR)/counts.txt | sed "1s/^kind /kind - /" | column -t; echo; \
	  grep "^bank" $(TRACE_DIR)/counts.txt | sed "1s/^bank /bank - /" | column -t; echo; \
	  grep "^walker" $(TRACE_DIR)/counts.txt | sed "1s/^walker /walker - /" | column -t; } > $(TRACE_DIR)/trace.txt
	cat $(TRACE_DIR)/trace.txt

# Every level in turn, then their main figures side by side.
throughput-trace-levels:
	for level in $(TRACE_LEVELS); do \
	  $(MAKE) --no-print-directory throughput-trace TRACE_LEVEL=$$level || exit 1; \
	done
	python3 eco/trace_table.py $(foreach level,$(TRACE_LEVELS),$(level)=$(TRACE_ROOT)/$(level)/counts.txt) \
	  | tee $(TRACE_ROOT)/levels.txt

# Expected to fail: a window that closes after the run has ended, and the repeated-read counter
# asked of the grade, whose walker has no repeated read.
TRACE_BAD_DIR ?= $(TRACE_ROOT)/bad

throughput-trace-bad: $(GRADE_DIR)/design.json $(RELEASE14_DIR)/design.json
	rm -rf $(TRACE_BAD_DIR) && mkdir -p $(TRACE_BAD_DIR)
	! $(MAKE) --no-print-directory throughput-trace TRACE_LEVEL=grade TRACE_DIR=$(TRACE_BAD_DIR)/late \
	  TRACE_WINDOW="1000 100000" > $(TRACE_BAD_DIR)/late.log 2>&1
	grep "TRACE the run ended before the window closed" $(TRACE_BAD_DIR)/late/trace.log
	! $(MAKE) --no-print-directory throughput-trace TRACE_LEVEL=grade TRACE_DIR=$(TRACE_BAD_DIR)/repeat \
	  TRACE_DEFINES_grade="-D TRACE_REPEATED_READ" > $(TRACE_BAD_DIR)/repeat.log 2>&1
	grep "walk_drop is not declared" $(TRACE_BAD_DIR)/repeat/window.log
