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
# The register port's input paths and the shift mode's reset recovery paths have several
# nanoseconds of slack, so both setup bounds are the slow clocks' period.
GRADE_PATHS_FUNC_SETUP_BOUND  ?= 10000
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
# Port budgets count from the mean clock arrival, as in sign-off's timing.
$(GRADE_PATHS_DIR)/%.tsv: $(GRADE_PATHS_DEF) $(GRADE_PATHS_SPEF_SS) $(GRADE_PATHS_SPEF_FF) $(GRADE_SDC) $(GRADE_SHIFT_SDC) \
  eco/worst_paths.tcl checks/timing_design.tcl
	@mkdir -p $(dir $@)
	sha256sum $(GRADE_PATHS_DEF) $(GRADE_PATHS_SPEF_$(call grade_paths_corner,$*)) > $(GRADE_PATHS_DIR)/$*.sha256
	REPORT=$(GRADE_PATHS_DIR)/$*.rpt PATHS=$@.part CORNER=$(call grade_paths_corner,$*) PROJECT_DIR=$(CURDIR) FREE_CLOCK_GATES=1 BUDGETS_AT_MEAN=1 \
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
# Sign-off records its inputs under the names its configuration gives, so the DEF is looked
# up there by that name wherever the own run read it from.
GRADE_PATHS_DEF_NAME ?= $(GRADE_DIR)/final/$(TOP).def
GRADE_PATHS_CHECK = $(RUN_PYTHON) checks/signoff_paths.py --own $(GRADE_PATHS_DIR) --def $(GRADE_PATHS_DEF) \
  --def-name $(GRADE_PATHS_DEF_NAME) --sdc func=$(GRADE_SDC) --sdc shift=$(GRADE_SHIFT_SDC) --tolerance $(GRADE_PATHS_TOLERANCE)

grade-paths: $(GRADE_PATHS_TABLES)
	@$(GRADE_PATHS_CHECK) --signoff $(GRADE_SIGNOFF_DIR) > $(GRADE_PATHS_DIR)/signoff_paths.txt 2>&1; status=$$?; \
	  cat $(GRADE_PATHS_DIR)/signoff_paths.txt; exit $$status

# BAD INPUTS
# Each copy of sign-off's reports, or of the own tables, must fail:
#   optimistic  the worst mclk setup path between registers at SS has 50 ps less slack
#   input       the worst fclk setup path at SS, from an input port, has 50 ps less slack
#   shift       the worst scan_clk setup path at SS, a port path, has 50 ps less slack
#   delay       the worst path of the path delay group at SS has 50 ps less slack
#   elsewhere   that path starts at a register that the own table does not list at its
#               endpoint and has 250 ps less slack, below the own worst path to the endpoint
#   edge        the own summary at SS names no register that the port budgets count from
#   short       the last hold path of shift mode at FF is cut off before its slack
GRADE_PATHS_BAD := $(GRADE_PATHS_DIR)/bad

# grade_paths_copy: folder
define grade_paths_copy
	rm -rf $(1) && mkdir -p $(1)
	cp $(GRADE_SIGNOFF_DIR)/report.json $(1)/
	for case in func/SS/setup func/FF/hold shift/SS/setup shift/FF/hold; do \
	  mkdir -p $(1)/timing/$$(dirname $$case) && cp $(GRADE_SIGNOFF_DIR)/timing/$$case.rpt $(1)/timing/$$case.rpt || exit 1; \
	done
endef

# grade_paths_lower: folder, report, path group, startpoint pattern, ps, new startpoint
# Only the first path of the group whose Startpoint line matches the pattern is changed.
define grade_paths_lower
	$(call grade_paths_copy,$(1))
	awk -v group='$(3)' -v start='$(4)' -v by=$(5) -v rename='$(6)' ' \
	  { lines[NR] = $$0 } \
	  /^Startpoint:/ { from = NR } \
	  /^Path Group:/ && !done { inside = ($$0 == "Path Group: " group && lines[from] ~ start); \
	    if (inside && rename != "") sub(/^Startpoint: [^ ]+/, "Startpoint: " rename, lines[from]) } \
	  inside && /slack \(/ { sub(/-?[0-9]+\.[0-9]+/, sprintf("%.4f", $$1 - by / 1000.0), lines[NR]); done = 1; inside = 0 } \
	  END { if (!done) exit 1; for (line = 1; line <= NR; line++) print lines[line] }' \
	  $(GRADE_SIGNOFF_DIR)/timing/$(2).rpt > $(1)/timing/$(2).rpt
endef

grade-paths-bad: $(GRADE_PATHS_TABLES)
	$(call grade_paths_lower,$(GRADE_PATHS_BAD)/optimistic,func/SS/setup,mclk,^Startpoint: [^ ]+$$,50)
	! $(GRADE_PATHS_CHECK) --signoff $(GRADE_PATHS_BAD)/optimistic > $(GRADE_PATHS_BAD)/optimistic.txt 2>&1
	grep -E '^FAIL  func SS setup mclk: .* above sign-off' $(GRADE_PATHS_BAD)/optimistic.txt

	$(call grade_paths_lower,$(GRADE_PATHS_BAD)/input,func/SS/setup,fclk,input port,50)
	! $(GRADE_PATHS_CHECK) --signoff $(GRADE_PATHS_BAD)/input > $(GRADE_PATHS_BAD)/input.txt 2>&1
	grep -E '^FAIL  func SS setup fclk: .* above sign-off' $(GRADE_PATHS_BAD)/input.txt

	$(call grade_paths_lower,$(GRADE_PATHS_BAD)/shift,shift/SS/setup,scan_clk,port,50)
	! $(GRADE_PATHS_CHECK) --signoff $(GRADE_PATHS_BAD)/shift > $(GRADE_PATHS_BAD)/shift.txt 2>&1
	grep -E '^FAIL  shift SS setup scan_clk: .* above sign-off' $(GRADE_PATHS_BAD)/shift.txt

	$(call grade_paths_lower,$(GRADE_PATHS_BAD)/delay,func/SS/setup,path delay,.,50)
	! $(GRADE_PATHS_CHECK) --signoff $(GRADE_PATHS_BAD)/delay > $(GRADE_PATHS_BAD)/delay.txt 2>&1
	grep -E '^FAIL  func SS setup path delay: .* own slack .* above sign-off' $(GRADE_PATHS_BAD)/delay.txt

	$(call grade_paths_lower,$(GRADE_PATHS_BAD)/elsewhere,func/SS/setup,path delay,.,250,no_such_register)
	! $(GRADE_PATHS_CHECK) --signoff $(GRADE_PATHS_BAD)/elsewhere > $(GRADE_PATHS_BAD)/elsewhere.txt 2>&1
	grep -E '^FAIL  func SS setup path delay: .* own worst slack .* from no_such_register ' $(GRADE_PATHS_BAD)/elsewhere.txt

	rm -rf $(GRADE_PATHS_BAD)/edge && mkdir -p $(GRADE_PATHS_BAD)/edge
	cp $(GRADE_PATHS_DIR)/*.tsv $(GRADE_PATHS_DIR)/*.sha256 $(GRADE_PATHS_DIR)/*.rpt $(GRADE_PATHS_BAD)/edge/
	grep -v '^port budgets of ' $(GRADE_PATHS_DIR)/func.SS.rpt > $(GRADE_PATHS_BAD)/edge/func.SS.rpt
	! $(GRADE_PATHS_CHECK) --own $(GRADE_PATHS_BAD)/edge --signoff $(GRADE_SIGNOFF_DIR) > $(GRADE_PATHS_BAD)/edge.txt 2>&1
	grep -E "^FAIL  func SS setup [a-z]+: own timing counts [a-z_]+'s port budgets from the clock edge" $(GRADE_PATHS_BAD)/edge.txt

	$(call grade_paths_copy,$(GRADE_PATHS_BAD)/short)
	awk '/^Startpoint:/ { last = NR } { lines[NR] = $$0 } END { for (line = 1; line < last + 12; line++) print lines[line] }' \
	  $(GRADE_SIGNOFF_DIR)/timing/shift/FF/hold.rpt > $(GRADE_PATHS_BAD)/short/timing/shift/FF/hold.rpt
	! $(GRADE_PATHS_CHECK) --signoff $(GRADE_PATHS_BAD)/short > $(GRADE_PATHS_BAD)/short.txt 2>&1
	grep -E '^FAIL  shift FF hold: .*/shift/FF/hold.rpt:[0-9]+: .* has no slack' $(GRADE_PATHS_BAD)/short.txt
	@echo "grade-paths-bad: all seven copies failed as they must"
