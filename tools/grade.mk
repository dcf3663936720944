# DDR5-8800 SPEED GRADE
# gather_engine_8800 is the release 1.4 RTL at a 909 ps memory clock, laid out in
# release 1.0's L with its pins and memories. Its flow runs in a build folder and
# flow variant of its own, through global routing with ideal clocks.
GRADE         := $(TOP)_8800
GRADE_DIR     := $(BUILD)/$(GRADE)
GRADE_LIMITS  := signoff/$(GRADE).limits.toml
GRADE_SDC     := constraints/$(GRADE).func.sdc
GRADE_SHIFT_SDC ?= constraints/$(TOP).shift.sdc
GRADE_SYNTH   := $(GRADE_DIR)/synth/$(TOP).v

# A derivative of the grade runs these rules with its own sources, layout settings and
# variant in place of these (tools/tp.mk).
GRADE_SOURCES     ?= $(RELEASE14_DIR)
GRADE_SOURCES_SRC ?= $(RELEASE14_SRC)
GRADE_SOURCES_RTL ?= $(RELEASE14_RTL)
GRADE_FLOW_CONFIG ?= flow/config_8800.mk
GRADE_FLOW_BASES  ?=
GRADE_VARIANT     ?= 8800
GRADE_NAME        ?= 8800
GRADE_TITLE       ?= the DDR5-8800 grade
GRADE_MEMORY_PINS ?= 18

# A derivative whose memories differ from release 1.0's in master names their LEFs, so that the
# floorplan checks hold each to its place and leave out the rows where the outlines differ.
GRADE_FLOORPLAN_LEFS    ?=
GRADE_FLOORPLAN_OPTIONS  = $(if $(GRADE_FLOORPLAN_LEFS),--lef $(GRADE_FLOORPLAN_LEFS))

.PHONY: grade-synth grade-floorplan grade-place grade-timing grade-repair grade-picture grade-final-picture grade-early \
        grade-checks grade-checks-bad

# DESIGN FILE
# The design file of the release 1.4 sources, with the grade's clock periods, layout
# settings and constraints. Release 1.2 took release 1.1's sources and release 1.3's grade
# took release 1.3's; both build at their own commits.
$(GRADE_DIR)/design.json: $(GRADE_SOURCES)/design.json $(GRADE_LIMITS) eco/design_json.py
	mkdir -p $(dir $@)
	python3 eco/design_json.py $(GRADE_SOURCES_SRC) --limits $(GRADE_LIMITS) --flow-config $(GRADE_FLOW_CONFIG) \
	  --sdc $(GRADE_SDC) < $(GRADE_SOURCES_SRC)/design.json > $@

# SYNTHESIS
# The release 1.4 RTL with the part's synthesis script and the grade's constraints.
# The grade's own layout make, and the makes that it starts, take the netlist as given.
ifneq ($(DESIGN_DIR),$(GRADE_DIR))
$(GRADE_DIR)/synth/inputs.md5: $(GRADE_SOURCES)/design.json always
	$(call write_digest,$(GRADE_SOURCES_RTL) tools/synth.tcl tools/synth_8800.tcl $(GRADE_SDC))

$(GRADE_SYNTH): $(GRADE_DIR)/synth/inputs.md5
	mkdir -p $(dir $@)
	GRADE_SDC=$(GRADE_SDC) $(GATESYN) tools/synth_8800.tcl $(TOP) $(MISS_DEPTH) $(dir $@) $(NUM_CORES) $(GRADE_SOURCES_RTL) \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042" $(dir $@)synth.log
endif

grade-synth: $(GRADE_SYNTH) $(GRADE_DIR)/design.json

# LAYOUT
# The rules of tools.mk run again in a make of their own, pointed at the grade's folder,
# flow settings and variant, constraints and offset table. Its variant keeps that make,
# and every make that it starts, from synthesizing the release 1.0 RTL in place of the
# grade's netlist (tools.mk, SYNTHESIS). Every stage after synthesis reads the grade's
# constraints and offset table through flow/config_8800.mk.
GRADE_OFFSETS := flow/clock_offsets_8800.csv
GRADE_FINAL   := $(GRADE_DIR)/final
GRADE_MAKE = $(MAKE) --no-print-directory DESIGN_DIR=$(GRADE_DIR) FLOW_CONFIG=$(GRADE_FLOW_CONFIG) FLOW_CONFIG_BASES="$(GRADE_FLOW_BASES)" \
  LAYOUT_VARIANT=$(GRADE_VARIANT) ECO_VARIANT=$(GRADE_VARIANT)_eco FLOORPLAN_HOOK=flow/floorplan_8800.tcl \
  FLOORPLAN_EXTRA="flow/ideal_offsets.tcl $(GRADE_OFFSETS)" \
  PLACE_EXTRA="flow/place_prepare_8800.tcl flow/bank_regions.tcl flow/memory_gates.tcl flow/stitch_8800.tcl flow/test_controls.tcl flow/bypass_select.tcl" \
  ROUTE_EXTRA="flow/spare_cells.tcl eco/spares.tcl flow/route_timing.tcl flow/stage_timing.tcl" \
  SDC_FUNC=$(GRADE_SDC) SDC_SHIFT=$(GRADE_SHIFT_SDC) OFFSETS=$(GRADE_OFFSETS) CHECKS_OUT=$(GRADE_DIR)/checks
GRADE_WORK    = $(abspath $(GRADE_DIR))/orfs
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/$(TOP)/$(GRADE_VARIANT)
GRADE_REPORTS = $(GRADE_WORK)/reports/asap7/$(TOP)/$(GRADE_VARIANT)
GRADE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(GRADE_FLOW_CONFIG) \
  WORK_HOME=$(GRADE_WORK) FLOW_VARIANT=$(GRADE_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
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

grade-final: $(GRADE_SYNTH) $(GRADE_DIR)/design.json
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

grade-timing: grade-floorplan grade-place grade-grt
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
	signoff run signoff/$(GRADE).toml -j $(NUM_CORES) --early $(GRADE_DIR)/placed/$(TOP).def --out $(BUILD)/signoff/early-$(GRADE_NAME)

# PICTURES
# The placed and the final grade, kept to 16 colours like the other pictures.
grade-picture: grade-place
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_DIR)/placed/$(TOP).def PICTURE=$(GRADE_DIR)/placed/layout.png \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl
	convert $(GRADE_DIR)/placed/layout.png -colors 16 PNG8:runs/placed_$(GRADE_NAME).png

grade-final-picture: grade-final
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_FINAL)/$(TOP).def PICTURE=$(GRADE_FINAL)/layout.png \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl
	convert $(GRADE_FINAL)/layout.png -colors 16 PNG8:runs/final_$(GRADE_NAME).png

# CHECKS
# The grade's floorplan and global route against release 1.0's routed DEF, each bank's
# registers near their table, and the endpoint classes of each stage. Each check is seen
# to fail on a broken copy. A bank's strip runs the height of its table and about 13 um
# west of it, so the centre of its registers lies about 25 um from the table's corner.
BANK_DISTANCE_UM ?= 35
grade-checks: grade-timing
	python3 checks/same_floorplan.py $(BASE_DEF) $(GRADE_DIR)/floorplan/$(TOP).def $(GRADE_FLOORPLAN_OPTIONS)
	python3 checks/unit_places.py $(GRADE_DIR)/placed/$(TOP).def --limit $(BANK_DISTANCE_UM)
	python3 checks/same_floorplan.py $(BASE_DEF) $(GRADE_DIR)/global_route/$(TOP).def $(GRADE_FLOORPLAN_OPTIONS)
	for stage in placed global_route; do \
	  python3 checks/setup_classes.py $(GRADE_TIMING_DIR)/$$stage/setup_paths.tsv --below 60 --offsets $(GRADE_OFFSETS) \
	    --hold $(GRADE_TIMING_DIR)/$$stage/hold_paths.tsv --list $(GRADE_TIMING_DIR)/$$stage/classes.tsv \
	    > $(GRADE_TIMING_DIR)/$$stage/classes.txt || exit 1; \
	  column -t -s '	' $(GRADE_TIMING_DIR)/$$stage/classes.txt | cut -c1-160; \
	done

# Expected to fail: a memory turned and a pin moved; bank 2's cells where the probe
# without regions placed them; a path line cut short; an endpoint of an unknown clock group.
grade-checks-bad: grade-timing
	mkdir -p $(GRADE_DIR)/bad
	sed -E '/^ *- g_bank\\\[2\\\]\.u_bank_pipeline\.[^u]/s/\( -?[0-9]+ -?[0-9]+ \)/( 64000 87000 )/' \
	  $(GRADE_DIR)/placed/$(TOP).def > $(GRADE_DIR)/bad/bank_away.def
	! python3 checks/unit_places.py $(GRADE_DIR)/bad/bank_away.def --limit $(BANK_DISTANCE_UM) > $(GRADE_DIR)/bad/bank_away.log
	grep -q "^bank 2 .*FAIL" $(GRADE_DIR)/bad/bank_away.log
	python3 checks/break_floorplan.py $(GRADE_DIR)/floorplan/$(TOP).def $(GRADE_DIR)/bad/floorplan.def
	! python3 checks/same_floorplan.py $(BASE_DEF) $(GRADE_DIR)/bad/floorplan.def $(GRADE_FLOORPLAN_OPTIONS) > $(GRADE_DIR)/bad/floorplan.log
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

# BANK REGION FILL
# Each bank's strip in the placed and the final grade: its own cells, every other cell and
# the fill. The detailed placer leaves no other cell in a strip.
.PHONY: grade-region-fill grade-spare-scan-bad

grade-region-fill: grade-place grade-final
	for stage in placed final; do \
	  python3 flow/region_fill.py $(GRADE_DIR)/$$stage/$(TOP).def --lef $(KIT_LEFS) > $(GRADE_DIR)/$$stage/region_fill.tsv || exit 1; \
	  column -t -s '	' $(GRADE_DIR)/$$stage/region_fill.tsv; \
	done

# Expected to fail: a spare scan flop whose enable is moved from its tie to scan_en.
grade-spare-scan-bad: grade-final
	mkdir -p $(GRADE_DIR)/bad
	sed '/ spare_0_flop_0 (/,/;/s/\.SE(spare_0_low)/.SE(scan_en)/' $(GRADE_FINAL)/$(TOP).v > $(GRADE_DIR)/bad/spare_scan.v
	! REPORT=$(GRADE_DIR)/bad/spare_scan.rpt python3 checks/scan_chains.py --netlist $(GRADE_DIR)/bad/spare_scan.v --top $(TOP) \
	  --chains $(SCAN_CHAIN_COUNT) --plusargs $(GRADE_DIR)/bad/spare_scan.plusargs --spares $(GRADE_FINAL)/spares.tsv
	grep "^spare scan flops off the chains: .*(1 not: spare_0_flop_0).*FAIL" $(GRADE_DIR)/bad/spare_scan.rpt

# LANDING CHECKS OF THE GRADE
# The placed grade must have every endpoint timed, no constraint that names nothing, legal
# memories and every supply pin on its net, and hold to the floorplan and scan targets and
# to release 1.0's floorplan.
.PHONY: grade-place-checks grade-floorplan-checks

grade-place-checks: grade-place
	$(GRADE_MAKE) place-checks

# The landing checks hold the floorplan to release 1.0's placed DEF, which they build.
FLOORPLAN_REFERENCE ?= $(BASE_DEF)

grade-floorplan-checks: grade-floorplan grade-place
	$(GRADE_MAKE) check-floorplan
	python3 checks/same_floorplan.py $(FLOORPLAN_REFERENCE) $(GRADE_DIR)/floorplan/$(TOP).def $(GRADE_FLOORPLAN_OPTIONS)
	python3 checks/unit_places.py $(GRADE_DIR)/placed/$(TOP).def --limit $(BANK_DISTANCE_UM)

# OWN CHECKS OF THE GRADE
# The layout checks of checks.mk on the grade's final database, its frozen floorplan and
# the constraints that its stages saved, and the testbench's own runs at the grade's periods:
# the four-state check, the depth runs, the broken idle copies and the fabric margin.
GRADE_PERIODS = $$(python3 -c "import json, sys; clocks = {clock['port']: clock['period_ns'] \
  for clock in json.load(open(sys.argv[1]))['clocks']}; print(clocks['$(1)'])" $(GRADE_DIR)/design.json)
GRADE_RUNS_DIR = $(abspath $(GRADE_DIR))/bench

.PHONY: grade-signoff-checks grade-layout-checks grade-final-floorplan grade-xcheck grade-depths grade-idle grade-idle-bad \
        grade-offset-table grade-spare-picture

grade-layout-checks: grade-views
	$(GRADE_MAKE) checks

GRADE_FLOORPLAN_CHECK = python3 checks/same_floorplan.py $(BASE_DEF) $(1) $(GRADE_FLOORPLAN_OPTIONS)

grade-final-floorplan: grade-final
	$(call GRADE_FLOORPLAN_CHECK,$(GRADE_FINAL)/$(TOP).def)

# Expected to fail: the final DEF with a memory turned, a pin moved and its first row taken out.
grade-final-floorplan-bad: grade-final
	mkdir -p $(GRADE_DIR)/bad
	python3 checks/break_floorplan.py $(GRADE_FINAL)/$(TOP).def $(GRADE_DIR)/bad/final_floorplan.def
	sed -i '0,/^ROW /{/^ROW /d}' $(GRADE_DIR)/bad/final_floorplan.def
	! $(call GRADE_FLOORPLAN_CHECK,$(GRADE_DIR)/bad/final_floorplan.def) > $(GRADE_DIR)/bad/final_floorplan.log
	cat $(GRADE_DIR)/bad/final_floorplan.log
	grep -q "^FAIL  pin mem_req_valid is not as in the reference" $(GRADE_DIR)/bad/final_floorplan.log
	grep -q "^FAIL  memory .* is not as in the reference" $(GRADE_DIR)/bad/final_floorplan.log
	grep -q "^FAIL  [0-9]* rows differ from the reference's" $(GRADE_DIR)/bad/final_floorplan.log
	rm $(GRADE_DIR)/bad/final_floorplan.def

grade-xcheck: $(GRADE_DIR)/design.json
	$(MAKE) --no-print-directory -C $(GRADE_SOURCES_SRC) xcheck BUILD=$(GRADE_RUNS_DIR) \
	  XCHECK_MCLK_NS=$(call GRADE_PERIODS,mclk) XCHECK_FCLK_NS=$(call GRADE_PERIODS,fclk) XCHECK_RCLK_NS=$(call GRADE_PERIODS,rclk)

grade-depths: $(GRADE_DIR)/design.json
	$(MAKE) --no-print-directory -C $(GRADE_SOURCES_SRC) depths BUILD=$(GRADE_RUNS_DIR) \
	  DEPTHS_MCLK_NS=$(call GRADE_PERIODS,mclk) DEPTHS_FCLK_NS=$(call GRADE_PERIODS,fclk) DEPTHS_RCLK_NS=$(call GRADE_PERIODS,rclk)

# The broken idle copies run on the grade's sources. Three locked copies (idle_bit_7,
# idle_index_count, idle_release_1_0) change lines of the register file that release 1.3
# changed too, so eco/idle_copies_1.3.txt holds their versions for the 1.3 register file.
GRADE_IDLE_SRC     ?= $(GRADE_SOURCES_SRC)
GRADE_IDLE_SOURCES ?= $(GRADE_SOURCES)/design.json
GRADE_IDLE_LISTS   ?= tests/cases/idle_copies.txt eco/idle_copies_1.3.txt
GRADE_IDLE_SKIP    ?= idle_bit_7 idle_index_count idle_release_1_0
GRADE_IDLE_DIR     ?= $(GRADE_DIR)/idle

grade-idle: $(GRADE_DIR)/design.json $(GRADE_IDLE_SOURCES)
	$(MAKE) --no-print-directory idle-copies IDLE_DIR=$(GRADE_IDLE_DIR) IDLE_SRC=$(GRADE_IDLE_SRC) \
	  IDLE_SOURCES=$(GRADE_IDLE_SOURCES) IDLE_REFERENCE=$(notdir $(patsubst %/src,%,$(GRADE_IDLE_SRC))) \
	  IDLE_LISTS="$(GRADE_IDLE_LISTS)" IDLE_SKIP="$(GRADE_IDLE_SKIP)" \
	  PERIOD_NS=$(call GRADE_PERIODS,mclk) FCLK_PERIOD_NS=$(call GRADE_PERIODS,fclk) RCLK_PERIOD_NS=$(call GRADE_PERIODS,rclk)

# Expected to fail: the three locked copies that are left out, which do not apply to the grade's
# register file, and a left-out copy that is in no list.
GRADE_IDLE_BAD := $(GRADE_DIR)/idle-bad

grade-idle-bad: $(GRADE_DIR)/design.json $(GRADE_IDLE_SOURCES)
	rm -rf $(GRADE_IDLE_BAD) && mkdir -p $(GRADE_IDLE_BAD)
	awk 'NR == 1 || index(" $(GRADE_IDLE_SKIP) ", " " $$1 " ")' tests/cases/idle_copies.txt > $(GRADE_IDLE_BAD)/list.txt
	test $$(wc -l < $(GRADE_IDLE_BAD)/list.txt) -eq $$(( $(words $(GRADE_IDLE_SKIP)) + 1 ))
	for copy in $(GRADE_IDLE_SKIP); do cp tests/cases/$$copy.patch $(GRADE_IDLE_BAD)/ || exit 1; done
	! $(MAKE) --no-print-directory grade-idle GRADE_IDLE_LISTS=$(GRADE_IDLE_BAD)/list.txt GRADE_IDLE_SKIP= \
	  GRADE_IDLE_DIR=$(GRADE_IDLE_BAD)/run > $(GRADE_IDLE_BAD)/run.log 2>&1
	test $$(grep -cE "^idle_[a-z0-9_]+ +fail +- +0/0 +FAIL +ERROR patch does not apply" $(GRADE_IDLE_BAD)/run/summary.txt) \
	  -eq $(words $(GRADE_IDLE_SKIP))
	! $(MAKE) --no-print-directory grade-idle GRADE_IDLE_SKIP="$(GRADE_IDLE_SKIP) idle_bit_9" \
	  GRADE_IDLE_DIR=$(GRADE_IDLE_BAD)/skip > $(GRADE_IDLE_BAD)/skip.log 2>&1
	grep -x "idle_bit_9 is in no list" $(GRADE_IDLE_BAD)/skip.log
	cat $(GRADE_IDLE_BAD)/run/summary.txt

GRADE_OWN_CHECKS = grade-layout-checks grade-final-floorplan grade-stage-sdc grade-xcheck grade-depths grade-idle \
  fabric-margin grade-paths grade-copies grade-duty-14 grade-reorder-wrap grade-bank-keep grade-power-table grade-memory-clocks

grade-signoff-checks:
	@status=0; for check in $(GRADE_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# The measured offset table of the grade, doc/offsets_8800.rst, for the run named by RUN.
GRADE_OFFSET_TARGET ?= grade-offset-table

grade-offset-table: grade-final
	$(GRADE_MAKE) offset-table RUN=$(RUN) OFFSET_DOC=doc/offsets_$(GRADE_NAME).rst OFFSET_TARGET=$(GRADE_OFFSET_TARGET) \
	  OFFSET_TITLE="Measured clock offsets of $(GRADE_TITLE)"

GRADE_SPARE_PICTURE := $(GRADE_FINAL)/spares.png

grade-spare-picture: grade-final
	$(KLAYOUT_PYTHON) eco/spare_picture.py --def $(GRADE_FINAL)/$(TOP).def --list $(GRADE_FINAL)/spares.tsv \
	  --lef $(KIT_LEFS) --output $(GRADE_SPARE_PICTURE) || { rm -f $(GRADE_SPARE_PICTURE); exit 1; }
	cp $(GRADE_SPARE_PICTURE) runs/spare_groups_$(GRADE_NAME).png

# MEMORY CLOCK GATES
# The memory clock gates over the final grade's L, one for each of the GRADE_MEMORY_PINS memory
# clock pins, each joined to its memory's clock pin, with the gate list beside the picture. The
# picture reads the final DEF as it stands and never builds the grade, and GATE_PICTURE_DEF can
# name a final DEF built elsewhere.
GATE_PICTURE_DEF ?= $(GRADE_FINAL)/$(TOP).def
GATE_PICTURE     := $(GRADE_FINAL)/gates.png
GATE_PICTURE_RUN  = $(KLAYOUT_PYTHON) eco/gate_picture.py --lef $(KIT_LEFS) --title "$(GRADE) final layout" --gates $(GRADE_MEMORY_PINS)
GATE_BAD_DIR     := $(GRADE_DIR)/bad/gates

.PHONY: grade-gate-picture grade-gate-picture-bad

grade-gate-picture: $(GATE_PICTURE_DEF)
	mkdir -p $(GRADE_FINAL)
	$(GATE_PICTURE_RUN) --def $(GATE_PICTURE_DEF) --output $(GATE_PICTURE) > $(GRADE_FINAL)/gates.tsv 2> $(GRADE_FINAL)/gates.log \
	  || { cat $(GRADE_FINAL)/gates.log; rm -f $(GATE_PICTURE); exit 1; }
	column -t -s '	' $(GRADE_FINAL)/gates.tsv
	cat $(GRADE_FINAL)/gates.log
	cp $(GATE_PICTURE) runs/gates_$(GRADE_NAME).png

# Expected to fail: bank 2's table write gate renamed, and bank 2's table read gate with the
# memory's rclk pin taken off its output net.
grade-gate-picture-bad: $(GATE_PICTURE_DEF)
	rm -rf $(GATE_BAD_DIR) && mkdir -p $(GATE_BAD_DIR)
	sed '/g_bank\\\[2\\\]/s/u_table_write_gate\.u_icg/u_table_write_stage.u_icg/' $(GATE_PICTURE_DEF) > $(GATE_BAD_DIR)/renamed.def
	! $(GATE_PICTURE_RUN) --def $(GATE_BAD_DIR)/renamed.def --output $(GATE_BAD_DIR)/renamed.png > $(GATE_BAD_DIR)/renamed.log 2>&1
	grep -x "gate_picture: found $$(( $(GRADE_MEMORY_PINS) - 1 )) memory clock gates, not $(GRADE_MEMORY_PINS): .*" $(GATE_BAD_DIR)/renamed.log
	sed 's/ ( g_bank\\\[2\\\]\.u_bank_pipeline\.u_table\.u_macro rclk )//' $(GATE_PICTURE_DEF) > $(GATE_BAD_DIR)/cut.def
	! $(GATE_PICTURE_RUN) --def $(GATE_BAD_DIR)/cut.def --output $(GATE_BAD_DIR)/cut.png > $(GATE_BAD_DIR)/cut.log 2>&1
	grep -x "gate_picture: gate g_bank\[2\]\.u_bank_pipeline\.u_table_read_gate\.u_icg reaches 0 memory clock pins, not 1: \[\]" \
	  $(GATE_BAD_DIR)/cut.log
	test ! -e $(GATE_BAD_DIR)/renamed.png && test ! -e $(GATE_BAD_DIR)/cut.png
	rm -f $(GATE_BAD_DIR)/*.def

# COST OF THE VT CHANGES
# Standard-cell leakage at SS of the final grade, and again with every cell whose Vt the
# flow changed put back at its synthesized Vt.
.PHONY: grade-vt-cost

grade-vt-cost: grade-final
	mkdir -p $(GRADE_DIR)/power
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_VARIANT)_eco run RUN_SCRIPT=$(CURDIR)/flow/vt_cost.tcl RUN_LOG_NAME_STEM=vt_cost \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc SYNTH_NETLIST=$(abspath $(GRADE_SYNTH)) \
	  VT_REPORT=$(abspath $(GRADE_DIR))/power/vt_cost.txt > $(GRADE_DIR)/power/vt_cost.log 2>&1 \
	  || { tail -20 $(GRADE_DIR)/power/vt_cost.log; exit 1; }
	cat $(GRADE_DIR)/power/vt_cost.txt

# MEMORY CLOCKS
# Arrivals, offsets and gate delays at the 18 memory clock pins, each table's read-to-write
# clock skew, the worst enable path of each offset group and both loops' setup slack at SS:
# on the placed grade with ideal offsets, at global route, and on the final grade. The
# same report of release 1.3's grade reads its final folder (GRADE_BEFORE) and the offset
# table of its commit (GRADE_BEFORE_COMMIT).
.PHONY: grade-memory-clocks grade-memory-clocks-stages grade-memory-clocks-before grade-memory-clocks-bad

GRADE_CLOCKS_DIR := $(GRADE_DIR)/memory_clocks
MEMORY_CLOCKS = PROJECT_DIR=$(CURDIR) MEMORY_CLOCK_PINS=$(GRADE_MEMORY_PINS) LEFS="$(KIT_LEFS)" LIBERTY="$(LIBERTY_SLOW)" SDC=$(GRADE_SDC) \
  $(OPENROAD) -exit -no_init -no_splash checks/memory_clocks.tcl
GRADE_BEFORE        ?= $(BUILD)/grade13/final
GRADE_BEFORE_COMMIT ?= 4154f00

grade-memory-clocks-stages: grade-place grade-grt
	rm -rf $(GRADE_CLOCKS_DIR)/placed $(GRADE_CLOCKS_DIR)/global_route
	mkdir -p $(GRADE_CLOCKS_DIR)/placed $(GRADE_CLOCKS_DIR)/global_route
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/memory_clocks_stage.tcl RUN_LOG_NAME_STEM=memory_clocks_placed \
	  STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc PARASITICS=placement PATH_CORNER=slow IDEAL_CLOCKS=1 \
	  REPORT_DIR=$(abspath $(GRADE_CLOCKS_DIR)/placed) > $(GRADE_CLOCKS_DIR)/placed/run.log 2>&1 \
	  || { tail -20 $(GRADE_CLOCKS_DIR)/placed/run.log; exit 1; }
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/memory_clocks_stage.tcl RUN_LOG_NAME_STEM=memory_clocks_grt \
	  STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc PARASITICS=global_routing PATH_CORNER=slow \
	  REPORT_DIR=$(abspath $(GRADE_CLOCKS_DIR)/global_route) > $(GRADE_CLOCKS_DIR)/global_route/run.log 2>&1 \
	  || { tail -20 $(GRADE_CLOCKS_DIR)/global_route/run.log; exit 1; }
	for stage in placed global_route; do echo $$stage; cat $(GRADE_CLOCKS_DIR)/$$stage/memory_clocks.txt; \
	  for table in enable_paths loops table_skew; do test ! -f $(GRADE_CLOCKS_DIR)/$$stage/$$table.tsv \
	    || column -t -s '	' $(GRADE_CLOCKS_DIR)/$$stage/$$table.tsv; done; done

grade-memory-clocks: grade-final
	mkdir -p $(GRADE_CLOCKS_DIR)/final
	REPORT_DIR=$(GRADE_CLOCKS_DIR)/final OFFSET_TABLE=$(GRADE_OFFSETS) DEF=$(GRADE_FINAL)/$(TOP).def \
	  SPEF=$(GRADE_FINAL)/$(TOP).slow.spef $(MEMORY_CLOCKS) > $(GRADE_CLOCKS_DIR)/final/run.log 2>&1 \
	  || { tail -20 $(GRADE_CLOCKS_DIR)/final/run.log; exit 1; }
	cat $(GRADE_CLOCKS_DIR)/final/memory_clocks.txt
	for table in memory_pins enable_paths loops table_skew; do column -t -s '	' $(GRADE_CLOCKS_DIR)/final/$$table.tsv; done
	grep -q "^PASS" $(GRADE_CLOCKS_DIR)/final/memory_clocks.txt

grade-memory-clocks-before:
	mkdir -p $(GRADE_CLOCKS_DIR)/before
	git show $(GRADE_BEFORE_COMMIT):$(GRADE_OFFSETS) > $(GRADE_CLOCKS_DIR)/before/offsets.csv
	REPORT_DIR=$(GRADE_CLOCKS_DIR)/before OFFSET_TABLE=$(GRADE_CLOCKS_DIR)/before/offsets.csv DEF=$(GRADE_BEFORE)/$(TOP).def \
	  SPEF=$(GRADE_BEFORE)/$(TOP).slow.spef $(MEMORY_CLOCKS) > $(GRADE_CLOCKS_DIR)/before/run.log 2>&1 \
	  || { tail -20 $(GRADE_CLOCKS_DIR)/before/run.log; exit 1; }
	cat $(GRADE_CLOCKS_DIR)/before/memory_clocks.txt
	for table in memory_pins loops table_skew; do column -t -s '	' $(GRADE_CLOCKS_DIR)/before/$$table.tsv; done

# Expected to fail: the final grade judged against an offset table whose west arm is 40 ps
# later than it was built for.
grade-memory-clocks-bad: grade-final
	mkdir -p $(GRADE_CLOCKS_DIR)/bad
	awk -F, 'BEGIN { OFS = "," } $$1 == "west_arm" { $$4 += 40 } { print }' $(GRADE_OFFSETS) > $(GRADE_CLOCKS_DIR)/bad/offsets.csv
	REPORT_DIR=$(GRADE_CLOCKS_DIR)/bad OFFSET_TABLE=$(GRADE_CLOCKS_DIR)/bad/offsets.csv DEF=$(GRADE_FINAL)/$(TOP).def \
	  SPEF=$(GRADE_FINAL)/$(TOP).slow.spef $(MEMORY_CLOCKS) > $(GRADE_CLOCKS_DIR)/bad/run.log 2>&1 \
	  || { tail -20 $(GRADE_CLOCKS_DIR)/bad/run.log; exit 1; }
	! grep -q "^PASS" $(GRADE_CLOCKS_DIR)/bad/memory_clocks.txt
	grep "^FAIL" $(GRADE_CLOCKS_DIR)/bad/memory_clocks.txt
	grep -q "^FAIL  g_bank.*off its intent of $$(awk -F, '$$1 == "west_arm" { print $$4 + 40; exit }' $(GRADE_OFFSETS)) ps" \
	  $(GRADE_CLOCKS_DIR)/bad/memory_clocks.txt

# CONGESTION AT GLOBAL ROUTE
# The router's demand over the L from its guides, with the overflow of its congestion report,
# in a picture and in bands beside each waiter memory's and each table's pin edge. The picture
# of the run named by CONGESTION_RUN is kept under runs/.
CONGESTION_RUN ?=
GRADE_CONGESTION_DIR := $(GRADE_DIR)/congestion

.PHONY: grade-congestion-map

grade-congestion-map: grade-grt
	test -n "$(CONGESTION_RUN)"
	mkdir -p $(GRADE_CONGESTION_DIR)
	ODB=$(GRADE_RESULTS)/5_1_grt.odb DEF=$(GRADE_CONGESTION_DIR)/$(TOP).def $(LAYPNR) -exit -no_init tools/write_def.tcl \
	  > $(GRADE_CONGESTION_DIR)/write_def.log 2>&1
	ODB=$(GRADE_RESULTS)/5_1_grt.odb GUIDES=$(GRADE_CONGESTION_DIR)/route.guide $(LAYPNR) -exit -no_init tools/write_guides.tcl \
	  > $(GRADE_CONGESTION_DIR)/write_guides.log 2>&1
	python3 flow/congestion_map.py --def $(GRADE_CONGESTION_DIR)/$(TOP).def --guides $(GRADE_CONGESTION_DIR)/route.guide \
	  --overflow $(GRADE_REPORTS)/congestion.rpt --lef $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef \
	  --title "$(GRADE) global route, run $(CONGESTION_RUN)" --output $(GRADE_CONGESTION_DIR)/congestion.png \
	  > $(GRADE_CONGESTION_DIR)/pin_edges.tsv
	column -t -s '	' $(GRADE_CONGESTION_DIR)/pin_edges.tsv
	cp $(GRADE_CONGESTION_DIR)/congestion.png runs/congestion_$(CONGESTION_RUN).png
