# RELEASE 1.3 TESTBENCH
# The four-state check, the depth runs and the broken copies of release 1.3 take the 1.3 RTL and
# testbench in the source copy, with build folders of their own.
RELEASE13_BENCH := $(RELEASE13_DIR)/bench

.PHONY: release13-xcheck release13-depths miss-held-points miss-held-points-bad miss-held-copies miss-held-copies-bad

release13-xcheck: $(RELEASE13_DIR)/design.json
	$(MAKE) --no-print-directory -C $(RELEASE13_SRC) xcheck BUILD=$(abspath $(RELEASE13_BENCH))

release13-depths: $(RELEASE13_DIR)/design.json
	$(MAKE) --no-print-directory -C $(RELEASE13_SRC) depths BUILD=$(abspath $(RELEASE13_BENCH))
	$(MAKE) --no-print-directory miss-held-points

# HOLD POINT AT EACH DEPTH
# The testbench cannot see the depth that it was built with, so it checks only that miss_held is
# set by the line before the first held allocation. Here each depth run's log must show the line
# MISS_DEPTH - 1 setting it and line MISS_DEPTH held.
HELD_POINTS_DIR ?= $(RELEASE13_BENCH)/depths
HELD_DEPTHS     ?= 16 32 40
HELD_RUN        ?= missfull

miss-held-points:
	test -n "$(strip $(HELD_DEPTHS))"
	status=0; \
	for depth in $(HELD_DEPTHS); do \
	  log=$(HELD_POINTS_DIR)/$$depth/$(HELD_RUN).log; \
	  point="missfull miss_held: set by line $$((depth - 1)), allocation of line $$depth held"; \
	  if [ ! -f $$log ]; then echo "depth $$depth: no log $$log"; status=1; \
	  elif ! grep -qx "DEPTHS miss queue depth $$depth" $$log; then echo "depth $$depth: $$log was not built at depth $$depth"; status=1; \
	  elif ! grep -q "\] $$point$$" $$log; then \
	    echo "depth $$depth: expected '$$point', the log has '$$(grep -m 1 -o 'missfull miss_held: set by.*' $$log)'"; status=1; \
	  else echo "depth $$depth: $$point"; fi; \
	done; \
	exit $$status

# Expected to fail: the depth 16 log of the last depth runs with miss_held set one line early.
HELD_POINTS_BAD ?= $(RELEASE13_BENCH)/points-bad

miss-held-points-bad:
	rm -rf $(HELD_POINTS_BAD) && mkdir -p $(HELD_POINTS_BAD)/16
	sed 's/missfull miss_held: set by line 15,/missfull miss_held: set by line 14,/' $(HELD_POINTS_DIR)/16/$(HELD_RUN).log \
	  > $(HELD_POINTS_BAD)/16/$(HELD_RUN).log
	! cmp -s $(HELD_POINTS_DIR)/16/$(HELD_RUN).log $(HELD_POINTS_BAD)/16/$(HELD_RUN).log
	! $(MAKE) --no-print-directory miss-held-points HELD_DEPTHS=16 HELD_POINTS_DIR=$(HELD_POINTS_BAD)

# BROKEN MISS_HELD COPIES
# Each copy in HELD_LIST is the RTL of HELD_RELEASE (release 1.3 unless given) with its patch from
# tests/cases applied. Every testbench run of that release's design file goes in poppy on every copy
# and on the unbroken RTL. The unbroken RTL must pass every run. A copy listed as fail must fail at least one run and the held round itself, which
# opens HELD_RUN and reports its own errors; a copy listed as pass is a known miss and must pass
# every run.
HELD_LIST    ?= tests/cases/miss_held_copies.txt
HELD_RELEASE ?= $(RELEASE13)
HELD_SRC     ?= $(RELEASE13_SRC)
HELD_DESIGN  ?= $(RELEASE13_DIR)/design.json
HELD_DIR     ?= $(RELEASE13_BENCH)/copies
HELD_JOBS    ?= 3
HELD_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
HELD_SIM    = timeout 600 $(POPPY) sim --top gather_engine_tb -nospecify --threads 1 --build-threads 1 --seed 1

miss-held-copies: $(HELD_DESIGN)
	rm -rf $(HELD_DIR)
	mkdir -p $(HELD_DIR)/$(HELD_RELEASE)

	# list, runs and periods
	awk 'NR > 1 && NF' $(HELD_LIST) > $(HELD_DIR)/list.txt
	test -s $(HELD_DIR)/list.txt
	! awk '($$2 != "fail" && $$2 != "pass") || $$1 == "$(HELD_RELEASE)" || $$1 !~ /^[A-Za-z0-9_]+$$/' $(HELD_DIR)/list.txt | grep .
	! awk '{print $$1}' $(HELD_DIR)/list.txt | sort | uniq -d | grep .
	python3 -c "import json, sys; bench = json.load(open(sys.argv[1]))['bench']; \
	  print('\n'.join(word[6:] for entry in bench['plusargs'] for word in entry.split() if word.startswith('+test=')))" \
	  $(HELD_DESIGN) > $(HELD_DIR)/runs.txt
	grep -qx "$(HELD_RUN)" $(HELD_DIR)/runs.txt
	python3 -c "import json, sys; clocks = {clock['port']: clock['period_ns'] for clock in json.load(open(sys.argv[1]))['clocks']}; \
	  print('+period_ns=%s +fclk_period_ns=%s +rclk_period_ns=%s' % (clocks['mclk'], clocks['fclk'], clocks['rclk']))" \
	  $(HELD_DESIGN) > $(HELD_DIR)/periods.txt
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); cells = sys.argv[4:]; \
	  print('\n'.join(design['files'] + sys.argv[2:4] + ['-v ' + cell for cell in cells] + design['bench']['files'] \
	                  + ['-I ' + folder for folder in design['bench']['inc']]))" \
	  $(HELD_DESIGN) $(HELD_SRC)/macros/fakeregfile_128x64.sv $(HELD_SRC)/macros/fakeram7_256x32.sv \
	  $(HELD_CELLS) > $(HELD_DIR)/$(HELD_RELEASE)/files.f
	grep -q "^$(HELD_SRC)/rtl/" $(HELD_DIR)/$(HELD_RELEASE)/files.f

	# one copy of the RTL for each entry
	@while read copy expect reason; do \
	  mkdir -p $(HELD_DIR)/$$copy && cp -r $(HELD_SRC)/rtl $(HELD_DIR)/$$copy/ || exit 1; \
	  if [ ! -f tests/cases/$$copy.patch ]; then \
	    echo "ERROR no patch tests/cases/$$copy.patch" > $(HELD_DIR)/$$copy/setup.error; \
	  elif ! patch -d $(HELD_DIR)/$$copy -p1 --no-backup-if-mismatch -s < tests/cases/$$copy.patch > $(HELD_DIR)/$$copy/patch.log 2>&1; then \
	    echo "ERROR patch does not apply: $$(head -1 $(HELD_DIR)/$$copy/patch.log)" > $(HELD_DIR)/$$copy/setup.error; \
	  fi; \
	  sed 's|^$(HELD_SRC)/rtl/|$(HELD_DIR)/'$$copy'/rtl/|' $(HELD_DIR)/$(HELD_RELEASE)/files.f > $(HELD_DIR)/$$copy/files.f; \
	done < $(HELD_DIR)/list.txt

	# every run on every copy
	targets=$$(for copy in $(HELD_RELEASE) $$(awk '{print $$1}' $(HELD_DIR)/list.txt); do \
	  [ -f $(HELD_DIR)/$$copy/setup.error ] || sed 's|.*|$(HELD_DIR)/'$$copy'/&.result|' $(HELD_DIR)/runs.txt; \
	done); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HELD_JOBS) $$targets

	# table of copies
	@{ printf '%-20s %-6s %-12s %-6s %-5s %-7s %s\n' copy expect "first fail" failed round verdict "first failure"; \
	  { echo "$(HELD_RELEASE) pass unbroken"; cat $(HELD_DIR)/list.txt; } | while read copy expect reason; do \
	    first=-; failed=0; total=0; message=; error=; round=pass; \
	    runs=$$(cat $(HELD_DIR)/runs.txt); \
	    if [ -f $(HELD_DIR)/$$copy/setup.error ]; then error=$$(cat $(HELD_DIR)/$$copy/setup.error); runs=; round=-; fi; \
	    for run in $$runs; do \
	      total=$$((total + 1)); \
	      result=$$(cat $(HELD_DIR)/$$copy/$$run.result 2>/dev/null || echo "ERROR no result"); \
	      case "$$result" in \
	        PASS) ;; \
	        "FAIL "*) failed=$$((failed + 1)); \
	                  if [ "$$first" = - ]; then first=$$run; message=$${result#FAIL }; fi ;; \
	        *) [ -n "$$error" ] || error="$$run: $$result" ;; \
	      esac; \
	    done; \
	    if grep -q "ERROR missfull miss_held:" $(HELD_DIR)/$$copy/$(HELD_RUN).log 2>/dev/null; then round=fail; fi; \
	    if [ -n "$$error" ]; then verdict=FAIL; message=$$error; \
	    elif [ $$copy = $(HELD_RELEASE) ] && [ $$failed -eq 0 ]; then verdict=PASS; \
	    elif [ $$copy = $(HELD_RELEASE) ]; then verdict=FAIL; \
	    elif [ $$expect = fail ] && [ $$round = fail ]; then verdict=PASS; \
	    elif [ $$expect = fail ] && [ $$failed -gt 0 ]; then verdict=FAIL; message="fails $$failed runs but not the held round: $$message"; \
	    elif [ $$expect = fail ]; then verdict=FAIL; message="passes every run"; \
	    elif [ $$failed -eq 0 ]; then verdict=PASS; message="known miss, passes every run"; \
	    else verdict=FAIL; message="expected to pass every run, so the list is out of date: $$message"; fi; \
	    printf '%-20s %-6s %-12s %-6s %-5s %-7s %s\n' $$copy $$expect $$first $$failed/$$total $$round $$verdict "$$message" | cut -c 1-200; \
	  done; } > $(HELD_DIR)/summary.txt
	@echo "clock periods: $$(cat $(HELD_DIR)/periods.txt)"
	@cat $(HELD_DIR)/summary.txt
	awk 'NR > 1 && $$6 != "PASS" {bad = 1} END {exit bad}' $(HELD_DIR)/summary.txt
	test $$(awk 'NR > 1' $(HELD_DIR)/summary.txt | wc -l) -eq $$(( $$(wc -l < $(HELD_DIR)/list.txt) + 1 ))

# A run counts as failed only on the testbench's own verdict. A run that is missing from its log,
# cut off or otherwise unparsed is an error, and fails the target.
$(HELD_DIR)/%.result:
	log=$(HELD_DIR)/$*.log; \
	$(HELD_SIM) -f $(HELD_DIR)/$(*D)/files.f +test=$(*F) $$(cat $(HELD_DIR)/periods.txt) > $$log 2>&1; \
	status=$$?; \
	last=$$(tail -1 $$log); \
	if ! grep -q "^test $(*F) seed [0-9]* period " $$log; then \
	  result="ERROR run $(*F) missing from its log, exit $$status: $$last"; \
	elif [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then result=PASS; \
	elif [ "$${last#BENCH FAIL }" != "$$last" ]; then result="FAIL $${last#BENCH FAIL }"; \
	else result="ERROR exit $$status: $$last"; fi; \
	echo "$$result" > $@

# Expected to fail on two lists: the stuck copy listed as a known miss, and a copy that breaks
# STATUS.idle, which fails other runs but leaves the held round passing, listed as fail.
miss-held-copies-bad: $(RELEASE13_DIR)/design.json
	rm -rf $(HELD_DIR)-bad && mkdir -p $(HELD_DIR)-bad
	printf 'copy expect reason\nmiss_held_stuck pass listed as a known miss\n' > $(HELD_DIR)-bad/stuck.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) miss-held-copies \
	  HELD_LIST=$(HELD_DIR)-bad/stuck.txt HELD_DIR=$(HELD_DIR)-bad/stuck
	grep -E "^release-1.3 +pass +- +0/[1-9][0-9]* +pass +PASS" $(HELD_DIR)-bad/stuck/summary.txt
	grep -E "^miss_held_stuck +pass +[a-z_]+ +[1-9][0-9]*/[1-9][0-9]* +fail +FAIL +expected to pass every run" $(HELD_DIR)-bad/stuck/summary.txt
	printf 'copy expect reason\nidle_without_window fail breaks STATUS.idle only\n' > $(HELD_DIR)-bad/idle.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) miss-held-copies \
	  HELD_LIST=$(HELD_DIR)-bad/idle.txt HELD_DIR=$(HELD_DIR)-bad/idle
	grep -E "^idle_without_window +fail +[a-z_]+ +[1-9][0-9]*/[1-9][0-9]* +pass +FAIL +fails [0-9]+ runs but not the held round" \
	  $(HELD_DIR)-bad/idle/summary.txt
