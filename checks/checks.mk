TOP   ?= gather_engine
BUILD ?= build

OPENROAD  ?= openroad
PYTHON    ?= python3
VERILATOR ?= verilator

# FINAL DATABASE
FINAL_DIR ?= $(BUILD)/$(TOP)/final
DEF       ?= $(FINAL_DIR)/$(TOP).def
NETLIST   ?= $(FINAL_DIR)/$(TOP).v
SPEF_SLOW ?= $(FINAL_DIR)/$(TOP).slow.spef
SPEF_FAST ?= $(FINAL_DIR)/$(TOP).fast.spef
SDC_FUNC  ?= constraints/$(TOP).func.sdc
SDC_SHIFT ?= constraints/$(TOP).shift.sdc
CHAINS    ?= $(FINAL_DIR)/scan_chains.tsv
OFFSETS   ?= flow/clock_offsets.csv

CHECKS_OUT    ?= $(BUILD)/$(TOP)/checks
CHECK_TIMEOUT ?= 3600

# KIT VIEWS
KIT_DIR  ?= $(FLOW_HOME)/platforms/asap7
KIT_LEFS  = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef
kit_liberty = $(foreach vt,LVT RVT SLVT, \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib
LIBERTY_SLOW = $(call kit_liberty,SS)
LIBERTY_FAST = $(call kit_liberty,FF)
KIT_VERILOG  = $(KIT_DIR)/verilog/stdcell

# LIMITS
# The figures are the specification's, from sections Clock tree and offsets, and Budgets.
INSERTION_LIMIT_PS   ?= 350
SKEW_LIMIT_PS        ?= 80
OFFSET_LIMIT_PS      ?= 120
ARRIVAL_TOLERANCE_PS ?= 25
HOLD_SHARE_LIMIT_PCT ?= 8
SLVT_SHARE_LIMIT_PCT ?= 28

# Repair names each hold buffer it inserts hold followed by a number.
HOLD_NAME_REGEX ?= ^hold[0-9]+$$

RUN_OPENROAD = timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash
RUN_PYTHON   = timeout $(CHECK_TIMEOUT) $(PYTHON)

# Runs one check: the tool's messages go to NAME.log, the items to NAME.rpt, which is
# printed. A crash before the first item prints the end of the log instead.
define run_check
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/$(1).rpt
	@echo "== $(1)"
	@REPORT=$(CHECKS_OUT)/$(1).rpt $(2) > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
	  if [ -s $(CHECKS_OUT)/$(1).rpt ]; then cat $(CHECKS_OUT)/$(1).rpt; else tail -20 $(CHECKS_OUT)/$(1).log; fi; \
	  if [ $$status -ne 0 ]; then grep -iE '^error' $(CHECKS_OUT)/$(1).log | tail -3; \
	    echo "$(1): FAIL (exit $$status, log in $(CHECKS_OUT)/$(1).log)"; fi; \
	  exit $$status
endef

# Runs one check on a bad input. It must fail, and its report must hold the
# expected FAIL line, so that a check that merely cannot run does not count.
define expect_failure
	@mkdir -p $(CHECKS_OUT)/bad
	@rm -f $(CHECKS_OUT)/$(1).rpt
	@echo "== $(1) (bad input, must fail)"
	@REPORT=$(CHECKS_OUT)/$(1).rpt $(2) > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
	  grep -E '$(3)' $(CHECKS_OUT)/$(1).rpt; \
	  if [ $$status -ne 0 ] && grep -qE '$(3)' $(CHECKS_OUT)/$(1).rpt; then echo "$(1): failed as it must"; \
	  else echo "$(1): did not fail as it must (exit $$status)"; exit 1; fi
endef

CHECKS     = check-clocks check-hold-share check-slvt-share check-utilization check-scan-shift check-views
BAD_CHECKS = check-clocks-bad check-hold-share-bad check-slvt-share-bad check-utilization-bad \
             check-scan-shift-bad check-scan-chain-bad check-views-bad

.PHONY: checks checks-bad $(CHECKS) $(BAD_CHECKS)

# Every check runs, so that one failure does not hide the figures of the others.
checks:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

checks-bad:
	@status=0; for check in $(BAD_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

# CLOCK INSERTION, SKEW AND OFFSETS
CLOCK_TARGETS = $(RUN_PYTHON) checks/clock_targets.py --sinks $(CHECKS_OUT)/clock_sinks.tsv \
  --clocks mclk fclk rclk --insertion-clock mclk --insertion-limit $(INSERTION_LIMIT_PS) \
  --skew-limit $(SKEW_LIMIT_PS) --offset-limit $(OFFSET_LIMIT_PS) --arrival-tolerance $(ARRIVAL_TOLERANCE_PS)

$(CHECKS_OUT)/clock_sinks.tsv: $(DEF) $(SPEF_SLOW) $(SDC_FUNC) checks/clock_arrivals.tcl checks/timing_design.tcl
	$(call run_check,clock_arrivals,DEF=$(DEF) SPEF=$(SPEF_SLOW) SDC=$(SDC_FUNC) SINKS=$@ \
	  LEFS="$(KIT_LEFS)" LIBERTY="$(LIBERTY_SLOW)" $(RUN_OPENROAD) checks/clock_arrivals.tcl)

check-clocks: $(CHECKS_OUT)/clock_sinks.tsv
	$(call run_check,clock_targets,$(CLOCK_TARGETS) --offsets $(OFFSETS) \
	  --table-rst $(CHECKS_OUT)/offsets_measured.rst --table-csv $(CHECKS_OUT)/offsets_measured.csv)

# The bad table schedules the west arm 150 ps early, beyond the limit.
check-clocks-bad: $(CHECKS_OUT)/clock_sinks.tsv
	$(call expect_failure,clock_targets_bad,$(CLOCK_TARGETS) --offsets tests/cases/clock_offsets_bad.csv \
	  --table-rst $(CHECKS_OUT)/bad/offsets_measured.rst --table-csv $(CHECKS_OUT)/bad/offsets_measured.csv,scheduled -150 ps.*FAIL)

# MEASURED OFFSET TABLE
# The document names the run and the commit of the database it reads. The run must be
# given, and the commit defaults to the checkout's.
RUN        ?=
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
OFFSET_DOC ?= doc/offsets.rst
ifneq ($(filter offset-table,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error offset-table needs the name of the run that built the database, for example RUN=signoff-3)
endif
endif

COST_RUN = DEF=$(DEF) SDC=$(SDC_FUNC) LEFS="$(KIT_LEFS)" HOLD_NAME_REGEX='$(HOLD_NAME_REGEX)' $(RUN_OPENROAD) checks/offset_costs.tcl
COST_INPUTS = $(DEF) $(SDC_FUNC) checks/offset_costs.tcl checks/timing_design.tcl

$(CHECKS_OUT)/offset_costs_ss.tsv: $(COST_INPUTS) $(SPEF_SLOW)
	$(call run_check,offset_costs_ss,CORNER=SS SPEF=$(SPEF_SLOW) LIBERTY="$(LIBERTY_SLOW)" COSTS=$@ $(COST_RUN))

$(CHECKS_OUT)/offset_costs_ff.tsv: $(COST_INPUTS) $(SPEF_FAST)
	$(call run_check,offset_costs_ff,CORNER=FF SPEF=$(SPEF_FAST) LIBERTY="$(LIBERTY_FAST)" COSTS=$@ $(COST_RUN))

OFFSET_TABLE_INPUTS = $(CHECKS_OUT)/clock_sinks.tsv $(CHECKS_OUT)/offset_costs_ss.tsv $(CHECKS_OUT)/offset_costs_ff.tsv
OFFSET_TABLE = $(RUN_PYTHON) checks/offset_table.py --sinks $(CHECKS_OUT)/clock_sinks.tsv \
  --setup $(CHECKS_OUT)/offset_costs_ss.tsv --hold $(CHECKS_OUT)/offset_costs_ff.tsv --clocks mclk fclk rclk \
  --arrival-tolerance $(ARRIVAL_TOLERANCE_PS) --run '$(RUN)' --commit '$(RUN_COMMIT)' --target $(OFFSET_TARGET) \
  --title '$(OFFSET_TITLE)'
OFFSET_TARGET ?= offset-table
OFFSET_TITLE  ?= Measured clock offsets

.PHONY: offset-table offset-table-bad
BAD_CHECKS += offset-table-bad

offset-table: $(OFFSET_TABLE_INPUTS)
	$(call run_check,offset_table,$(OFFSET_TABLE) --offsets $(OFFSETS) --output $(OFFSET_DOC))

# The bad table names a fifth bank in place of waiter memory 0, and the bad cost run is given
# parasitics that do not exist. Neither may leave a table behind.
offset-table-bad: $(OFFSET_TABLE_INPUTS)
	@mkdir -p $(CHECKS_OUT)/bad
	@rm -f $(CHECKS_OUT)/bad/offsets.rst $(CHECKS_OUT)/bad/missing.spef $(CHECKS_OUT)/bad/offset_costs.tsv
	$(call expect_failure,offset_table_bad,$(OFFSET_TABLE) --offsets tests/cases/clock_offsets_unmatched.csv \
	  --run bad-input --output $(CHECKS_OUT)/bad/offsets.rst,matches no macro clock pin.*FAIL)
	@test ! -e $(CHECKS_OUT)/bad/offsets.rst || { echo "offset_table_bad: a table was written"; exit 1; }
	$(call expect_failure,offset_costs_bad,CORNER=FF SPEF=$(CHECKS_OUT)/bad/missing.spef LIBERTY="$(LIBERTY_FAST)" \
	  COSTS=$(CHECKS_OUT)/bad/offset_costs.tsv $(COST_RUN),cannot read the SPEF file.*FAIL)
	@test ! -e $(CHECKS_OUT)/bad/offset_costs.tsv || { echo "offset_costs_bad: a cost file was written"; exit 1; }

# HOLD BUFFER SHARE
LAYOUT_ENV = LEFS="$(KIT_LEFS)" HOLD_NAME_REGEX='$(HOLD_NAME_REGEX)' HOLD_SHARE_LIMIT_PCT=$(HOLD_SHARE_LIMIT_PCT) \
  SLVT_SHARE_LIMIT_PCT=$(SLVT_SHARE_LIMIT_PCT)

check-hold-share: $(DEF)
	$(call run_check,hold_share,DEF=$(DEF) $(LAYOUT_ENV) $(RUN_OPENROAD) checks/hold_share.tcl)

# Every buffer, delay cell and inverter of the final database is renamed as a hold buffer.
check-hold-share-bad: $(DEF)
	@mkdir -p $(CHECKS_OUT)/bad
	$(PYTHON) checks/bad_inputs.py rename-buffers $(DEF) $(CHECKS_OUT)/bad/hold_buffers.def
	$(call expect_failure,hold_share_bad,DEF=$(CHECKS_OUT)/bad/hold_buffers.def $(LAYOUT_ENV) \
	  $(RUN_OPENROAD) checks/hold_share.tcl,^hold buffers:.*FAIL)

# SLVT SHARE
check-slvt-share: $(DEF)
	$(call run_check,slvt_share,DEF=$(DEF) $(LAYOUT_ENV) $(RUN_OPENROAD) checks/slvt_share.tcl)

# Every standard cell of the final database is moved to its SLVT twin.
check-slvt-share-bad: $(DEF)
	@mkdir -p $(CHECKS_OUT)/bad
	$(PYTHON) checks/bad_inputs.py all-slvt $(DEF) $(CHECKS_OUT)/bad/all_slvt.def
	$(call expect_failure,slvt_share_bad,DEF=$(CHECKS_OUT)/bad/all_slvt.def $(LAYOUT_ENV) \
	  $(RUN_OPENROAD) checks/slvt_share.tcl,^SLVT cells:.*FAIL)

# UTILIZATION OF THE L
check-utilization: $(DEF)
	$(call run_check,utilization,DEF=$(DEF) $(LAYOUT_ENV) $(RUN_OPENROAD) checks/utilization.tcl)

# The notch's blockage is made soft, so the L cannot be found.
check-utilization-bad: $(DEF)
	@mkdir -p $(CHECKS_OUT)/bad
	$(PYTHON) checks/bad_inputs.py soft-notch $(DEF) $(CHECKS_OUT)/bad/soft_notch.def
	$(call expect_failure,utilization_bad,DEF=$(CHECKS_OUT)/bad/soft_notch.def $(LAYOUT_ENV) \
	  $(RUN_OPENROAD) checks/utilization.tcl,cannot be measured.*FAIL)

# SCAN SHIFT SIMULATION
# The kit's cell models exist in RVT only, so a copy of the netlist names every cell
# by its RVT twin, which has the same function. The sequential cells are the project's.
SCAN_CHAIN_COUNT = 8
SCAN_MODELS = checks/scan_cells.v $(foreach group,AO INVBUF OA SIMPLE,$(KIT_VERILOG)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(KIT_VERILOG)/empty.v macros/fakeregfile_128x64.sv macros/fakeram7_256x32.sv

# scan_shift: name, netlist, folder
define scan_shift
	@mkdir -p $(3)
	$(call run_check,$(1)_chains,$(RUN_PYTHON) checks/scan_chains.py --netlist $(2) --top $(TOP) \
	  --chains $(SCAN_CHAIN_COUNT) --chain-file $(CHAINS) --plusargs $(3)/plusargs \
	  $(if $(wildcard $(VIEW_SPARES)),--spares $(VIEW_SPARES)))
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(2) > $(3)/netlist.v
	@echo "== $(1)_build"
	@timeout $(CHECK_TIMEOUT) $(VERILATOR) --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	  --top-module scan_shift_tb --Mdir $(3)/obj -o scan_shift checks/scan_shift_tb.sv $(SCAN_MODELS) $(3)/netlist.v \
	  > $(CHECKS_OUT)/$(1)_build.log 2>&1 || { tail -20 $(CHECKS_OUT)/$(1)_build.log; echo "$(1)_build: FAIL"; exit 1; }
	@echo "built the simulation of $(2) in $(3)/obj, log in $(CHECKS_OUT)/$(1)_build.log"
endef

check-scan-shift: $(NETLIST)
	$(call scan_shift,scan,$(NETLIST),$(CHECKS_OUT)/scan)
	$(call run_check,scan_shift,timeout $(CHECK_TIMEOUT) $(CHECKS_OUT)/scan/obj/scan_shift \
	  +report=$(CHECKS_OUT)/scan_shift.rpt $$(cat $(CHECKS_OUT)/scan/plusargs))

# One scan flop has its scan enable tied low. The trace cannot see it, and the
# simulation must.
check-scan-shift-bad: $(NETLIST)
	@mkdir -p $(CHECKS_OUT)/bad/scan
	$(PYTHON) checks/bad_inputs.py open-scan-enable $(NETLIST) $(CHECKS_OUT)/bad/open_scan_enable.v
	$(call scan_shift,scan_bad,$(CHECKS_OUT)/bad/open_scan_enable.v,$(CHECKS_OUT)/bad/scan)
	$(call expect_failure,scan_shift_bad,timeout $(CHECK_TIMEOUT) $(CHECKS_OUT)/bad/scan/obj/scan_shift \
	  +report=$(CHECKS_OUT)/scan_shift_bad.rpt $$(cat $(CHECKS_OUT)/bad/scan/plusargs),[1-9][0-9]* mismatches from cycle.*FAIL)

# One scan flop in the middle of the netlist has its scan input tied low, which cuts its chain.
check-scan-chain-bad: $(NETLIST)
	@mkdir -p $(CHECKS_OUT)/bad
	$(PYTHON) checks/bad_inputs.py cut-chain $(NETLIST) $(CHECKS_OUT)/bad/cut_chain.v
	$(call expect_failure,scan_chain_bad,$(RUN_PYTHON) checks/scan_chains.py --netlist $(CHECKS_OUT)/bad/cut_chain.v \
	  --top $(TOP) --chains $(SCAN_CHAIN_COUNT) --plusargs $(CHECKS_OUT)/bad/cut_chain.plusargs,not exactly one stop  FAIL)
