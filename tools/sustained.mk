# SUSTAINED RATE OVER SEEDS
# The workload run in the simulator at seeds 1 to 8, for the grade (release 1.4) and the
# derivative (release 1.5), each at the periods of its limits file and with the memory models of
# its sign-off configuration. Seed N is the simulator's seed and the testbench's +seed, both N.
# Each level fails when its lowest sustained figure is under the sustained limit of its limits
# file. Both levels always run, and sustained-seeds fails at the end if either failed.
ifndef RELEASE15_SRC
include tools/release15.mk
endif

POPPY           ?= poppy
SUSTAINED_SEEDS ?= 1 2 3 4 5 6 7 8
SUSTAINED_LEAST := 8
SUSTAINED_JOBS  ?= 6
SUSTAINED_ROOT  ?= $(BUILD)/sustained-seeds
SUSTAINED_LEVEL ?= grade
SUSTAINED_DIR   ?= $(SUSTAINED_ROOT)/$(SUSTAINED_LEVEL)
SUSTAINED_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

SUSTAINED_SRC_grade    := $(RELEASE14_SRC)
SUSTAINED_SRC_tp       := $(RELEASE15_SRC)
SUSTAINED_MODEL_grade  := macros/fakeregfile_128x64.sv macros/fakeram7_256x32.sv
SUSTAINED_MODEL_tp     := eco/fakeregfile_128x64_collide.sv
SUSTAINED_LIMITS_grade ?= $(GRADE_LIMITS)
SUSTAINED_LIMITS_tp    ?= $(RELEASE15_LIMITS)
SUSTAINED_SRC           = $(SUSTAINED_SRC_$(SUSTAINED_LEVEL))
SUSTAINED_MODEL         = $(SUSTAINED_MODEL_$(SUSTAINED_LEVEL))
SUSTAINED_LIMITS        = $(SUSTAINED_LIMITS_$(SUSTAINED_LEVEL))

SUSTAINED_SIM = timeout 900 $(POPPY) sim --top gather_engine_tb -nospecify --threads 1 --build-threads 1

.PHONY: sustained-seeds sustained-seeds-level sustained-seeds-bad

sustained-seeds:
	status=0; \
	for level in grade tp; do \
	  $(MAKE) --no-print-directory sustained-seeds-level SUSTAINED_LEVEL=$$level || status=1; \
	done; \
	{ printf '%-6s %-8s %s\n' seed grade tp; \
	  for seed in $(SUSTAINED_SEEDS); do \
	    printf '%-6s %-8s %s\n' $$seed $$(for level in grade tp; do \
	      awk '{print $$2}' $(SUSTAINED_ROOT)/$$level/seed-$$seed.result 2>/dev/null || echo none; done); \
	  done; \
	  for level in grade tp; do echo "$$level: $$(tail -2 $(SUSTAINED_ROOT)/$$level/summary.txt 2>/dev/null | tr '\n' ' ')"; done; \
	} | tee $(SUSTAINED_ROOT)/seeds.txt; \
	exit $$status

sustained-seeds-level: $(RELEASE14_DIR)/design.json $(RELEASE15_DIR)/design.json
	@if [ -z "$(SUSTAINED_SRC)" ]; then echo "SUSTAINED_LEVEL $(SUSTAINED_LEVEL) is none of: grade tp"; exit 1; fi
	rm -rf $(SUSTAINED_DIR)
	mkdir -p $(SUSTAINED_DIR)

	# limit
	python3 -c "import sys, tomllib; goals = [goal for goal in tomllib.load(open(sys.argv[1], 'rb')).get('goal', []) \
	  if goal['figure'] == 'bench_sustained_elements_per_kcycle']; \
	  sys.exit('no single sustained goal with a minimum') if len(goals) != 1 or 'min' not in goals[0] else print(goals[0]['min'])" \
	  $(SUSTAINED_LIMITS) > $(SUSTAINED_DIR)/limit.txt
	grep -qx "[0-9][0-9]*" $(SUSTAINED_DIR)/limit.txt

	# periods, plusargs and files
	test -f $(SUSTAINED_SRC)/design.json
	for model in $(SUSTAINED_MODEL); do test -f $$model || exit 1; done
	python3 eco/design_json.py $(SUSTAINED_SRC) --limits $(SUSTAINED_LIMITS) < $(SUSTAINED_SRC)/design.json > $(SUSTAINED_DIR)/design.json
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  runs = [entry for entry in design['bench']['plusargs'] if entry.split()[0] == '+test=workload']; \
	  sys.exit('no single workload run, or mclk not first') if len(runs) != 1 or design['clocks'][0]['port'] != 'mclk' \
	  else print(runs[0], '+period_ns=%s' % design['clocks'][0]['period_ns'])" \
	  $(SUSTAINED_DIR)/design.json > $(SUSTAINED_DIR)/plusargs.txt
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); cells = sys.argv[3:]; \
	  print('\n'.join(design['files'] + sys.argv[2].split() + ['-v ' + cell for cell in cells] + design['bench']['files'] \
	                  + ['-I ' + folder for folder in design['bench']['inc']]))" \
	  $(SUSTAINED_DIR)/design.json "$(SUSTAINED_MODEL)" $(SUSTAINED_CELLS) > $(SUSTAINED_DIR)/files.f
	grep -qx "$(SUSTAINED_SRC)/tb/gather_engine_tb.sv" $(SUSTAINED_DIR)/files.f
	for macro in $$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" $(SUSTAINED_DIR)/design.json); do \
	  test $$(grep -v "^-" $(SUSTAINED_DIR)/files.f | xargs grep -l "^module $$macro " | wc -l) -eq 1 || { echo "$$macro: not one model"; exit 1; }; \
	done

	# runs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(SUSTAINED_JOBS) \
	  $(foreach seed,$(SUSTAINED_SEEDS),$(SUSTAINED_DIR)/seed-$(seed).result) SUSTAINED_DIR=$(SUSTAINED_DIR)

	# table and verdict
	@{ echo "level $(SUSTAINED_LEVEL), sources $(SUSTAINED_SRC), memory models $(SUSTAINED_MODEL), limits $(SUSTAINED_LIMITS)"; \
	  echo "plusargs $$(cat $(SUSTAINED_DIR)/plusargs.txt) +seed=N, simulator seed N"; \
	  printf '%-6s %-10s %-8s %s\n' seed sustained cycles run; \
	  for seed in $(SUSTAINED_SEEDS); do \
	    set -- $$(cat $(SUSTAINED_DIR)/seed-$$seed.result); \
	    if [ "$$4" = PASS ]; then printf '%-6s %-10s %-8s %s\n' $$1 $$2 $$3 $$4; else echo "$$*"; fi; \
	  done; \
	  cat $(SUSTAINED_DIR)/seed-*.result | awk -v limit=$$(cat $(SUSTAINED_DIR)/limit.txt) -v least=$(SUSTAINED_LEAST) ' \
	    $$4 == "PASS" && $$2 ~ /^[0-9]+$$/ && !($$1 in seen) { seen[$$1] = 1; count++; figures = figures " " $$2; \
	      if (count == 1 || $$2 < low) { low = $$2; low_seed = $$1 } if (count == 1 || $$2 > high) { high = $$2; high_seed = $$1 }; next } \
	    { broken++ } \
	    END { \
	      if (count > 0) printf "lowest %d (seed %d), highest %d (seed %d), figures%s\n", low, low_seed, high, high_seed, figures; \
	      if (broken > 0) print "SUSTAINED ERROR " broken " runs without a figure"; \
	      else if (count < least) print "SUSTAINED ERROR fewer than " least " seeds"; \
	      else if (low < limit) print "SUSTAINED FAIL lowest " low " under the limit " limit; \
	      else print "SUSTAINED PASS lowest " low " at or over the limit " limit }'; \
	} | tee $(SUSTAINED_DIR)/summary.txt
	tail -1 $(SUSTAINED_DIR)/summary.txt | grep -q "^SUSTAINED PASS "

# A run gives its figure on BENCH PASS as its last line and exit 0, with the seed printed by the
# testbench. Any other run is an error and gives no figure.
$(SUSTAINED_DIR)/seed-%.result:
	log=$(SUSTAINED_DIR)/seed-$*.log; \
	$(SUSTAINED_SIM) --seed $* -f $(SUSTAINED_DIR)/files.f $$(cat $(SUSTAINED_DIR)/plusargs.txt) +seed=$* > $$log 2>&1; \
	status=$$?; \
	last=$$(tail -1 $$log); \
	figure=$$(awk '$$1 == "FIGURE" && $$2 == "sustained_elements_per_kcycle" {print $$3}' $$log); \
	cycles=$$(awk '$$1 == "FIGURE" && $$2 == "cycles" {print $$3}' $$log); \
	if ! grep -q "^test workload seed $* period " $$log; then \
	  result="ERROR seed $* missing from its log, exit $$status: $$last"; \
	elif [ "$$last" != "BENCH PASS" ] || [ $$status -ne 0 ]; then result="ERROR exit $$status: $$last"; \
	elif ! echo "$$figure $$cycles" | grep -qx "[0-9][0-9]* [0-9][0-9]*"; then result="ERROR no single figure: $$figure $$cycles"; \
	else result="$$figure $$cycles PASS"; fi; \
	echo "$* $$result" | cut -c 1-200 > $@

# Expected to fail: the grade against a copy of its limits file with the sustained limit at 2001,
# above any rate that the peak of two elements per cycle allows, and the grade at seven seeds
# against a limit of 100, which every seed meets.
SUSTAINED_BAD_DIR ?= $(SUSTAINED_ROOT)/bad
SUSTAINED_BAD_LIMIT = python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
  text, count = re.subn(r'(figure = \"bench_sustained_elements_per_kcycle\"\nmin = )[0-9]+', r'\g<1>' + sys.argv[2], text); \
  sys.exit('sustained goal not found') if count != 1 else sys.stdout.write(text)"

sustained-seeds-bad: $(RELEASE14_DIR)/design.json
	rm -rf $(SUSTAINED_BAD_DIR) && mkdir -p $(SUSTAINED_BAD_DIR)
	$(SUSTAINED_BAD_LIMIT) $(GRADE_LIMITS) 2001 > $(SUSTAINED_BAD_DIR)/high.limits.toml
	$(SUSTAINED_BAD_LIMIT) $(GRADE_LIMITS) 100 > $(SUSTAINED_BAD_DIR)/low.limits.toml
	test $$(diff $(GRADE_LIMITS) $(SUSTAINED_BAD_DIR)/high.limits.toml | grep -c "^> min = 2001$$") -eq 1

	# limit over every figure
	! $(MAKE) --no-print-directory sustained-seeds-level SUSTAINED_LEVEL=grade SUSTAINED_DIR=$(SUSTAINED_BAD_DIR)/high \
	  SUSTAINED_LIMITS_grade=$(SUSTAINED_BAD_DIR)/high.limits.toml > $(SUSTAINED_BAD_DIR)/high.log 2>&1
	grep "^SUSTAINED FAIL lowest [0-9]* under the limit 2001$$" $(SUSTAINED_BAD_DIR)/high/summary.txt
	test $$(grep -c " PASS$$" $(SUSTAINED_BAD_DIR)/high/summary.txt) -eq 8

	# seven seeds
	! $(MAKE) --no-print-directory sustained-seeds-level SUSTAINED_LEVEL=grade SUSTAINED_DIR=$(SUSTAINED_BAD_DIR)/seven \
	  SUSTAINED_SEEDS="1 2 3 4 5 6 7" SUSTAINED_LIMITS_grade=$(SUSTAINED_BAD_DIR)/low.limits.toml > $(SUSTAINED_BAD_DIR)/seven.log 2>&1
	grep "^SUSTAINED ERROR fewer than 8 seeds$$" $(SUSTAINED_BAD_DIR)/seven/summary.txt
	test $$(grep -c " PASS$$" $(SUSTAINED_BAD_DIR)/seven/summary.txt) -eq 7
