# GRADE WORST PATHS AGAINST SIGN-OFF
# The rules read the grade's final database as grade-final left it, and never rebuild it.
GRADE_PATHS_DIR       := $(GRADE_DIR)/paths
GRADE_PATHS_DEF       ?= $(GRADE_DIR)/final/$(TOP).def
GRADE_PATHS_SPEF_SS   ?= $(GRADE_DIR)/final/$(TOP).slow.spef
GRADE_PATHS_SPEF_FF   ?= $(GRADE_DIR)/final/$(TOP).fast.spef
GRADE_SHIFT_SDC       ?= constraints/$(TOP).shift.sdc
GRADE_SIGNOFF_DIR     ?= $(BUILD)/signoff/$(GRADE)
GRADE_PATHS_TOLERANCE ?= 5

# Bounds of the endpoint tables (ps)
# The shift mode's reset recovery paths have several nanoseconds of slack, so its setup
# bound is the scan clock's period. The functional setup bound must stay below the slack
# of the scan outputs, because eco/worst_paths.tcl stops with an error at the first endpoint
# without a clock, and in functional mode they have none. The rclk paths lie beyond it.
GRADE_PATHS_FUNC_SETUP_BOUND  ?= 400
GRADE_PATHS_SHIFT_SETUP_BOUND ?= 10000
GRADE_PATHS_HOLD_BOUND        ?= 60

GRADE_PATHS_CASES := func.SS func.FF shift.SS shift.FF
grade_paths_mode   = $(word 1,$(subst ., ,$(1)))
grade_paths_corner = $(word 2,$(subst ., ,$(1)))
grade_paths_sdc    = $(if $(filter func,$(1)),$(GRADE_SDC),$(GRADE_SHIFT_SDC))
grade_paths_bound  = $(if $(filter FF,$(2)),$(GRADE_PATHS_HOLD_BOUND),$(if $(filter func,$(1)),$(GRADE_PATHS_FUNC_SETUP_BOUND),$(GRADE_PATHS_SHIFT_SETUP_BOUND)))

.PHONY: grade-paths grade-paths-bad

# OWN TIMING
# Each session runs on one thread, so that four of them fit in four cores. The digests of
# the DEF and SPEF are taken before the session and checked after it, so that a database
# rewritten meanwhile fails here, and the comparison holds the DEF's digest to sign-off's.
$(GRADE_PATHS_DIR)/%.tsv: $(GRADE_PATHS_DEF) $(GRADE_PATHS_SPEF_SS) $(GRADE_PATHS_SPEF_FF) $(GRADE_SDC) $(GRADE_SHIFT_SDC) \
  eco/worst_paths.tcl checks/timing_design.tcl
	@mkdir -p $(dir $@)
	sha256sum $(GRADE_PATHS_DEF) $(GRADE_PATHS_SPEF_$(call grade_paths_corner,$*)) > $(GRADE_PATHS_DIR)/$*.sha256
	REPORT=$(GRADE_PATHS_DIR)/$*.rpt PATHS=$@.part CORNER=$(call grade_paths_corner,$*) PROJECT_DIR=$(CURDIR) FREE_CLOCK_GATES=1 \
	  BOUND=$(call grade_paths_bound,$(call grade_paths_mode,$*),$(call grade_paths_corner,$*)) \
	  DEF=$(GRADE_PATHS_DEF) SPEF=$(GRADE_PATHS_SPEF_$(call grade_paths_corner,$*)) \
	  SDC=$(call grade_paths_sdc,$(call grade_paths_mode,$*)) LEFS="$(KIT_LEFS)" \
	  LIBERTY="$(if $(filter SS,$(call grade_paths_corner,$*)),$(LIBERTY_SLOW),$(LIBERTY_FAST))" \
	  $(RUN_OPENROAD) -threads 1 eco/worst_paths.tcl > $(GRADE_PATHS_DIR)/$*.log 2>&1 \
	  || { tail -5 $(GRADE_PATHS_DIR)/$*.log; rm -f $@.part; exit 1; }
	sha256sum --check --quiet $(GRADE_PATHS_DIR)/$*.sha256 || { echo "FAIL  the database changed while $* was timed"; rm -f $@.part; exit 1; }
	mv $@.part $@

GRADE_PATHS_TABLES := $(addprefix $(GRADE_PATHS_DIR)/,$(addsuffix .tsv,$(GRADE_PATHS_CASES)))

# COMPARISON
GRADE_PATHS_CHECK = $(RUN_PYTHON) checks/signoff_paths.py --own $(GRADE_PATHS_DIR) --def $(GRADE_PATHS_DEF) \
  --sdc func=$(GRADE_SDC) --sdc shift=$(GRADE_SHIFT_SDC) --tolerance $(GRADE_PATHS_TOLERANCE)

grade-paths: $(GRADE_PATHS_TABLES)
	@$(GRADE_PATHS_CHECK) --signoff $(GRADE_SIGNOFF_DIR) > $(GRADE_PATHS_DIR)/signoff_paths.txt 2>&1; status=$$?; \
	  cat $(GRADE_PATHS_DIR)/signoff_paths.txt; exit $$status

# BAD INPUTS
# Two copies of sign-off's reports must each fail. In the first, the worst mclk setup path
# at SS has 50 ps less slack, so that own timing reads above it. In the second, the last
# hold path of shift mode at FF is cut off before its slack.
GRADE_PATHS_BAD := $(GRADE_PATHS_DIR)/bad

# grade_paths_copy: folder
define grade_paths_copy
	rm -rf $(1) && mkdir -p $(1)
	cp $(GRADE_SIGNOFF_DIR)/report.json $(1)/
	for case in func/SS/setup func/FF/hold shift/SS/setup shift/FF/hold; do \
	  mkdir -p $(1)/timing/$$(dirname $$case) && cp $(GRADE_SIGNOFF_DIR)/timing/$$case.rpt $(1)/timing/$$case.rpt || exit 1; \
	done
endef

grade-paths-bad: $(GRADE_PATHS_TABLES)
	$(call grade_paths_copy,$(GRADE_PATHS_BAD)/optimistic)
	awk '/^Path Group: mclk$$/ { group = 1 } group && !done && /slack \(/ { sub(/-?[0-9]+\.[0-9]+/, sprintf("%.4f", $$1 - 0.050)); done = 1 } { print }' \
	  $(GRADE_SIGNOFF_DIR)/timing/func/SS/setup.rpt > $(GRADE_PATHS_BAD)/optimistic/timing/func/SS/setup.rpt
	! $(GRADE_PATHS_CHECK) --signoff $(GRADE_PATHS_BAD)/optimistic > $(GRADE_PATHS_BAD)/optimistic.txt 2>&1
	grep -E '^FAIL  func SS setup mclk: .* above sign-off' $(GRADE_PATHS_BAD)/optimistic.txt

	$(call grade_paths_copy,$(GRADE_PATHS_BAD)/short)
	awk '/^Startpoint:/ { last = NR } { lines[NR] = $$0 } END { for (line = 1; line < last + 12; line++) print lines[line] }' \
	  $(GRADE_SIGNOFF_DIR)/timing/shift/FF/hold.rpt > $(GRADE_PATHS_BAD)/short/timing/shift/FF/hold.rpt
	! $(GRADE_PATHS_CHECK) --signoff $(GRADE_PATHS_BAD)/short > $(GRADE_PATHS_BAD)/short.txt 2>&1
	grep -E '^FAIL  shift FF hold: .*/shift/FF/hold.rpt:[0-9]+: .* has no slack' $(GRADE_PATHS_BAD)/short.txt
	@echo "grade-paths-bad: both copies failed as they must"
