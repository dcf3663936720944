# DDR5-8800 SPEED GRADE
# gather_engine_8800 is the release 1.1 RTL at a 909 ps memory clock, laid out in
# release 1.0's L with its pins and memories. Its flow runs in a build folder and
# flow variant of its own, through global routing with ideal clocks.
GRADE         := $(TOP)_8800
GRADE_DIR     := $(BUILD)/$(GRADE)
GRADE_LIMITS  := signoff/$(GRADE).limits.toml
GRADE_SDC     := constraints/$(GRADE).func.sdc
GRADE_SYNTH   := $(GRADE_DIR)/synth/$(TOP).v

.PHONY: grade-synth grade-floorplan grade-place grade-timing grade-repair grade-picture grade-final-picture grade-early \
        grade-checks grade-checks-bad

# DESIGN FILE
# The design file of the release sources, with the grade's clock periods, layout
# settings and constraints.
$(GRADE_DIR)/design.json: $(RELEASE_DIR)/design.json $(GRADE_LIMITS) eco/design_json.py
	mkdir -p $(dir $@)
	python3 eco/design_json.py $(RELEASE_SRC) --limits $(GRADE_LIMITS) --flow-config flow/config_8800.mk \
	  --sdc $(GRADE_SDC) < $(RELEASE_SRC)/design.json > $@

# SYNTHESIS
# The release RTL with the part's synthesis script and the grade's constraints.
$(GRADE_DIR)/synth/inputs.md5: $(RELEASE_DIR)/design.json always
	$(call write_digest,$(RELEASE_RTL) tools/synth.tcl tools/synth_8800.tcl $(GRADE_SDC))

$(GRADE_SYNTH): $(GRADE_DIR)/synth/inputs.md5
	mkdir -p $(dir $@)
	GRADE_SDC=$(GRADE_SDC) $(GATESYN) tools/synth_8800.tcl $(TOP) $(MISS_DEPTH) $(dir $@) $(NUM_CORES) $(RELEASE_RTL) \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042" $(dir $@)synth.log

grade-synth: $(GRADE_SYNTH) $(GRADE_DIR)/design.json

# LAYOUT
# The rules of tools.mk run again in a make of their own, pointed at the grade's folder,
# flow settings and variant, constraints and offset table. -o keeps that make from
# synthesizing the release 1.0 RTL in place of the grade's netlist. Every stage after
# synthesis reads the grade's constraints and offset table through flow/config_8800.mk.
GRADE_OFFSETS := flow/clock_offsets_8800.csv
GRADE_FINAL   := $(GRADE_DIR)/final
GRADE_MAKE = $(MAKE) --no-print-directory -o $(GRADE_SYNTH) DESIGN_DIR=$(GRADE_DIR) FLOW_CONFIG=flow/config_8800.mk \
  LAYOUT_VARIANT=8800 ECO_VARIANT=8800_eco FLOORPLAN_HOOK=flow/floorplan_8800.tcl \
  FLOORPLAN_EXTRA="flow/ideal_offsets.tcl $(GRADE_OFFSETS)" PLACE_EXTRA=flow/bank_regions.tcl \
  ROUTE_EXTRA="flow/spare_cells.tcl eco/spares.tcl flow/route_timing.tcl flow/stage_timing.tcl" \
  SDC_FUNC=$(GRADE_SDC) OFFSETS=$(GRADE_OFFSETS) CHECKS_OUT=$(GRADE_DIR)/checks
GRADE_WORK    = $(abspath $(GRADE_DIR))/orfs
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/$(TOP)/8800
GRADE_REPORTS = $(GRADE_WORK)/reports/asap7/$(TOP)/8800
GRADE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config_8800.mk \
  WORK_HOME=$(GRADE_WORK) FLOW_VARIANT=8800 OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*' \
  -o $(GRADE_RESULTS)/1_2_yosys.v -o $(GRADE_RESULTS)/1_2_yosys.sdc

.PHONY: grade-cts grade-grt grade-final grade-views grade-layout-checks grade-stage-sdc grade-stage-sdc-bad

grade-floorplan: $(GRADE_SYNTH)
	$(GRADE_MAKE) floorplan

grade-place: $(GRADE_SYNTH)
	$(GRADE_MAKE) place

grade-cts: $(GRADE_SYNTH)
	$(GRADE_MAKE) cts

grade-grt: $(GRADE_SYNTH)
	$(GRADE_MAKE) grt

grade-final: $(GRADE_SYNTH)
	$(GRADE_MAKE) final
	cp $(GRADE_RESULTS)/spares.tsv $(GRADE_FINAL)/spares.tsv

grade-views: grade-final
	$(GRADE_MAKE) views

# TIMING AT PLACEMENT AND GLOBAL ROUTE
# The placed grade is timed at the slow corner for setup and at the fast one for hold,
# with the offset table's intents as ideal latency. At global route the flow's own hook
# writes the same tables from the router's parasitics and the built trees. Setup and hold
# paths within these slacks (ps) are listed.
GRADE_SETUP_BOUND ?= 150
GRADE_HOLD_BOUND  ?= 150
GRADE_TIMING_DIR  := $(GRADE_DIR)/timing

grade-timing: grade-place grade-grt
	mkdir -p $(GRADE_TIMING_DIR)/placed
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ideal_timing.tcl STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc \
	  PARASITICS=placement SETUP_BOUND=$(GRADE_SETUP_BOUND) HOLD_BOUND=$(GRADE_HOLD_BOUND) \
	  REPORT_DIR=$(abspath $(GRADE_TIMING_DIR)/placed) > $(GRADE_TIMING_DIR)/placed/timing.log 2>&1
	test -s $(GRADE_TIMING_DIR)/placed/slack.tsv || { tail -20 $(GRADE_TIMING_DIR)/placed/timing.log; exit 1; }
	rm -rf $(GRADE_TIMING_DIR)/global_route
	cp -r $(GRADE_REPORTS)/global_route_timing $(GRADE_TIMING_DIR)/global_route
	test -s $(GRADE_TIMING_DIR)/global_route/slack.tsv
	cp $(GRADE_REPORTS)/congestion.rpt $(GRADE_TIMING_DIR)/global_route/
	mkdir -p $(GRADE_DIR)/global_route
	ODB=$(GRADE_RESULTS)/5_1_grt.odb DEF=$(GRADE_DIR)/global_route/$(TOP).def $(LAYPNR) -exit -no_init tools/write_def.tcl \
	  > $(GRADE_DIR)/global_route/write_def.log 2>&1
	for stage in placed global_route; do echo $$stage; column -t -s '	' $(GRADE_TIMING_DIR)/$$stage/slack.tsv; done

# CONSTRAINTS OF THE STAGES
# The constraints that the tree and global-route stages saved must be the grade's: mclk at
# 909 ps and 364 ps on every memory port. The part's saved constraints must fail.
STAGE_SDC_CHECK = python3 checks/stage_constraints.py --clock mclk --period 909 --ports 'mem_*' --budget 364

grade-stage-sdc: grade-grt
	$(STAGE_SDC_CHECK) $(GRADE_RESULTS)/4_cts.sdc $(GRADE_RESULTS)/5_1_grt.sdc

grade-stage-sdc-bad: $(ORFS_RESULTS)/4_cts.sdc
	! $(STAGE_SDC_CHECK) $< > $(GRADE_DIR)/stage_sdc_bad.log 2>&1
	grep "^FAIL" $(GRADE_DIR)/stage_sdc_bad.log

# TRIAL REPAIR
# Setup repair by sizing and Vt alone at placement, aiming at the guard that release
# 1.0's endpoints lost from placement to routing (5th percentile).
GRADE_TRIAL_MARGIN ?= 66

grade-repair: grade-place
	mkdir -p $(GRADE_DIR)/repair/grade
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trial_repair.tcl RUN_LOG_NAME_STEM=trial_repair STAGE_ODB=3_place.odb \
	  STAGE_SDC=3_place.sdc TRIAL_MARGIN=$(GRADE_TRIAL_MARGIN) TRIAL_ODB=3_trial_repair.odb \
	  REPORT_DIR=$(abspath $(GRADE_DIR)/repair/grade) > $(GRADE_DIR)/repair/grade/repair.log 2>&1
	column -t -s '	' $(GRADE_DIR)/repair/grade/trial.tsv

# EARLY SIGN-OFF
grade-early: grade-place $(GRADE_DIR)/design.json
	signoff run signoff/$(GRADE).toml -j $(NUM_CORES) --early $(GRADE_DIR)/placed/$(TOP).def --out $(BUILD)/signoff/early-8800

# PICTURES
# The placed and the final grade, kept to 16 colours like the other pictures.
grade-picture: grade-place
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_DIR)/placed/$(TOP).def PICTURE=$(GRADE_DIR)/placed/layout.png \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl
	convert $(GRADE_DIR)/placed/layout.png -colors 16 PNG8:runs/placed_8800.png

grade-final-picture: grade-final
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_FINAL)/$(TOP).def PICTURE=$(GRADE_FINAL)/layout.png \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl
	convert $(GRADE_FINAL)/layout.png -colors 16 PNG8:runs/final_8800.png

# CHECKS
# The grade's floorplan and global route against release 1.0's routed DEF, and the
# endpoint classes of each stage. Each check is seen to fail on a broken copy.
grade-checks: grade-timing
	python3 checks/same_floorplan.py $(BASE_DEF) $(GRADE_DIR)/floorplan/$(TOP).def
	python3 checks/same_floorplan.py $(BASE_DEF) $(GRADE_DIR)/global_route/$(TOP).def
	for stage in placed global_route; do \
	  python3 checks/setup_classes.py $(GRADE_TIMING_DIR)/$$stage/setup_paths.tsv --below 60 --offsets $(GRADE_OFFSETS) \
	    --hold $(GRADE_TIMING_DIR)/$$stage/hold_paths.tsv --list $(GRADE_TIMING_DIR)/$$stage/classes.tsv \
	    > $(GRADE_TIMING_DIR)/$$stage/classes.txt || exit 1; \
	  column -t -s '	' $(GRADE_TIMING_DIR)/$$stage/classes.txt | cut -c1-160; \
	done

# Expected to fail: a memory turned and a pin moved; a path line cut short; an
# endpoint of an unknown clock group.
grade-checks-bad: grade-timing
	mkdir -p $(GRADE_DIR)/bad
	python3 checks/break_floorplan.py $(GRADE_DIR)/floorplan/$(TOP).def $(GRADE_DIR)/bad/floorplan.def
	! python3 checks/same_floorplan.py $(BASE_DEF) $(GRADE_DIR)/bad/floorplan.def > $(GRADE_DIR)/bad/floorplan.log
	grep "^FAIL" $(GRADE_DIR)/bad/floorplan.log
	grep -q "^FAIL  pin mem_req_valid is not as in the reference" $(GRADE_DIR)/bad/floorplan.log
	grep -q "^FAIL  memory .* is not as in the reference" $(GRADE_DIR)/bad/floorplan.log
	sed '3s/\t[^\t]*$$//' $(GRADE_TIMING_DIR)/placed/setup_paths.tsv > $(GRADE_DIR)/bad/short.tsv
	! python3 checks/setup_classes.py $(GRADE_DIR)/bad/short.tsv --below 150 2> $(GRADE_DIR)/bad/short.log
	grep -q "^FAIL  .*short.tsv:3: 21 fields, not 22" $(GRADE_DIR)/bad/short.log
	sed '3s/\tmclk\t/\tvclk\t/; 3s/\tfclk\t/\tvclk\t/' $(GRADE_TIMING_DIR)/placed/setup_paths.tsv \
	  > $(GRADE_DIR)/bad/group.tsv
	! python3 checks/setup_classes.py $(GRADE_DIR)/bad/group.tsv --below 150 2> $(GRADE_DIR)/bad/group.log
	grep -q "^FAIL  no class for" $(GRADE_DIR)/bad/group.log
	cat $(GRADE_DIR)/bad/*.log
