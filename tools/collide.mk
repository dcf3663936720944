# BENCH WITH THE COLLIDING REGISTER FILE
# Every testbench run of the derivative at the grade's periods, with every 128x64 register file
# taken from eco/fakeregfile_128x64_collide.sv, which returns random data for a row read at the
# edge at which it is written. Each run reports the reads that met a write to their row, in the
# waiter memories and in all ten memories, and the target fails if no waiter memory saw one.
ifndef RELEASE15_SRC
include tools/release15.mk
endif

POPPY         ?= poppy
COLLIDE_MODEL ?= eco/fakeregfile_128x64_collide.sv
COLLIDE_SRC   ?= $(RELEASE15_SRC)
COLLIDE_DIR   ?= $(RELEASE15_DIR)/collide
COLLIDE_JOBS  ?= 4
COLLIDE_COUNT ?= 10
COLLIDE_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
COLLIDE_SIM    = timeout 900 $(POPPY) sim --top gather_engine_tb -nospecify --threads 1 --build-threads 1 --seed 1

.PHONY: tp-collide-bench tp-collide-bench-bad

tp-collide-bench: $(RELEASE15_DIR)/design.json $(GRADE_DIR)/design.json
	rm -rf $(COLLIDE_DIR)
	mkdir -p $(COLLIDE_DIR)

	# runs, periods and files
	test -f $(COLLIDE_SRC)/design.json
	python3 -c "import json, sys; bench = json.load(open(sys.argv[1]))['bench']; \
	  print('\n'.join(word[6:] for entry in bench['plusargs'] for word in entry.split() if word.startswith('+test=')))" \
	  $(COLLIDE_SRC)/design.json > $(COLLIDE_DIR)/runs.txt
	test $$(wc -l < $(COLLIDE_DIR)/runs.txt) -eq 12
	python3 -c "import json, sys; clocks = {clock['port']: clock['period_ns'] for clock in json.load(open(sys.argv[1]))['clocks']}; \
	  print('+period_ns=%s +fclk_period_ns=%s +rclk_period_ns=%s' % (clocks['mclk'], clocks['fclk'], clocks['rclk']))" \
	  $(GRADE_DIR)/design.json > $(COLLIDE_DIR)/periods.txt
	python3 -c "import json, sys; source = sys.argv[1]; design = json.load(open(source + '/design.json')); cells = sys.argv[3:]; \
	  print('\n'.join([source + '/' + name for name in design['files']] + [sys.argv[2]] + ['-v ' + cell for cell in cells] \
	                  + [source + '/' + name for name in design['bench']['files']] + ['-I ' + source + '/' + name for name in design['bench']['inc']]))" \
	  $(COLLIDE_SRC) $(COLLIDE_MODEL) $(COLLIDE_CELLS) > $(COLLIDE_DIR)/files.f
	test "$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['macros'])" $(COLLIDE_SRC)/design.json)" = "['fakeregfile_128x64']"
	grep -qx "$(COLLIDE_SRC)/rtl/waiter_store.sv" $(COLLIDE_DIR)/files.f
	test $$(grep -v "^-" $(COLLIDE_DIR)/files.f | xargs grep -l "^module fakeregfile_128x64 " | wc -l) -eq 1
	grep -qx "$(COLLIDE_MODEL)" $(COLLIDE_DIR)/files.f

	# runs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(COLLIDE_JOBS) \
	  $$(sed 's|.*|$(COLLIDE_DIR)/&.result|' $(COLLIDE_DIR)/runs.txt) COLLIDE_DIR=$(COLLIDE_DIR)

	# table
	@{ echo "sources $(COLLIDE_SRC), memory model $(COLLIDE_MODEL), $$(cat $(COLLIDE_DIR)/periods.txt)"; \
	  printf '%-12s %-14s %-14s %s\n' run waiter_reads all_reads result; \
	  for run in $$(cat $(COLLIDE_DIR)/runs.txt); do \
	    printf '%-12s %-14s %-14s %s\n' $$run $$(cat $(COLLIDE_DIR)/$$run.collisions) "$$(cat $(COLLIDE_DIR)/$$run.result)"; \
	  done; \
	  awk -v count=$(COLLIDE_COUNT) '{ waiter += $$1; all += $$2 } \
	    END { if (count == 0) printf "%-12s %-14s %-14s\n", "total", "-", "-"; else printf "%-12s %-14d %-14d\n", "total", waiter, all }' \
	    $(COLLIDE_DIR)/*.collisions; \
	} | tee $(COLLIDE_DIR)/summary.txt
	! grep -v "^sources \|^run \|^total \| PASS$$" $(COLLIDE_DIR)/summary.txt > /dev/null
	[ $(COLLIDE_COUNT) -eq 0 ] || awk '$$1 == "total" && $$2 > 0 {found = 1} END {exit !found}' $(COLLIDE_DIR)/summary.txt

# A run passes on BENCH PASS as its last verdict line and exit 0, and fails on BENCH FAIL or a
# failed assertion. The model's count lines follow the verdict, one for each of the ten memories
# (COLLIDE_COUNT, none with the plain model).
$(COLLIDE_DIR)/%.result:
	log=$(COLLIDE_DIR)/$*.log; \
	$(COLLIDE_SIM) -f $(COLLIDE_DIR)/files.f +test=$* $$(cat $(COLLIDE_DIR)/periods.txt) +collide_report > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v "^COLLIDE " $$log | tail -1); \
	memories=$$(grep -c "^COLLIDE " $$log); \
	awk -v count=$(COLLIDE_COUNT) '/^COLLIDE / { all += $$3; if ($$2 ~ /u_waiter_store/) waiter += $$3 } \
	  END { if (count == 0) print "- -"; else print waiter + 0, all + 0 }' $$log > $(COLLIDE_DIR)/$*.collisions; \
	if ! grep -q "^test $* seed [0-9]* period " $$log; then \
	  result="ERROR run $* missing from its log, exit $$status: $$last"; \
	elif [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ] && [ $$memories -eq $(COLLIDE_COUNT) ]; then result=PASS; \
	elif [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then result="ERROR $$memories memories reported, not $(COLLIDE_COUNT)"; \
	elif [ "$${last#BENCH FAIL }" != "$$last" ]; then result="FAIL $${last#BENCH FAIL }"; \
	elif [ $$status -ne 0 ] && grep -qi "^ERROR: .*assert" $$log; then \
	  result="FAIL $$(grep -i -m 1 "^ERROR: .*assert" $$log | cut -c 1-160)"; \
	else result="ERROR exit $$status: $$last"; fi; \
	echo "$$result" | cut -c 1-200 > $@

# Expected to fail: the derivative whose walker keeps a read that met a write to its row, without
# the assertion that would catch it. With the plain model it passes all 12 runs, since that model
# returns the old row; with the colliding model every run of its row in eco/copies_random_1.5.txt
# must fail.
COLLIDE_BAD_COPY ?= walker_uses_colliding_read_assertion_1.5
COLLIDE_BAD_DIR  ?= $(RELEASE15_DIR)/collide-bad

tp-collide-bench-bad: $(RELEASE15_DIR)/design.json $(GRADE_DIR)/design.json
	rm -rf $(COLLIDE_BAD_DIR) && mkdir -p $(COLLIDE_BAD_DIR)
	cp -r $(RELEASE15_SRC) $(COLLIDE_BAD_DIR)/src
	patch -d $(COLLIDE_BAD_DIR)/src -p1 --no-backup-if-mismatch -s < eco/$(COLLIDE_BAD_COPY).patch
	awk '$$1 == "$(COLLIDE_BAD_COPY)" {print $$2}' eco/copies_random_1.5.txt | tr ',' '\n' > $(COLLIDE_BAD_DIR)/listed.txt
	test -s $(COLLIDE_BAD_DIR)/listed.txt

	# plain model: passes
	$(MAKE) --no-print-directory tp-collide-bench COLLIDE_SRC=$(COLLIDE_BAD_DIR)/src COLLIDE_DIR=$(COLLIDE_BAD_DIR)/plain \
	  COLLIDE_MODEL=$(COLLIDE_BAD_DIR)/src/macros/fakeregfile_128x64.sv COLLIDE_COUNT=0 > $(COLLIDE_BAD_DIR)/plain.log 2>&1 \
	  || { tail -20 $(COLLIDE_BAD_DIR)/plain.log; exit 1; }

	# colliding model: fails every listed run
	! $(MAKE) --no-print-directory tp-collide-bench COLLIDE_SRC=$(COLLIDE_BAD_DIR)/src COLLIDE_DIR=$(COLLIDE_BAD_DIR)/collide \
	  > $(COLLIDE_BAD_DIR)/collide.log 2>&1
	cat $(COLLIDE_BAD_DIR)/collide/summary.txt
	for run in $$(cat $(COLLIDE_BAD_DIR)/listed.txt); do \
	  grep -qE "^$$run +[0-9]+ +[0-9]+ +FAIL " $(COLLIDE_BAD_DIR)/collide/summary.txt || { echo "$$run does not fail"; exit 1; }; \
	done
	! grep -E " ERROR " $(COLLIDE_BAD_DIR)/collide/summary.txt
