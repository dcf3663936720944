# BROKEN IDLE COPIES
# Each copy in the lists of IDLE_LISTS is the RTL of IDLE_SRC with its patch applied, which
# breaks STATUS.idle or the ID. A copy's patch lies beside its list, and copies named in
# IDLE_SKIP are left out. Every testbench run goes in poppy on every copy and on the unbroken
# RTL. The target passes when the unbroken RTL passes every run and each copy does what its list
# entry says: fail at least one run, or pass every run as a known miss.
POPPY          ?= poppy
IDLE_LISTS     ?= tests/cases/idle_copies.txt
IDLE_SKIP      ?=
IDLE_SRC       ?= $(RELEASE_SRC)
IDLE_SOURCES   ?= $(RELEASE_DIR)/design.json
IDLE_REFERENCE ?= release-1.1
IDLE_DIR       ?= $(RELEASE_DIR)/idle
IDLE_CELLS     := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# Clock periods of every run, in ns
PERIOD_NS      ?= 1.0
FCLK_PERIOD_NS ?= 0.8333
RCLK_PERIOD_NS ?= 10.0

# A run keeps about two cores busy although it is given one thread to build and one to simulate,
# so one run at a time by default.
IDLE_JOBS      ?= 1
IDLE_SIM = timeout 600 $(POPPY) sim --top gather_engine_tb -nospecify --threads 1 --build-threads 1 --seed 1

.PHONY: idle-copies idle-copies-bad

idle-copies: $(IDLE_SOURCES)
	rm -rf $(IDLE_DIR)
	mkdir -p $(IDLE_DIR)/$(IDLE_REFERENCE)

	# lists and runs
	test -n "$(strip $(IDLE_LISTS))"
	for list in $(IDLE_LISTS); do \
	  test -s $$list || { echo "no list $$list"; exit 1; }; \
	  awk -v skip=" $(strip $(IDLE_SKIP)) " -v folder=$$(dirname $$list) -v rows=$(IDLE_DIR)/list.txt \
	    'NR > 1 && NF && index(skip, " " $$1 " ") == 0 { print >> rows; print $$1, folder "/" $$1 ".patch" }' $$list; \
	done > $(IDLE_DIR)/patches.txt
	for copy in $(IDLE_SKIP); do \
	  awk -v copy=$$copy 'FNR > 1 && $$1 == copy { found = 1 } END { exit !found }' $(IDLE_LISTS) || { echo "$$copy is in no list"; exit 1; }; \
	done
	test -s $(IDLE_DIR)/list.txt
	! awk '($$2 != "fail" && $$2 != "pass") || $$1 == "$(IDLE_REFERENCE)" || $$1 !~ /^[A-Za-z0-9_.]+$$/' $(IDLE_DIR)/list.txt | grep .
	! awk '{print $$1}' $(IDLE_DIR)/list.txt | sort | uniq -d | grep .
	python3 -c "import json, sys; bench = json.load(open(sys.argv[1]))['bench']; \
	  print('\n'.join(word[6:] for entry in bench['plusargs'] for word in entry.split() if word.startswith('+test=')))" \
	  $(IDLE_SRC)/design.json > $(IDLE_DIR)/runs.txt
	test -s $(IDLE_DIR)/runs.txt
	python3 -c "import json, sys; source = sys.argv[1]; design = json.load(open(source + '/design.json')); cells = sys.argv[2:]; \
	  print('\n'.join([source + '/' + name for name in design['files']] \
	                  + [source + '/macros/fakeregfile_128x64.sv', source + '/macros/fakeram7_256x32.sv'] + ['-v ' + cell for cell in cells] \
	                  + [source + '/' + name for name in design['bench']['files']] + ['-I ' + source + '/' + name for name in design['bench']['inc']]))" \
	  $(IDLE_SRC) $(IDLE_CELLS) > $(IDLE_DIR)/$(IDLE_REFERENCE)/files.f
	grep -q "^$(IDLE_SRC)/rtl/" $(IDLE_DIR)/$(IDLE_REFERENCE)/files.f

	# one copy of the RTL for each entry
	@while read copy expect reason; do \
	  patch=$$(awk -v copy=$$copy '$$1 == copy {print $$2}' $(IDLE_DIR)/patches.txt); \
	  mkdir -p $(IDLE_DIR)/$$copy && cp -r $(IDLE_SRC)/rtl $(IDLE_DIR)/$$copy/ || exit 1; \
	  if [ ! -f "$$patch" ]; then \
	    echo "ERROR no patch $$patch" > $(IDLE_DIR)/$$copy/setup.error; \
	  elif ! patch -d $(IDLE_DIR)/$$copy -p1 --no-backup-if-mismatch -s < $$patch > $(IDLE_DIR)/$$copy/patch.log 2>&1; then \
	    echo "ERROR patch does not apply: $$(head -1 $(IDLE_DIR)/$$copy/patch.log)" > $(IDLE_DIR)/$$copy/setup.error; \
	  fi; \
	  sed 's|^$(IDLE_SRC)/rtl/|$(IDLE_DIR)/'$$copy'/rtl/|' $(IDLE_DIR)/$(IDLE_REFERENCE)/files.f > $(IDLE_DIR)/$$copy/files.f; \
	done < $(IDLE_DIR)/list.txt

	# every run on every copy
	targets=$$(for copy in $(IDLE_REFERENCE) $$(awk '{print $$1}' $(IDLE_DIR)/list.txt); do \
	  [ -f $(IDLE_DIR)/$$copy/setup.error ] || sed 's|.*|$(IDLE_DIR)/'$$copy'/&.result|' $(IDLE_DIR)/runs.txt; \
	done); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(IDLE_JOBS) $$targets

	# table of copies
	@{ printf '%-26s %-6s %-12s %-6s %-7s %s\n' copy expect "first fail" failed verdict "first failure"; \
	  { echo "$(IDLE_REFERENCE) pass unbroken"; cat $(IDLE_DIR)/list.txt; } | while read copy expect reason; do \
	    first=-; failed=0; total=0; message=; error=; failed_runs=; \
	    runs=$$(cat $(IDLE_DIR)/runs.txt); \
	    if [ -f $(IDLE_DIR)/$$copy/setup.error ]; then error=$$(cat $(IDLE_DIR)/$$copy/setup.error); runs=; fi; \
	    for run in $$runs; do \
	      total=$$((total + 1)); \
	      result=$$(cat $(IDLE_DIR)/$$copy/$$run.result 2>/dev/null || echo "ERROR no result"); \
	      case "$$result" in \
	        PASS) ;; \
	        "FAIL "*) failed=$$((failed + 1)); failed_runs="$$failed_runs $$run"; \
	                  if [ "$$first" = - ]; then first=$$run; message=$${result#FAIL }; fi ;; \
	        *) [ -n "$$error" ] || error="$$run: $$result" ;; \
	      esac; \
	    done; \
	    if [ -n "$$error" ]; then verdict=FAIL; message=$$error; \
	    elif [ $$expect = fail ] && [ $$failed -gt 0 ]; then verdict=PASS; \
	    elif [ $$expect = pass ] && [ $$failed -eq 0 ]; then verdict=PASS; \
	    elif [ $$expect = fail ]; then verdict=FAIL; message="passes every run"; \
	    elif [ $$copy = $(IDLE_REFERENCE) ]; then verdict=FAIL; \
	    else verdict=FAIL; message="expected to pass every run, so the list is out of date: $$message"; fi; \
	    if [ $$copy != $(IDLE_REFERENCE) ] && [ $$expect = pass ] && [ $$verdict = PASS ]; then message="known miss, passes every run"; fi; \
	    printf '%-26s %-6s %-12s %-6s %-7s %s\n' $$copy $$expect $$first $$failed/$$total $$verdict "$$message" | cut -c 1-180; \
	    printf '%-26s%s\n' $$copy "$${failed_runs:- -}" >> $(IDLE_DIR)/failed_runs.txt; \
	  done; } > $(IDLE_DIR)/summary.txt
	@echo "clock periods: mclk $(PERIOD_NS) ns, fclk $(FCLK_PERIOD_NS) ns, rclk $(RCLK_PERIOD_NS) ns"
	@cat $(IDLE_DIR)/summary.txt
	@echo "failed runs of each copy"
	@cat $(IDLE_DIR)/failed_runs.txt
	awk 'NR > 1 && $$5 != "PASS" {bad = 1} END {exit bad}' $(IDLE_DIR)/summary.txt
	test $$(awk 'NR > 1' $(IDLE_DIR)/summary.txt | wc -l) -eq $$(( $$(wc -l < $(IDLE_DIR)/list.txt) + 1 ))

# A run counts as failed only on the testbench's own verdict. A run that is missing from its log,
# at other clock periods, cut off or otherwise unparsed is an error, and fails the target.
$(IDLE_DIR)/%.result:
	log=$(IDLE_DIR)/$*.log; \
	$(IDLE_SIM) -f $(IDLE_DIR)/$(*D)/files.f +test=$(*F) \
	  +period_ns=$(PERIOD_NS) +fclk_period_ns=$(FCLK_PERIOD_NS) +rclk_period_ns=$(RCLK_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	last=$$(tail -1 $$log); \
	periods=$$(printf 'periods mclk %.4f fclk %.4f rclk %.4f ns' $(PERIOD_NS) $(FCLK_PERIOD_NS) $(RCLK_PERIOD_NS)); \
	if ! grep -q "^test $(*F) seed [0-9]* period $$(printf '%.4f' $(PERIOD_NS)) ns$$" $$log; then \
	  result="ERROR run $(*F) at $(PERIOD_NS) ns missing from its log, exit $$status: $$last"; \
	elif ! grep -qx "$$periods" $$log; then \
	  result="ERROR run $(*F) not at $$periods, exit $$status: $$last"; \
	elif [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then result=PASS; \
	elif [ "$${last#BENCH FAIL }" != "$$last" ]; then result="FAIL $${last#BENCH FAIL }"; \
	else result="ERROR exit $$status: $$last"; fi; \
	echo "$$result" > $@

# Expected to fail: a copy that changes only a comment passes every run.
idle-copies-bad: $(IDLE_SOURCES)
	rm -rf $(IDLE_DIR)-bad && mkdir -p $(IDLE_DIR)-bad
	printf 'copy expect reason\nidle_comment_only fail changes a comment only\n' > $(IDLE_DIR)-bad/list.txt
	cp tests/cases/idle_comment_only.patch $(IDLE_DIR)-bad/
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) idle-copies \
	  IDLE_LISTS=$(IDLE_DIR)-bad/list.txt IDLE_SKIP= IDLE_DIR=$(IDLE_DIR)-bad/run
	grep -E "^$(IDLE_REFERENCE) +pass +- +0/[1-9][0-9]* +PASS" $(IDLE_DIR)-bad/run/summary.txt
	grep -E "^idle_comment_only +fail +- +0/[1-9][0-9]* +FAIL +passes every run" $(IDLE_DIR)-bad/run/summary.txt
