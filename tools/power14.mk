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

.PHONY: grade-duty grade-duty-bad grade-duty-14

# The same counts on release 1.4's sources, with the built gates.
grade-duty-14: $(RELEASE14_DIR)/design.json
	$(MAKE) --no-print-directory grade-duty DUTY_SRC=$(RELEASE14_SRC) DUTY_SOURCES=$(RELEASE14_DIR)/design.json DUTY_GATES=1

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

# BROKEN COPIES OF THE GRADE'S RTL
# Each copy in COPIES_LIST is the RTL of COPIES_SRC with its patch, which lies beside the list,
# applied. A list row gives the copy, the testbench runs that it must fail (comma-separated, or
# all) and the reason. Each copy goes through its own runs in poppy at the grade's periods, and
# the unbroken RTL through every run that a copy names. The target passes when the unbroken RTL
# passes them all and each copy fails at least one of its runs.
COPIES_SRC     ?= $(RELEASE14_SRC)
COPIES_SOURCES ?= $(RELEASE14_DIR)/design.json
COPIES_LIST    ?= eco/copies_1.4.txt
COPIES_DIR     ?= $(GRADE_DIR)/copies
COPIES_JOBS    ?= 1
COPIES_SIM      = timeout 600 $(POPPY) sim --top gather_engine_tb -nospecify --threads 1 --build-threads 1 --seed 1

.PHONY: grade-copies grade-copies-bad

grade-copies: $(GRADE_DIR)/design.json $(COPIES_SOURCES)
	rm -rf $(COPIES_DIR)
	mkdir -p $(COPIES_DIR)/unbroken

	# list, runs and periods
	test -s $(COPIES_LIST)
	awk 'NR > 1 && NF' $(COPIES_LIST) > $(COPIES_DIR)/list.txt
	test -s $(COPIES_DIR)/list.txt
	! awk 'NF < 3 || $$1 == "unbroken" || $$1 !~ /^[A-Za-z0-9_.]+$$/ || $$2 !~ /^[a-z_]+(,[a-z_]+)*$$/' $(COPIES_DIR)/list.txt | grep .
	! awk '{print $$1}' $(COPIES_DIR)/list.txt | sort | uniq -d | grep .
	python3 -c "import json, sys; bench = json.load(open(sys.argv[1]))['bench']; \
	  print('\n'.join(word[6:] for entry in bench['plusargs'] for word in entry.split() if word.startswith('+test=')))" \
	  $(COPIES_SRC)/design.json > $(COPIES_DIR)/runs.txt
	test -s $(COPIES_DIR)/runs.txt
	while read copy runs reason; do \
	  if [ $$runs = all ]; then cat $(COPIES_DIR)/runs.txt; else echo $$runs | tr ',' '\n'; fi > $(COPIES_DIR)/$$copy.runs; \
	  for run in $$(cat $(COPIES_DIR)/$$copy.runs); do \
	    grep -qx $$run $(COPIES_DIR)/runs.txt || { echo "$$copy: no testbench run $$run"; exit 1; }; \
	  done; \
	done < $(COPIES_DIR)/list.txt
	cat $(COPIES_DIR)/*.runs | sort -u > $(COPIES_DIR)/unbroken.runs
	python3 -c "import json, sys; clocks = {clock['port']: clock['period_ns'] for clock in json.load(open(sys.argv[1]))['clocks']}; \
	  print('+period_ns=%s +fclk_period_ns=%s +rclk_period_ns=%s' % (clocks['mclk'], clocks['fclk'], clocks['rclk']))" \
	  $(GRADE_DIR)/design.json > $(COPIES_DIR)/periods.txt
	python3 -c "import json, sys; source = sys.argv[1]; design = json.load(open(source + '/design.json')); cells = sys.argv[2:]; \
	  print('\n'.join([source + '/' + name for name in design['files']] \
	                  + [source + '/macros/fakeregfile_128x64.sv', source + '/macros/fakeram7_256x32.sv'] + ['-v ' + cell for cell in cells] \
	                  + [source + '/' + name for name in design['bench']['files']] + ['-I ' + source + '/' + name for name in design['bench']['inc']]))" \
	  $(COPIES_SRC) $(DUTY_CELLS) > $(COPIES_DIR)/unbroken/files.f
	grep -q "^$(COPIES_SRC)/rtl/" $(COPIES_DIR)/unbroken/files.f

	# one copy of the RTL for each entry
	@while read copy runs reason; do \
	  patch=$(dir $(COPIES_LIST))$$copy.patch; \
	  mkdir -p $(COPIES_DIR)/$$copy && cp -r $(COPIES_SRC)/rtl $(COPIES_DIR)/$$copy/ || exit 1; \
	  if [ ! -f $$patch ]; then \
	    echo "ERROR no patch $$patch" > $(COPIES_DIR)/$$copy/setup.error; \
	  elif ! patch -d $(COPIES_DIR)/$$copy -p1 --no-backup-if-mismatch -s < $$patch > $(COPIES_DIR)/$$copy/patch.log 2>&1; then \
	    echo "ERROR patch does not apply: $$(head -1 $(COPIES_DIR)/$$copy/patch.log)" > $(COPIES_DIR)/$$copy/setup.error; \
	  elif diff -rq $(COPIES_SRC)/rtl $(COPIES_DIR)/$$copy/rtl > /dev/null; then \
	    echo "ERROR patch changes no RTL file" > $(COPIES_DIR)/$$copy/setup.error; \
	  fi; \
	  sed 's|^$(COPIES_SRC)/rtl/|$(COPIES_DIR)/'$$copy'/rtl/|' $(COPIES_DIR)/unbroken/files.f > $(COPIES_DIR)/$$copy/files.f; \
	done < $(COPIES_DIR)/list.txt

	# runs
	targets=$$(for copy in unbroken $$(awk '{print $$1}' $(COPIES_DIR)/list.txt); do \
	  [ -f $(COPIES_DIR)/$$copy/setup.error ] || sed 's|.*|$(COPIES_DIR)/'$$copy'/&.result|' $(COPIES_DIR)/$$copy.runs; \
	done); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(COPIES_JOBS) $$targets

	# table of copies
	@{ printf '%-28s %-7s %-7s %s\n' copy failed verdict "failed runs, or the error"; \
	  for copy in unbroken $$(awk '{print $$1}' $(COPIES_DIR)/list.txt); do \
	    failed=0; total=0; failed_runs=; error=; \
	    runs=$$(cat $(COPIES_DIR)/$$copy.runs); \
	    if [ -f $(COPIES_DIR)/$$copy/setup.error ]; then error=$$(cat $(COPIES_DIR)/$$copy/setup.error); runs=; fi; \
	    for run in $$runs; do \
	      total=$$((total + 1)); \
	      result=$$(cat $(COPIES_DIR)/$$copy/$$run.result 2>/dev/null || echo "ERROR no result"); \
	      case "$$result" in \
	        PASS) ;; \
	        "FAIL "*) failed=$$((failed + 1)); failed_runs="$$failed_runs $$run" ;; \
	        *) [ -n "$$error" ] || error="$$run: $$result" ;; \
	      esac; \
	    done; \
	    if [ -n "$$error" ]; then verdict=FAIL; message=$$error; \
	    elif [ $$copy = unbroken ] && [ $$failed -eq 0 ]; then verdict=PASS; message=-; \
	    elif [ $$copy = unbroken ]; then verdict=FAIL; message="$$failed_runs"; \
	    elif [ $$failed -gt 0 ]; then verdict=PASS; message="$$failed_runs"; \
	    else verdict=FAIL; message="passes every run that it must fail"; fi; \
	    printf '%-28s %-7s %-7s %s\n' $$copy $$failed/$$total $$verdict "$$message" | cut -c 1-200; \
	  done; } > $(COPIES_DIR)/summary.txt
	@echo "sources $(COPIES_SRC), list $(COPIES_LIST), clock periods: $$(cat $(COPIES_DIR)/periods.txt)"
	@cat $(COPIES_DIR)/summary.txt
	awk 'NR > 1 && $$3 != "PASS" {bad = 1} END {exit bad}' $(COPIES_DIR)/summary.txt
	test $$(awk 'NR > 1' $(COPIES_DIR)/summary.txt | wc -l) -eq $$(( $$(wc -l < $(COPIES_DIR)/list.txt) + 1 ))

# A run counts as failed only on the testbench's own verdict, which includes the RTL's own
# assertions. A run that is missing from its log, at other periods or cut off is an error.
$(COPIES_DIR)/%.result:
	log=$(COPIES_DIR)/$*.log; \
	$(COPIES_SIM) -f $(COPIES_DIR)/$(*D)/files.f +test=$(*F) $$(cat $(COPIES_DIR)/periods.txt) > $$log 2>&1; \
	status=$$?; \
	last=$$(tail -1 $$log); \
	periods=$$(awk '{ for (i = 1; i <= NF; i++) { split($$i, word, "="); value[i] = word[2] } \
	  printf "periods mclk %.4f fclk %.4f rclk %.4f ns", value[1], value[2], value[3] }' $(COPIES_DIR)/periods.txt); \
	if ! grep -q "^test $(*F) seed [0-9]* period " $$log; then \
	  result="ERROR run $(*F) missing from its log, exit $$status: $$last"; \
	elif ! grep -qx "$$periods" $$log; then \
	  result="ERROR run $(*F) not at $$periods, exit $$status: $$last"; \
	elif [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then result=PASS; \
	elif [ "$${last#BENCH FAIL }" != "$$last" ]; then result="FAIL $${last#BENCH FAIL }"; \
	elif [ $$status -ne 0 ] && grep -qi "^ERROR: .*assert" $$log; then \
	  result="FAIL $$(grep -i -m 1 "^ERROR: .*assert" $$log | sed 's|^ERROR: $(COPIES_DIR)/||' | cut -c 1-120)"; \
	else result="ERROR exit $$status: $$last"; fi; \
	echo "$$result" > $@

# Against release 1.3's sources: a copy whose table write leaves out the return term must fail
# the returns and workload runs, and a copy with an RTL assertion that fails while the testbench
# passes must fail smoke, so the target passes. Expected to fail: a copy that changes only
# a comment, a run that the testbench does not have and a patch that does not apply.
COPIES_BAD_DIR ?= $(GRADE_DIR)/copies-bad

grade-copies-bad: $(GRADE_DIR)/design.json $(RELEASE13_DIR)/design.json
	rm -rf $(COPIES_BAD_DIR) && mkdir -p $(COPIES_BAD_DIR)/a/rtl $(COPIES_BAD_DIR)/b/rtl
	cp $(RELEASE13_SRC)/rtl/bank_pipeline.sv $(COPIES_BAD_DIR)/a/rtl/
	sed 's/^      table_write = is_return || do_allocate || do_append;$$/      table_write = do_allocate || do_append;/' \
	  $(RELEASE13_SRC)/rtl/bank_pipeline.sv > $(COPIES_BAD_DIR)/b/rtl/bank_pipeline.sv
	cd $(COPIES_BAD_DIR) && ! diff -u a/rtl/bank_pipeline.sv b/rtl/bank_pipeline.sv > write_without_return.patch
	sed 's/^      assert (!waiter_write || waiter_grant);$$/&\n      assert (!table_write || clearing);/' \
	  $(RELEASE13_SRC)/rtl/bank_pipeline.sv > $(COPIES_BAD_DIR)/b/rtl/bank_pipeline.sv
	cd $(COPIES_BAD_DIR) && ! diff -u a/rtl/bank_pipeline.sv b/rtl/bank_pipeline.sv > assertion_only.patch
	sed 's|^// Bank pipeline with|// The bank pipeline with|' $(RELEASE13_SRC)/rtl/bank_pipeline.sv > $(COPIES_BAD_DIR)/b/rtl/bank_pipeline.sv
	cd $(COPIES_BAD_DIR) && ! diff -u a/rtl/bank_pipeline.sv b/rtl/bank_pipeline.sv > comment_only.patch
	sed 's/table_write = is_return/table_write = is_returning/' $(COPIES_BAD_DIR)/write_without_return.patch > $(COPIES_BAD_DIR)/stale.patch
	printf 'copy runs reason\nwrite_without_return returns,workload table write without the return term\n' > $(COPIES_BAD_DIR)/good.txt
	printf 'assertion_only smoke an assertion that fails at the first table write\n' >> $(COPIES_BAD_DIR)/good.txt
	$(MAKE) --no-print-directory grade-copies COPIES_SRC=$(RELEASE13_SRC) COPIES_SOURCES=$(RELEASE13_DIR)/design.json \
	  COPIES_LIST=$(COPIES_BAD_DIR)/good.txt COPIES_DIR=$(COPIES_BAD_DIR)/good
	grep "ProcAssertFail" $(COPIES_BAD_DIR)/good/assertion_only/smoke.result
	printf 'copy runs reason\ncomment_only all a comment only\n' > $(COPIES_BAD_DIR)/comment.txt
	! $(MAKE) --no-print-directory grade-copies COPIES_SRC=$(RELEASE13_SRC) COPIES_SOURCES=$(RELEASE13_DIR)/design.json \
	  COPIES_LIST=$(COPIES_BAD_DIR)/comment.txt COPIES_DIR=$(COPIES_BAD_DIR)/comment
	grep -E "^comment_only +0/12 +FAIL +passes every run that it must fail" $(COPIES_BAD_DIR)/comment/summary.txt
	printf 'copy runs reason\nwrite_without_return returns,flush table write without the return term\n' > $(COPIES_BAD_DIR)/run.txt
	! $(MAKE) --no-print-directory grade-copies COPIES_SRC=$(RELEASE13_SRC) COPIES_SOURCES=$(RELEASE13_DIR)/design.json \
	  COPIES_LIST=$(COPIES_BAD_DIR)/run.txt COPIES_DIR=$(COPIES_BAD_DIR)/run > $(COPIES_BAD_DIR)/run.log 2>&1
	grep -x "write_without_return: no testbench run flush" $(COPIES_BAD_DIR)/run.log
	printf 'copy runs reason\nstale returns a patch that does not apply\n' > $(COPIES_BAD_DIR)/stale.txt
	! $(MAKE) --no-print-directory grade-copies COPIES_SRC=$(RELEASE13_SRC) COPIES_SOURCES=$(RELEASE13_DIR)/design.json \
	  COPIES_LIST=$(COPIES_BAD_DIR)/stale.txt COPIES_DIR=$(COPIES_BAD_DIR)/stale
	grep -E "^stale +0/0 +FAIL +ERROR patch does not apply" $(COPIES_BAD_DIR)/stale/summary.txt
