# BROKEN IDLE COPIES
# Each copy in IDLE_LIST is the release 1.1 RTL with its patch from tests/cases applied, which
# breaks STATUS.idle or the ID. Every testbench run goes in poppy on every copy and on the
# unbroken RTL. The target passes when the unbroken RTL passes every run and each copy does what
# its list entry says: fail at least one run, or pass every run as a known miss.
POPPY          ?= poppy
IDLE_LIST      ?= tests/cases/idle_copies.txt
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

idle-copies: $(RELEASE_DIR)/design.json
	rm -rf $(IDLE_DIR)
	mkdir -p $(IDLE_DIR)/release-1.1

	# list and runs
	awk 'NR > 1 && NF' $(IDLE_LIST) > $(IDLE_DIR)/list.txt
	test -s $(IDLE_DIR)/list.txt
	! awk '($$2 != "fail" && $$2 != "pass") || $$1 == "release-1.1" || $$1 !~ /^[A-Za-z0-9_]+$$/' $(IDLE_DIR)/list.txt | grep .
	! awk '{print $$1}' $(IDLE_DIR)/list.txt | sort | uniq -d | grep .
	python3 -c "import json, sys; bench = json.load(open(sys.argv[1]))['bench']; \
	  print('\n'.join(word[6:] for entry in bench['plusargs'] for word in entry.split() if word.startswith('+test=')))" \
	  $(RELEASE_DIR)/design.json > $(IDLE_DIR)/runs.txt
	test -s $(IDLE_DIR)/runs.txt
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); cells = sys.argv[4:]; \
	  print('\n'.join(design['files'] + sys.argv[2:4] + ['-v ' + cell for cell in cells] + design['bench']['files'] \
	                  + ['-I ' + folder for folder in design['bench']['inc']]))" \
	  $(RELEASE_DIR)/design.json $(RELEASE_SRC)/macros/fakeregfile_128x64.sv $(RELEASE_SRC)/macros/fakeram7_256x32.sv \
	  $(IDLE_CELLS) > $(IDLE_DIR)/release-1.1/files.f
	grep -q "^$(RELEASE_SRC)/rtl/" $(IDLE_DIR)/release-1.1/files.f

	# one copy of the RTL for each entry
	@while read copy expect reason; do \
	  mkdir -p $(IDLE_DIR)/$$copy && cp -r $(RELEASE_SRC)/rtl $(IDLE_DIR)/$$copy/ || exit 1; \
	  if [ ! -f tests/cases/$$copy.patch ]; then \
	    echo "ERROR no patch tests/cases/$$copy.patch" > $(IDLE_DIR)/$$copy/setup.error; \
	  elif ! patch -d $(IDLE_DIR)/$$copy -p1 --no-backup-if-mismatch -s < tests/cases/$$copy.patch > $(IDLE_DIR)/$$copy/patch.log 2>&1; then \
	    echo "ERROR patch does not apply: $$(head -1 $(IDLE_DIR)/$$copy/patch.log)" > $(IDLE_DIR)/$$copy/setup.error; \
	  fi; \
	  sed 's|^$(RELEASE_SRC)/rtl/|$(IDLE_DIR)/'$$copy'/rtl/|' $(IDLE_DIR)/release-1.1/files.f > $(IDLE_DIR)/$$copy/files.f; \
	done < $(IDLE_DIR)/list.txt

	# every run on every copy
	targets=$$(for copy in release-1.1 $$(awk '{print $$1}' $(IDLE_DIR)/list.txt); do \
	  [ -f $(IDLE_DIR)/$$copy/setup.error ] || sed 's|.*|$(IDLE_DIR)/'$$copy'/&.result|' $(IDLE_DIR)/runs.txt; \
	done); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(IDLE_JOBS) $$targets

	# table of copies
	@{ printf '%-26s %-6s %-12s %-6s %-7s %s\n' copy expect "first fail" failed verdict "first failure"; \
	  { echo "release-1.1 pass unbroken"; cat $(IDLE_DIR)/list.txt; } | while read copy expect reason; do \
	    first=-; failed=0; total=0; message=; error=; \
	    runs=$$(cat $(IDLE_DIR)/runs.txt); \
	    if [ -f $(IDLE_DIR)/$$copy/setup.error ]; then error=$$(cat $(IDLE_DIR)/$$copy/setup.error); runs=; fi; \
	    for run in $$runs; do \
	      total=$$((total + 1)); \
	      result=$$(cat $(IDLE_DIR)/$$copy/$$run.result 2>/dev/null || echo "ERROR no result"); \
	      case "$$result" in \
	        PASS) ;; \
	        "FAIL "*) failed=$$((failed + 1)); \
	                  if [ "$$first" = - ]; then first=$$run; message=$${result#FAIL }; fi ;; \
	        *) [ -n "$$error" ] || error="$$run: $$result" ;; \
	      esac; \
	    done; \
	    if [ -n "$$error" ]; then verdict=FAIL; message=$$error; \
	    elif [ $$expect = fail ] && [ $$failed -gt 0 ]; then verdict=PASS; \
	    elif [ $$expect = pass ] && [ $$failed -eq 0 ]; then verdict=PASS; \
	    elif [ $$expect = fail ]; then verdict=FAIL; message="passes every run"; \
	    elif [ $$copy = release-1.1 ]; then verdict=FAIL; \
	    else verdict=FAIL; message="expected to pass every run, so the list is out of date: $$message"; fi; \
	    if [ $$copy != release-1.1 ] && [ $$expect = pass ] && [ $$verdict = PASS ]; then message="known miss, passes every run"; fi; \
	    printf '%-26s %-6s %-12s %-6s %-7s %s\n' $$copy $$expect $$first $$failed/$$total $$verdict "$$message" | cut -c 1-180; \
	  done; } > $(IDLE_DIR)/summary.txt
	@echo "clock periods: mclk $(PERIOD_NS) ns, fclk $(FCLK_PERIOD_NS) ns, rclk $(RCLK_PERIOD_NS) ns"
	@cat $(IDLE_DIR)/summary.txt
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
idle-copies-bad: $(RELEASE_DIR)/design.json
	rm -rf $(IDLE_DIR)-bad && mkdir -p $(IDLE_DIR)-bad
	printf 'copy expect reason\nidle_comment_only fail changes a comment only\n' > $(IDLE_DIR)-bad/list.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) idle-copies \
	  IDLE_LIST=$(IDLE_DIR)-bad/list.txt IDLE_DIR=$(IDLE_DIR)-bad/run
	grep -E "^release-1.1 +pass +- +0/[1-9][0-9]* +PASS" $(IDLE_DIR)-bad/run/summary.txt
	grep -E "^idle_comment_only +fail +- +0/[1-9][0-9]* +FAIL +passes every run" $(IDLE_DIR)-bad/run/summary.txt
