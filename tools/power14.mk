# RELEASE 1.4 POWER: WORKLOAD DUTY OF THE MEMORY ENABLES
# The workload run of the grade's sources at the grade's periods, with eco/duty_monitor.sv as a
# second top. A first run gives the window (FIGURE power_start_ns and power_end_ns), and a second
# run with the monitor counts, at each edge of each memory clock inside that window, the memory's
# own enables and the enable of the clock gate planned or built for it. Both runs must give the
# same FIGURE lines. DUTY_GATES=1 counts the memory_clock_gate instances of release 1.4's
# sources, DUTY_GATES=0 the gate enables worked out from release 1.3's signals.
POPPY        ?= poppy
DUTY_SRC     ?= $(RELEASE13_SRC)
DUTY_SOURCES ?= $(RELEASE13_DIR)/design.json
DUTY_GATES   ?= 0
DUTY_DIR     ?= $(GRADE_DIR)/duty/$(notdir $(patsubst %/src,%,$(DUTY_SRC)))
DUTY_SEED    ?= 1
DUTY_MODULE  ?= eco/duty_monitor.sv
DUTY_WINDOW  ?=
DUTY_SIGNALS := 40
DUTY_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
DUTY_SIM      = timeout 900 $(POPPY) sim -nospecify --threads 1 --build-threads 1 --seed $(DUTY_SEED)

.PHONY: grade-duty grade-duty-bad

grade-duty: $(GRADE_DIR)/design.json $(DUTY_SOURCES)
	rm -rf $(DUTY_DIR)
	mkdir -p $(DUTY_DIR)

	# sources, gates and periods
	test -f $(DUTY_SRC)/design.json
	gates=$$(cat $(DUTY_SRC)/rtl/*.sv | grep -c "^module memory_clock_gate\b"); \
	if [ "$(DUTY_GATES)" = 1 ] && [ $$gates -eq 0 ]; then echo "DUTY_GATES=1, but $(DUTY_SRC) has no memory_clock_gate"; exit 1; fi; \
	if [ "$(DUTY_GATES)" = 0 ] && [ $$gates -ne 0 ]; then echo "$(DUTY_SRC) has memory clock gates: set DUTY_GATES=1"; exit 1; fi; \
	[ "$(DUTY_GATES)" = 0 ] || [ "$(DUTY_GATES)" = 1 ]
	python3 -c "import json, sys; source = sys.argv[1]; design = json.load(open(source + '/design.json')); cells = sys.argv[2:]; \
	  print('\n'.join([source + '/' + name for name in design['files']] \
	                  + [source + '/macros/fakeregfile_128x64.sv', source + '/macros/fakeram7_256x32.sv'] + ['-v ' + cell for cell in cells] \
	                  + [source + '/' + name for name in design['bench']['files']] + ['-I ' + source + '/' + name for name in design['bench']['inc']]))" \
	  $(DUTY_SRC) $(DUTY_CELLS) > $(DUTY_DIR)/files.f
	grep -qx "$(DUTY_SRC)/tb/gather_engine_tb.sv" $(DUTY_DIR)/files.f
	python3 -c "import json, sys; clocks = {clock['port']: clock['period_ns'] for clock in json.load(open(sys.argv[1]))['clocks']}; \
	  print('+period_ns=%s +fclk_period_ns=%s +rclk_period_ns=%s' % (clocks['mclk'], clocks['fclk'], clocks['rclk']))" \
	  $(GRADE_DIR)/design.json > $(DUTY_DIR)/periods.txt
	grep -qx "+period_ns=[0-9.]* +fclk_period_ns=[0-9.]* +rclk_period_ns=[0-9.]*" $(DUTY_DIR)/periods.txt

	# window run
	$(DUTY_SIM) --top gather_engine_tb -f $(DUTY_DIR)/files.f +test=workload +seed=$(DUTY_SEED) $$(cat $(DUTY_DIR)/periods.txt) \
	  > $(DUTY_DIR)/window.log 2>&1 || { tail -5 $(DUTY_DIR)/window.log; exit 1; }
	test "$$(tail -1 $(DUTY_DIR)/window.log)" = "BENCH PASS"
	grep -q "^test workload seed $(DUTY_SEED) period " $(DUTY_DIR)/window.log
	test $$(grep -c "^FIGURE power_start_ns [0-9][0-9]*$$" $(DUTY_DIR)/window.log) -eq 1
	test $$(grep -c "^FIGURE power_end_ns [0-9][0-9]*$$" $(DUTY_DIR)/window.log) -eq 1
	if [ -n "$(DUTY_WINDOW)" ]; then echo "$(DUTY_WINDOW)"; else \
	  echo "$$(awk '/^FIGURE power_start_ns/ {print $$3}' $(DUTY_DIR)/window.log) $$(awk '/^FIGURE power_end_ns/ {print $$3}' $(DUTY_DIR)/window.log)"; \
	fi > $(DUTY_DIR)/window.txt
	awk 'NF != 2 || $$2 <= $$1 {exit 1}' $(DUTY_DIR)/window.txt

	# duty run
	set -- $$(cat $(DUTY_DIR)/window.txt); \
	$(DUTY_SIM) --top gather_engine_tb --top duty_monitor $(if $(filter 1,$(DUTY_GATES)),-D DUTY_GATES) -f $(DUTY_DIR)/files.f $(DUTY_MODULE) \
	  +test=workload +seed=$(DUTY_SEED) $$(cat $(DUTY_DIR)/periods.txt) +duty_start_ns=$$1 +duty_end_ns=$$2 \
	  > $(DUTY_DIR)/duty.log 2>&1 || { grep -m 5 -i "error" $(DUTY_DIR)/duty.log; tail -3 $(DUTY_DIR)/duty.log; exit 1; }
	test "$$(tail -1 $(DUTY_DIR)/duty.log)" = "BENCH PASS"
	grep "^FIGURE " $(DUTY_DIR)/window.log > $(DUTY_DIR)/figures.txt
	grep "^FIGURE " $(DUTY_DIR)/duty.log | diff $(DUTY_DIR)/figures.txt -
	test $$(grep -c "^DUTY done$$" $(DUTY_DIR)/duty.log) -eq 1

	# table
	awk '/^DUTY signal /,/^DUTY done$$/' $(DUTY_DIR)/duty.log | sed '1d; $$d; s/^DUTY //' > $(DUTY_DIR)/signals.txt
	test $$(wc -l < $(DUTY_DIR)/signals.txt) -eq $(DUTY_SIGNALS)
	! awk 'NF != 7 || $$3 !~ /^[0-9]+$$/ || $$3 == 0 || $$4 !~ /^[0-9]+$$/ || $$4 > $$3 || $$6 != "0" || ($$7 != "-" && $$7 != "0")' \
	  $(DUTY_DIR)/signals.txt | grep .
	{ echo "run: make grade-duty DUTY_SRC=$(DUTY_SRC) DUTY_GATES=$(DUTY_GATES) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  echo "workload seed $(DUTY_SEED), $$(cat $(DUTY_DIR)/periods.txt), window $$(cat $(DUTY_DIR)/window.txt) ns"; \
	  grep "^FIGURE sustained_elements_per_kcycle" $(DUTY_DIR)/figures.txt; \
	  { echo "signal clock counted enabled duty% unknown uncovered"; cat $(DUTY_DIR)/signals.txt; } | column -t; } > $(DUTY_DIR)/duty.txt
	cat $(DUTY_DIR)/duty.txt

# Expected to fail: a monitor that names a signal that is not in the design, the gates asked of
# release 1.3's sources, a window that closes after the run has ended and one without a clock edge.
DUTY_BAD_DIR ?= $(GRADE_DIR)/duty-bad

grade-duty-bad: $(GRADE_DIR)/design.json $(RELEASE13_DIR)/design.json
	rm -rf $(DUTY_BAD_DIR) && mkdir -p $(DUTY_BAD_DIR)
	sed 's/u_bank_pipeline\.table_read;/u_bank_pipeline.table_reed;/' eco/duty_monitor.sv > $(DUTY_BAD_DIR)/missing_signal.sv
	grep -q table_reed $(DUTY_BAD_DIR)/missing_signal.sv
	! $(MAKE) --no-print-directory grade-duty DUTY_SRC=$(RELEASE13_SRC) DUTY_DIR=$(DUTY_BAD_DIR)/missing \
	  DUTY_MODULE=$(DUTY_BAD_DIR)/missing_signal.sv > $(DUTY_BAD_DIR)/missing.log 2>&1
	grep "table_reed is not declared" $(DUTY_BAD_DIR)/missing/duty.log
	! $(MAKE) --no-print-directory grade-duty DUTY_SRC=$(RELEASE13_SRC) DUTY_DIR=$(DUTY_BAD_DIR)/gates DUTY_GATES=1 \
	  > $(DUTY_BAD_DIR)/gates.log 2>&1
	grep "^DUTY_GATES=1, but .* has no memory_clock_gate" $(DUTY_BAD_DIR)/gates.log
	! $(MAKE) --no-print-directory grade-duty DUTY_SRC=$(RELEASE13_SRC) DUTY_DIR=$(DUTY_BAD_DIR)/late \
	  DUTY_WINDOW="100000 200000" > $(DUTY_BAD_DIR)/late.log 2>&1
	grep "DUTY the run ended before the window closed" $(DUTY_BAD_DIR)/late/duty.log
	! $(MAKE) --no-print-directory grade-duty DUTY_SRC=$(RELEASE13_SRC) DUTY_DIR=$(DUTY_BAD_DIR)/empty \
	  DUTY_WINDOW="3000 3000.5" > $(DUTY_BAD_DIR)/empty.log 2>&1
	grep "DUTY no clock edge in the window: 0 mclk" $(DUTY_BAD_DIR)/empty/duty.log
