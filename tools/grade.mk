# DDR5-8800 SPEED GRADE
# gather_engine_8800 is the release 1.1 RTL at a 909 ps memory clock, laid out in
# release 1.0's L with its pins and memories. Its flow runs in a build folder and
# flow variant of its own, through global routing with ideal clocks.
GRADE         := $(TOP)_8800
GRADE_DIR     := $(BUILD)/$(GRADE)
GRADE_LIMITS  := signoff/$(GRADE).limits.toml
GRADE_SDC     := constraints/$(GRADE).func.sdc
GRADE_SYNTH   := $(GRADE_DIR)/synth/$(TOP).v

.PHONY: grade-synth grade-floorplan grade-place grade-route grade-timing grade-repair grade-picture grade-early \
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
# The flow of release 1.0 with the grade's settings, flow/config_8800.mk, in variant 8800.
GRADE_WORK    = $(abspath $(GRADE_DIR))/orfs
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/$(TOP)/8800
GRADE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config_8800.mk \
  WORK_HOME=$(GRADE_WORK) FLOW_VARIANT=8800 OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*' \
  -o $(GRADE_RESULTS)/1_2_yosys.v -o $(GRADE_RESULTS)/1_2_yosys.sdc

# A new netlist, or a change of any script or setting of the layout, restarts it.
$(GRADE_RESULTS)/layout.md5: always
	$(call write_digest,flow/config.mk flow/config_8800.mk flow/floorplan_8800.tcl flow/ideal_offsets.tcl \
	  flow/clock_offsets.csv flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_notch.tcl \
	  flow/scan_stitch.tcl $(GRADE_SDC))

$(GRADE_RESULTS)/1_2_yosys.v: $(GRADE_SYNTH) $(GRADE_RESULTS)/layout.md5
	mkdir -p $(GRADE_RESULTS)
	rm -f $(GRADE_RESULTS)/1_synth.* $(GRADE_RESULTS)/2_* $(GRADE_RESULTS)/3_* $(GRADE_RESULTS)/5_*
	cp $(GRADE_SYNTH) $@
	cp $(GRADE_SDC) $(GRADE_RESULTS)/1_2_yosys.sdc

grade-floorplan: $(GRADE_RESULTS)/1_2_yosys.v
	$(GRADE_ORFS) floorplan
	$(MAKE) --no-print-directory $(GRADE_DIR)/floorplan/$(TOP).def

grade-place: $(GRADE_RESULTS)/1_2_yosys.v
	$(GRADE_ORFS) place
	$(MAKE) --no-print-directory $(GRADE_DIR)/placed/$(TOP).def

# The stages that are kept, each as DEF too.
$(GRADE_DIR)/floorplan/$(TOP).def: $(GRADE_RESULTS)/2_floorplan.odb
	mkdir -p $(dir $@)
	ODB=$< DEF=$@ $(LAYPNR) -exit -no_init tools/write_def.tcl > $(dir $@)write_def.log 2>&1
	cp $(GRADE_RESULTS)/2_floorplan.sdc $(dir $@)$(TOP).sdc

$(GRADE_DIR)/placed/$(TOP).def: $(GRADE_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	ODB=$< DEF=$@ $(LAYPNR) -exit -no_init tools/write_def.tcl > $(dir $@)write_def.log 2>&1
	cp $(GRADE_RESULTS)/3_place.sdc $(dir $@)$(TOP).sdc
	cp $(GRADE_RESULTS)/scan_chains.tsv $(dir $@)

# TIMING WITH IDEAL CLOCKS
# Each saved stage is timed at the slow corner for setup and at the fast one for
# hold, with the offset groups' intended offsets as ideal latency. Setup and hold
# paths within these slacks (ps) are listed.
GRADE_SETUP_BOUND ?= 150
GRADE_HOLD_BOUND  ?= 150
GRADE_TIMING = $(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ideal_timing.tcl

$(GRADE_DIR)/timing/placed/slack.tsv: $(GRADE_RESULTS)/3_place.odb flow/ideal_timing.tcl flow/ideal_offsets.tcl
	mkdir -p $(dir $@)
	$(GRADE_TIMING) STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc PARASITICS=placement \
	  SETUP_BOUND=$(GRADE_SETUP_BOUND) HOLD_BOUND=$(GRADE_HOLD_BOUND) REPORT_DIR=$(abspath $(dir $@)) \
	  > $(dir $@)timing.log 2>&1
	test -s $@ || { tail -20 $(dir $@)timing.log; exit 1; }
	column -t -s '	' $@

# Global routing, timed in the same session with the router's parasitics.
$(GRADE_DIR)/timing/global_route/slack.tsv: $(GRADE_RESULTS)/3_place.odb flow/global_route_8800.tcl \
    flow/ideal_timing.tcl flow/ideal_offsets.tcl
	mkdir -p $(dir $@)
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route_8800.tcl PARASITICS=global_routing \
	  SETUP_BOUND=$(GRADE_SETUP_BOUND) HOLD_BOUND=$(GRADE_HOLD_BOUND) REPORT_DIR=$(abspath $(dir $@)) \
	  > $(dir $@)route.log 2>&1
	test -s $@ || { tail -20 $(dir $@)route.log; exit 1; }
	cp $(GRADE_WORK)/reports/asap7/$(TOP)/8800/congestion.rpt $(dir $@)
	column -t -s '	' $@

$(GRADE_DIR)/global_route/$(TOP).def: $(GRADE_DIR)/timing/global_route/slack.tsv
	mkdir -p $(dir $@)
	ODB=$(GRADE_RESULTS)/5_1_grt.odb DEF=$@ $(LAYPNR) -exit -no_init tools/write_def.tcl > $(dir $@)write_def.log 2>&1
	cp $(GRADE_RESULTS)/5_1_grt.sdc $(GRADE_RESULTS)/route.guide $(dir $@)

grade-route: $(GRADE_DIR)/global_route/$(TOP).def

# Release 1.0's placed database, timed by the same script at its own constraints, is
# the DDR5-8000 part's figure at the same stage.
$(GRADE_DIR)/timing/base_placed/slack.tsv: $(ORFS_RESULTS)/3_place.odb flow/ideal_timing.tcl flow/ideal_offsets.tcl
	mkdir -p $(dir $@)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ideal_timing.tcl RUN_LOG_NAME_STEM=ideal_timing STAGE_ODB=3_place.odb \
	  STAGE_SDC=3_place.sdc PARASITICS=placement SETUP_BOUND=$(GRADE_SETUP_BOUND) HOLD_BOUND=$(GRADE_HOLD_BOUND) \
	  REPORT_DIR=$(abspath $(dir $@)) > $(dir $@)timing.log 2>&1
	test -s $@ || { tail -20 $(dir $@)timing.log; exit 1; }
	column -t -s '	' $@

grade-timing: $(GRADE_DIR)/timing/placed/slack.tsv $(GRADE_DIR)/timing/global_route/slack.tsv \
  $(GRADE_DIR)/timing/base_placed/slack.tsv

# TRIAL REPAIR
# Setup repair by sizing and Vt alone at placement, aiming at the guard that release
# 1.0's endpoints lost from placement to routing (5th percentile), on the grade and on
# release 1.0's placed database with the same script.
GRADE_TRIAL_MARGIN ?= 66

$(GRADE_DIR)/repair/grade/trial.tsv: $(GRADE_RESULTS)/3_place.odb flow/trial_repair.tcl flow/ideal_offsets.tcl
	mkdir -p $(dir $@)
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trial_repair.tcl RUN_LOG_NAME_STEM=trial_repair STAGE_ODB=3_place.odb \
	  STAGE_SDC=3_place.sdc TRIAL_MARGIN=$(GRADE_TRIAL_MARGIN) TRIAL_ODB=3_trial_repair.odb \
	  REPORT_DIR=$(abspath $(dir $@)) > $(dir $@)repair.log 2>&1
	test -s $@ || { tail -20 $(dir $@)repair.log; exit 1; }

$(GRADE_DIR)/repair/base/trial.tsv: $(ORFS_RESULTS)/3_place.odb flow/trial_repair.tcl flow/ideal_offsets.tcl
	mkdir -p $(dir $@)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trial_repair.tcl RUN_LOG_NAME_STEM=trial_repair STAGE_ODB=3_place.odb \
	  STAGE_SDC=3_place.sdc TRIAL_MARGIN=$(GRADE_TRIAL_MARGIN) REPORT_DIR=$(abspath $(dir $@)) > $(dir $@)repair.log 2>&1
	test -s $@ || { tail -20 $(dir $@)repair.log; exit 1; }

grade-repair: $(GRADE_DIR)/repair/grade/trial.tsv $(GRADE_DIR)/repair/base/trial.tsv
	for run in grade base; do echo $$run; column -t -s '	' $(GRADE_DIR)/repair/$$run/trial.tsv; done

# EARLY SIGN-OFF
grade-early: $(GRADE_DIR)/placed/$(TOP).def $(GRADE_DIR)/design.json
	signoff run signoff/$(GRADE).toml --early $< --out $(BUILD)/signoff/early-8800

# PICTURE
# The placed grade, kept to 16 colours like the other pictures.
grade-picture: $(GRADE_DIR)/placed/$(TOP).def
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(GRADE_DIR)/placed/layout.png \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl
	convert $(GRADE_DIR)/placed/layout.png -colors 16 PNG8:runs/placed_8800.png

# CHECKS
# The grade's floorplan and global route against release 1.0's routed DEF, and the
# endpoint classes of each stage. Each check is seen to fail on a broken copy.
grade-checks: $(GRADE_DIR)/floorplan/$(TOP).def $(GRADE_DIR)/global_route/$(TOP).def grade-timing
	python3 checks/same_floorplan.py $(BASE_DEF) $(GRADE_DIR)/floorplan/$(TOP).def
	python3 checks/same_floorplan.py $(BASE_DEF) $(GRADE_DIR)/global_route/$(TOP).def
	for stage in placed global_route; do \
	  python3 checks/setup_classes.py $(GRADE_DIR)/timing/$$stage/setup_paths.tsv --below 60 \
	    --hold $(GRADE_DIR)/timing/$$stage/hold_paths.tsv --list $(GRADE_DIR)/timing/$$stage/classes.tsv \
	    > $(GRADE_DIR)/timing/$$stage/classes.txt || exit 1; \
	  column -t -s '	' $(GRADE_DIR)/timing/$$stage/classes.txt | cut -c1-160; \
	done
	python3 checks/setup_classes.py $(GRADE_DIR)/timing/placed/setup_paths.tsv \
	  --base-placed $(GRADE_DIR)/timing/base_placed/setup_paths.tsv --base-routed $(PATHS_DIR)/base.func.SS.tsv \
	  --list $(GRADE_DIR)/timing/placed/projected.tsv > $(GRADE_DIR)/timing/placed/projected.txt
	column -t -s '	' $(GRADE_DIR)/timing/placed/projected.txt | cut -c1-160

# Expected to fail: a memory turned and a pin moved; a path line cut short; an
# endpoint of an unknown clock group.
grade-checks-bad: $(GRADE_DIR)/floorplan/$(TOP).def grade-timing
	mkdir -p $(GRADE_DIR)/bad
	python3 checks/break_floorplan.py $(GRADE_DIR)/floorplan/$(TOP).def $(GRADE_DIR)/bad/floorplan.def
	! python3 checks/same_floorplan.py $(BASE_DEF) $(GRADE_DIR)/bad/floorplan.def > $(GRADE_DIR)/bad/floorplan.log
	grep "^FAIL" $(GRADE_DIR)/bad/floorplan.log
	grep -q "^FAIL  pin mem_req_valid is not as in the reference" $(GRADE_DIR)/bad/floorplan.log
	grep -q "^FAIL  memory .* is not as in the reference" $(GRADE_DIR)/bad/floorplan.log
	sed '3s/\t[^\t]*$$//' $(GRADE_DIR)/timing/placed/setup_paths.tsv > $(GRADE_DIR)/bad/short.tsv
	! python3 checks/setup_classes.py $(GRADE_DIR)/bad/short.tsv --below 150 2> $(GRADE_DIR)/bad/short.log
	grep -q "^FAIL  .*short.tsv:3: 21 fields, not 22" $(GRADE_DIR)/bad/short.log
	sed '3s/\tmclk\t/\tvclk\t/; 3s/\tfclk\t/\tvclk\t/' $(GRADE_DIR)/timing/placed/setup_paths.tsv \
	  > $(GRADE_DIR)/bad/group.tsv
	! python3 checks/setup_classes.py $(GRADE_DIR)/bad/group.tsv --below 150 2> $(GRADE_DIR)/bad/group.log
	grep -q "^FAIL  no class for" $(GRADE_DIR)/bad/group.log
	cat $(GRADE_DIR)/bad/*.log
