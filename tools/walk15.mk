# WALK READS DROPPED
# Every testbench run of the derivative's sources in poppy at the derivative's periods, with
# eco/walk_drop_check.sv as a second top. The check holds each walker's walk_drop to the waiter
# memory's own pins: a read that met a write to its row at one edge is dropped in the next cycle,
# and no other read is. A run passes on BENCH PASS, no BENCH FAIL, the check's report with no
# error and the simulator's exit 0. The table gives each pair's walk reads, the reads that met a
# write and the drops.
WALK_SRC   ?= $(RELEASE15_SRC)
WALK_DIR   ?= $(TP_DIR)/walk_drop
WALK_RUNS  ?=
WALK_JOBS  ?= 2
WALK_CHECK := eco/walk_drop_check.sv
WALK_SIM    = timeout 900 $(POPPY) sim --top gather_engine_tb --top walk_drop_check -nospecify --threads 1 --build-threads 1 --seed 1

.PHONY: tp-walk-drop tp-walk-drop-bad

tp-walk-drop: $(RELEASE15_DIR)/design.json
	rm -rf $(WALK_DIR) && mkdir -p $(WALK_DIR)
	test -f $(WALK_SRC)/design.json
	python3 eco/design_json.py $(WALK_SRC) --limits $(RELEASE15_LIMITS) < $(WALK_SRC)/design.json > $(WALK_DIR)/design.json
	python3 -c "import json, sys; bench = json.load(open(sys.argv[1]))['bench']; \
	  print('\n'.join(word[6:] for entry in bench['plusargs'] for word in entry.split() if word.startswith('+test=')))" \
	  $(WALK_DIR)/design.json > $(WALK_DIR)/all_runs.txt
	test $$(wc -l < $(WALK_DIR)/all_runs.txt) -eq 12
	if [ -n "$(WALK_RUNS)" ]; then printf '%s\n' $(WALK_RUNS); else cat $(WALK_DIR)/all_runs.txt; fi > $(WALK_DIR)/runs.txt
	for run in $$(cat $(WALK_DIR)/runs.txt); do grep -qx $$run $(WALK_DIR)/all_runs.txt || { echo "no testbench run $$run"; exit 1; }; done
	python3 -c "import json, sys; clocks = {clock['port']: clock['period_ns'] for clock in json.load(open(sys.argv[1]))['clocks']}; \
	  print('+period_ns=%s +fclk_period_ns=%s +rclk_period_ns=%s' % (clocks['mclk'], clocks['fclk'], clocks['rclk']))" \
	  $(WALK_DIR)/design.json > $(WALK_DIR)/periods.txt
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); cells = sys.argv[3:]; \
	  print('\n'.join(design['files'] + [sys.argv[2]] + ['-v ' + cell for cell in cells] + design['bench']['files'] \
	                  + ['-I ' + folder for folder in design['bench']['inc']]))" \
	  $(WALK_DIR)/design.json $(WALK_SRC)/macros/fakeregfile_128x64.sv $(BENCH15_CELLS) > $(WALK_DIR)/files.f
	grep -qx "$(WALK_SRC)/rtl/chain_walker.sv" $(WALK_DIR)/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RELEASE15_MAKEFILE) -j $(WALK_JOBS) \
	  $$(sed 's|.*|$(WALK_DIR)/&.result|' $(WALK_DIR)/runs.txt) WALK_DIR=$(WALK_DIR)
	@echo "sources $(WALK_SRC), clock periods: $$(cat $(WALK_DIR)/periods.txt)"
	@{ printf '%-12s %-6s %-26s %-26s %s\n' run verdict "pair 0 reads/met/dropped" "pair 1 reads/met/dropped" "failure"; \
	  for run in $$(cat $(WALK_DIR)/runs.txt); do cat $(WALK_DIR)/$$run.result; done; } | tee $(WALK_DIR)/summary.txt
	awk 'NR > 1 && $$2 != "PASS" { bad = 1 } END { exit bad }' $(WALK_DIR)/summary.txt

# A run that is missing from its log, cut off or without the check's report is an error.
$(WALK_DIR)/%.result:
	log=$(WALK_DIR)/$*.log; \
	$(WALK_SIM) -f $(WALK_DIR)/files.f $(WALK_CHECK) +test=$* $$(cat $(WALK_DIR)/periods.txt) > $$log 2>&1; \
	status=$$?; \
	counts=$$(awk '/^WALKDROP pair [0-9]+ reads / { printf "%s/%s/%s ", $$5, $$7, $$9 }' $$log); \
	set -- $$counts - -; \
	if ! grep -q "^test $* seed [0-9]* period " $$log; then verdict=ERROR; message="run missing from its log, exit $$status"; \
	elif ! grep -q "^WALKDROP errors [0-9]*$$" $$log; then verdict=ERROR; message="no report, exit $$status: $$(tail -1 $$log)"; \
	elif grep -q "WALKDROP pair [0-9]*: walk_drop" $$log; then \
	  verdict=FAIL; message="$$(grep -m 1 -o 'WALKDROP pair [0-9]*: walk_drop.*' $$log | cut -c 1-100)"; \
	elif grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log && [ $$status -eq 0 ] \
	     && grep -qx "WALKDROP errors 0" $$log; then verdict=PASS; message=-; \
	elif grep -q "^BENCH FAIL" $$log; then verdict=FAIL; message="$$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-100)"; \
	else verdict=ERROR; message="exit $$status: $$(tail -1 $$log | cut -c 1-100)"; fi; \
	printf '%-12s %-6s %-26s %-26s %s\n' $* $$verdict $$1 $$2 "$$message" > $@

# Expected to fail: the derivative's sources with the row comparison of walk_drop inverted, which
# drops reads that met no write and keeps those that did.
WALK_BAD_DIR ?= $(TP_DIR)/walk_drop-bad

tp-walk-drop-bad: $(RELEASE15_DIR)/design.json
	rm -rf $(WALK_BAD_DIR) && mkdir -p $(WALK_BAD_DIR)
	cp -r $(RELEASE15_SRC) $(WALK_BAD_DIR)/src
	patch -d $(WALK_BAD_DIR)/src -p1 --no-backup-if-mismatch -s < eco/walk_drop_row_inverted_1.5.patch
	! $(MAKE) --no-print-directory tp-walk-drop WALK_SRC=$(WALK_BAD_DIR)/src WALK_DIR=$(WALK_BAD_DIR)/run \
	  WALK_RUNS="smoke collide workload" > $(WALK_BAD_DIR)/run.log 2>&1
	cat $(WALK_BAD_DIR)/run/summary.txt
	test $$(grep -cE "^[a-z_]+ +FAIL +.* WALKDROP pair [01]: walk_drop" $(WALK_BAD_DIR)/run/summary.txt) -eq 3
