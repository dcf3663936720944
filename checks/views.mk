# HAND-OFF VIEWS
# Read after checks.mk, whose kit views, limits and run_check and expect_failure it uses.
VIEW_LEF       ?= $(FINAL_DIR)/$(TOP).lef
VIEW_GDS       ?= $(FINAL_DIR)/$(TOP).gds
VIEW_LIB_slow  ?= $(FINAL_DIR)/$(TOP).slow.lib
VIEW_LIB_fast  ?= $(FINAL_DIR)/$(TOP).fast.lib
VIEW_SDC_func  ?= $(FINAL_DIR)/$(TOP).func.sdc
VIEW_SDC_shift ?= $(FINAL_DIR)/$(TOP).shift.sdc
VIEW_SPARES    ?= $(FINAL_DIR)/spares.tsv
VIEWS_OUT      ?= $(CHECKS_OUT)/views

# The notch checks need KLayout's Python module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
RUN_KLAYOUT_PYTHON = timeout $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON)

# The kit's standard cells reach up to 22 nm past their own outline (GCut), and every
# row of the block ends on the notch edge, so a shape may cross that edge by as much.
NOTCH_OVERHANG_UM ?= 0.022
SIGNAL_LAYERS     ?= M1 M2 M3 M4 M5 M6 M7
GDS_OUTLINE_LAYER ?= 235/0
KIT_LAYER_MAP     ?= $(KIT_DIR)/KLayout/asap7.lyt

# The model is read at the first point of its slew axes, zero slew at every port, and
# between two points of its load axis, where a straight line is off by a few tenths of
# a ps. 1 ps leaves room for that and still shows an output arc that leaves out a port
# net of 0.3 fF, at about 3.5 ps a fF.
LIBERTY_TOLERANCE_PS ?= 1.0
OUTPUT_LOAD_FF       ?= 4.0

# The committed constraints pick, at each corner alone, the register nearest the mean
# arrival there, and the hand-off copy one register for both corners. Their delays
# differ by the gap between the two registers' arrivals, a few ps where the sinks are
# spread out. 5 ps is about 1% of the smallest budget, 380 ps at the fabric outputs.
SDC_TOLERANCE_PS ?= 5.0

VIEW_CHECKS     = check-lef-outline check-gds-notch check-liberty-arcs check-sdc-standalone
VIEW_BAD_CHECKS = check-lef-outline-bad check-gds-notch-bad check-liberty-arcs-bad check-sdc-standalone-bad

# A layout with spare cells hands off their list too.
ifneq ($(wildcard $(VIEW_SPARES)),)
VIEW_CHECKS     += check-spare-list
VIEW_BAD_CHECKS += check-spare-list-bad
endif

.PHONY: check-views check-views-bad $(VIEW_CHECKS) $(VIEW_BAD_CHECKS)

check-views:
	@status=0; for check in $(VIEW_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

check-views-bad:
	@status=0; for check in $(VIEW_BAD_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

# ABSTRACT OUTLINE
LEF_OUTLINE = $(RUN_KLAYOUT_PYTHON) checks/lef_outline.py --macro $(TOP) --overhang $(NOTCH_OVERHANG_UM) \
  --covered-layers $(SIGNAL_LAYERS)

check-lef-outline: $(VIEW_LEF)
	$(call run_check,lef_outline,$(LEF_OUTLINE) --lef $(VIEW_LEF))

# The M8 obstruction of the copy covers the whole square, and its M3 obstruction leaves
# the west arm open.
check-lef-outline-bad: $(VIEW_LEF)
	@mkdir -p $(CHECKS_OUT)/bad
	$(PYTHON) checks/bad_views.py square-lef $(VIEW_LEF) $(CHECKS_OUT)/bad/square.lef
	$(call expect_failure,lef_outline_bad,$(LEF_OUTLINE) --lef $(CHECKS_OUT)/bad/square.lef,^M8 obstruction clear of the notch .*FAIL)
	grep -q "^M3 closed over the whole L .*FAIL" $(CHECKS_OUT)/lef_outline_bad.rpt

# LAYOUT IN THE NOTCH
GDS_NOTCH = $(RUN_KLAYOUT_PYTHON) checks/gds_notch.py --top $(TOP) --outline-layer $(GDS_OUTLINE_LAYER) \
  --overhang $(NOTCH_OVERHANG_UM) --technology $(KIT_LAYER_MAP)

check-gds-notch: $(VIEW_GDS)
	$(call run_check,gds_notch,$(GDS_NOTCH) --gds $(VIEW_GDS))

# The copy has one square micron of M8 in the middle of the notch.
check-gds-notch-bad: $(VIEW_GDS)
	@mkdir -p $(CHECKS_OUT)/bad
	$(KLAYOUT_PYTHON) checks/bad_views.py notch-gds $(VIEW_GDS) $(CHECKS_OUT)/bad/notch.gds $(TOP) 80 0
	$(call expect_failure,gds_notch_bad,$(GDS_NOTCH) --gds $(CHECKS_OUT)/bad/notch.gds,^80/0 \(M8\): 1 shapes in the notch)
	grep -q "^no shape on any .*FAIL" $(CHECKS_OUT)/gds_notch_bad.rpt

# LIBERTY MODELS
# Each corner's model is held against a timing session of the routed layout at that
# corner alone, with the hand-off constraints.
LIBERTY_slow  = $(LIBERTY_SLOW)
LIBERTY_fast  = $(LIBERTY_FAST)
SPEF_FOR_slow = $(SPEF_SLOW)
SPEF_FOR_fast = $(SPEF_FAST)
# The scan ports carry no data in the functional mode that the models describe. The
# resets are bounded by a maximum delay to the registers, which the models leave out,
# so their plain setup arcs are not compared.
UNCOMPARED_PORTS = 'scan_*' '*rst_n'
liberty_arcs = $(RUN_PYTHON) checks/liberty_arcs.py --liberty $(2) --corner $(1) --work $(VIEWS_OUT)/$(3) \
  --output-load $(OUTPUT_LOAD_FF) --tolerance $(LIBERTY_TOLERANCE_PS) --skip-ports $(UNCOMPARED_PORTS) \
  --session "$(RUN_OPENROAD) checks/port_timing.tcl"
liberty_env  = LEFS="$(KIT_LEFS)" LIBERTY="$(LIBERTY_$(1))" DEF=$(DEF) SPEF=$(SPEF_FOR_$(1)) SDC=$(VIEW_SDC_func)

check-liberty-arcs:
	@status=0; for corner in slow fast; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) liberty-arcs-$$corner || status=1; done; exit $$status

liberty-arcs-%: $(DEF) $(VIEW_SDC_func) $(VIEW_LIB_slow) $(VIEW_LIB_fast)
	$(call run_check,liberty_arcs_$*,$(call liberty_env,$*) $(call liberty_arcs,$*,$(VIEW_LIB_$*),liberty))

# The copy of the slow model asks 50 ps more setup at reg_req.
check-liberty-arcs-bad: $(DEF) $(VIEW_SDC_func)
	@mkdir -p $(CHECKS_OUT)/bad
	$(PYTHON) checks/bad_views.py shifted-liberty $(VIEW_LIB_slow) $(CHECKS_OUT)/bad/shifted.lib reg_req 50
	$(call expect_failure,liberty_arcs_bad,$(call liberty_env,slow) \
	  $(call liberty_arcs,slow,$(CHECKS_OUT)/bad/shifted.lib,liberty_bad),^every arc of the slow model .*FAIL)
	grep -q "^  reg_req setup rise: model" $(CHECKS_OUT)/liberty_arcs_bad.rpt

# STAND-ALONE CONSTRAINTS
# The committed constraints are read with their helper, as sign-off reads them, and
# give each port's time. The hand-off copy is then read in a plain session and must
# give the same times.
SDC_CASES = func.slow func.fast shift.slow shift.fast
sdc_mode   = $(basename $(1))
sdc_corner = $(subst .,,$(suffix $(1)))
sdc_env    = LEFS="$(KIT_LEFS)" LIBERTY="$(LIBERTY_$(call sdc_corner,$(1)))" DEF=$(DEF) SPEF=$(SPEF_FOR_$(call sdc_corner,$(1)))

$(VIEWS_OUT)/sdc_times.%.tsv: $(DEF) $(SDC_FUNC) $(SDC_SHIFT) checks/sdc_ports.tcl
	@mkdir -p $(VIEWS_OUT)
	$(call run_check,sdc_reference_$*,$(call sdc_env,$*) SDC=$(if $(filter func,$(call sdc_mode,$*)),$(SDC_FUNC),$(SDC_SHIFT)) TIMES=$@.part \
	  $(RUN_OPENROAD) checks/sdc_ports.tcl)
	@mv $@.part $@

.SECONDARY: $(foreach case,$(SDC_CASES),$(VIEWS_OUT)/sdc_times.$(case).tsv)

check-sdc-standalone:
	@status=0; for case in $(SDC_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdc-standalone-$$case || status=1; done; exit $$status

sdc-standalone-%: $(VIEWS_OUT)/sdc_times.%.tsv $(VIEW_SDC_func) $(VIEW_SDC_shift)
	$(call run_check,sdc_standalone_$*,$(call sdc_env,$*) SDC=$(VIEW_SDC_$(call sdc_mode,$*)) REFERENCE=$< \
	  TOLERANCE_PS=$(SDC_TOLERANCE_PS) $(RUN_OPENROAD) checks/sdc_ports.tcl)

# The copy names a port that does not exist and gives the fabric outputs 10 ps less.
check-sdc-standalone-bad: $(VIEWS_OUT)/sdc_times.func.slow.tsv
	@mkdir -p $(CHECKS_OUT)/bad
	$(PYTHON) checks/bad_views.py broken-sdc $(VIEW_SDC_func) $(CHECKS_OUT)/bad/broken.sdc
	$(call expect_failure,sdc_standalone_bad,$(call sdc_env,func.slow) SDC=$(CHECKS_OUT)/bad/broken.sdc REFERENCE=$< \
	  TOLERANCE_PS=$(SDC_TOLERANCE_PS) $(RUN_OPENROAD) checks/sdc_ports.tcl,^every object named .*fab_out_redy.*FAIL)
	grep -q "^every port delay within .*fab_.*FAIL" $(CHECKS_OUT)/sdc_standalone_bad.rpt

# SPARE CELLS
SPARE_LIST = $(PYTHON) checks/spare_list.py --def $(DEF) --lef $(KIT_LEFS)

check-spare-list: $(VIEW_SPARES) $(DEF)
	$(call run_check,spare_list,$(SPARE_LIST) --list $(VIEW_SPARES))

# The copy lists one NAND2 as a NOR2 and leaves the last spare out.
check-spare-list-bad: $(VIEW_SPARES) $(DEF)
	@mkdir -p $(CHECKS_OUT)/bad
	$(PYTHON) checks/bad_views.py broken-spares $(VIEW_SPARES) $(CHECKS_OUT)/bad/spares.tsv
	$(call expect_failure,spare_list_bad,$(SPARE_LIST) --list $(CHECKS_OUT)/bad/spares.tsv,placed as listed .*is NAND2x1.*FAIL)
	grep -q "^every spare in the layout listed (1 not.*FAIL" $(CHECKS_OUT)/spare_list_bad.rpt
