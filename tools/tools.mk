# TOOLS
GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck
OPENROAD ?= openroad

DESIGN_DIR    := $(BUILD)/$(TOP)

# A part's layout: its flow settings and variant, its constraints and offset table.
# The DDR5-8800 grade runs these rules again with its own (tools/grade.mk).
FLOW_CONFIG    ?= flow/config.mk
FLOW_CONFIG_BASES ?=
LAYOUT_VARIANT ?= base
ECO_VARIANT    ?= eco
FLOORPLAN_HOOK ?= flow/floorplan.tcl
SDC_FUNC       ?= constraints/$(TOP).func.sdc
SDC_SHIFT      ?= constraints/$(TOP).shift.sdc
OFFSETS        ?= flow/clock_offsets.csv
RTL_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ASAP7_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS     := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(ASAP7_LIBS)/fakeregfile_128x64.lib $(ASAP7_LIBS)/fakeram7_256x32.lib
FAST_LIBS     := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))) \
                 $(ASAP7_LIBS)/fakeregfile_128x64.lib $(ASAP7_LIBS)/fakeram7_256x32.lib

.PHONY: synth equiv equiv-placed floorplan place placed-def placed-timing layout-picture check-floorplan check-floorplan-bad \
        place-checks place-checks-bad cts grt route eco final views final-picture

# CONTENT DIGESTS
# A stage is redone when the content of its inputs changes, not their dates. Each
# stage's inputs have a digest file, which is written again only when it differs.
# Each make writes its copy under a name of its own first, because the landing
# checks run two makes in one tree and a shared temporary file could be cut short.
.PHONY: always
write_digest = @mkdir -p $(dir $@); md5sum $(1) > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# SYNTHESIS
SYNTH_DIR     := $(DESIGN_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

# Only the part's own layout synthesizes. The grade's layout make, and every make that its
# checks start, take the grade's netlist as given, since options such as -o do not reach a
# make started by another.
ifeq ($(LAYOUT_VARIANT),base)
$(SYNTH_DIR)/inputs.md5: always
	$(call write_digest,$(RTL_FILES) constraints/$(TOP).func.sdc tools/synth.tcl)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(TOP) $(MISS_DEPTH) $(SYNTH_DIR) $(NUM_CORES) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042" $(SYNTH_DIR)/synth.log
endif

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs
# in the resolved build folder with its inputs one level down. equiv proves the
# synthesized netlist, equiv-placed the placed one with its scan flops.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= $(realpath $(BUILD))/$(TOP)/equiv

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) -G MISS_DEPTH=$(MISS_DEPTH) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/drop_port.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'\''$(lib)'\'',)|; s|,\]|]|' -e 's|@TOP@|$(TOP)|g' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml

equiv-placed: $(DESIGN_DIR)/placed/$(TOP).v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$< EQUIV_DIR=$(realpath $(BUILD))/$(TOP)/equiv_placed

# LAYOUT
# The layout flow takes the netlist above in place of its own synthesis.
ORFS_WORK    = $(abspath $(DESIGN_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(LAYOUT_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(if $(filter-out base,$(LAYOUT_VARIANT)),FLOW_VARIANT=$(LAYOUT_VARIANT)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*' \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/route_hook.tcl \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# The flow treats its own netlist as old, so a new one must clear what was built on it.
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/1_synth.*
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(ORFS_RESULTS)/1_2_yosys.sdc

# A changed hook restarts the flow at its own stage.
$(ORFS_RESULTS)/floorplan.md5: always
	$(call write_digest,$(sort flow/config.mk $(FLOW_CONFIG) $(FLOW_CONFIG_BASES)) $(FLOORPLAN_HOOK) flow/notch.tcl $(FLOORPLAN_EXTRA) flow/pins.tcl flow/scan_swap.tcl)

$(ORFS_RESULTS)/floorplan.stamp: $(ORFS_RESULTS)/floorplan.md5 $(ORFS_RESULTS)/1_2_yosys.v
	rm -f $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	touch $@

$(ORFS_RESULTS)/macros.md5: always
	$(call write_digest,flow/macros.tcl)

$(ORFS_RESULTS)/macros.stamp: $(ORFS_RESULTS)/macros.md5 $(ORFS_RESULTS)/floorplan.stamp
	rm -f $(ORFS_RESULTS)/2_2_* $(ORFS_RESULTS)/2_3_* $(ORFS_RESULTS)/2_4_* $(ORFS_RESULTS)/2_floorplan.* $(ORFS_RESULTS)/3_*
	touch $@

$(ORFS_RESULTS)/grid.md5: always
	$(call write_digest,flow/pdn.tcl flow/pdn_notch.tcl)

$(ORFS_RESULTS)/grid.stamp: $(ORFS_RESULTS)/grid.md5 $(ORFS_RESULTS)/macros.stamp
	rm -f $(ORFS_RESULTS)/2_4_* $(ORFS_RESULTS)/2_floorplan.* $(ORFS_RESULTS)/3_*
	touch $@

$(ORFS_RESULTS)/place.md5: always
	$(call write_digest,flow/scan_stitch.tcl $(PLACE_EXTRA))

$(ORFS_RESULTS)/place.stamp: $(ORFS_RESULTS)/place.md5 $(ORFS_RESULTS)/grid.stamp
	rm -f $(ORFS_RESULTS)/3_3_* $(ORFS_RESULTS)/3_4_* $(ORFS_RESULTS)/3_5_* $(ORFS_RESULTS)/3_place.*
	touch $@

$(ORFS_RESULTS)/cts.md5: always
	$(call write_digest,flow/clock_prepare.tcl flow/clock_offsets.tcl $(OFFSETS) flow/modes.tcl \
	  $(SDC_FUNC) $(SDC_SHIFT))

$(ORFS_RESULTS)/cts.stamp: $(ORFS_RESULTS)/cts.md5 $(ORFS_RESULTS)/place.stamp
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	touch $@

floorplan: $(ORFS_RESULTS)/grid.stamp
	$(ORFS) floorplan
	$(MAKE) --no-print-directory $(DESIGN_DIR)/floorplan/$(TOP).def

place: $(ORFS_RESULTS)/place.stamp
	$(ORFS) place
	$(MAKE) --no-print-directory $(DESIGN_DIR)/placed/$(TOP).def

# The checker and the picture read DEF, because only the router reads its own database.
$(DESIGN_DIR)/floorplan/$(TOP).def: $(ORFS_RESULTS)/2_floorplan.odb
	mkdir -p $(dir $@)
	ODB=$< DEF=$@ $(LAYPNR) -exit -no_init tools/write_def.tcl > $(dir $@)write_def.log 2>&1
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(dir $@)$(TOP).sdc

$(DESIGN_DIR)/placed/$(TOP).def: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	ODB=$< DEF=$@ $(LAYPNR) -exit -no_init tools/write_def.tcl > $(dir $@)write_def.log 2>&1
	cp $(ORFS_RESULTS)/3_place.sdc $(dir $@)$(TOP).sdc
	cp $(ORFS_RESULTS)/scan_chains.tsv $(dir $@)

$(DESIGN_DIR)/placed/$(TOP).v: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(LAYPNR) -exit -no_init tools/write_netlist.tcl > $(dir $@)write_netlist.log 2>&1

cts: $(ORFS_RESULTS)/cts.stamp
	$(ORFS) cts

$(ORFS_RESULTS)/route.md5: always
	$(call write_digest,flow/route_prepare.tcl tools/route_hook.tcl $(ROUTE_EXTRA))

$(ORFS_RESULTS)/route.stamp: $(ORFS_RESULTS)/route.md5 $(ORFS_RESULTS)/cts.stamp
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	touch $@

grt: $(ORFS_RESULTS)/route.stamp
	$(ORFS) grt

route: $(ORFS_RESULTS)/route.stamp
	$(ORFS) route

placed-def: $(DESIGN_DIR)/placed/$(TOP).def

placed-timing: $(DESIGN_DIR)/placed/$(TOP).def
	mkdir -p $(DESIGN_DIR)/placed/timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc \
	  REPORT_DIR=$(abspath $(DESIGN_DIR)/placed/timing) > $(DESIGN_DIR)/placed/timing/report.log 2>&1
	column -t -s '	' $(DESIGN_DIR)/placed/timing/slack.tsv

layout-picture: $(DESIGN_DIR)/placed/$(TOP).def
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=runs/placed_layout.png $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl

# ECO
# The last setup, hold, slew and capacitance misses of both modes are mended on the
# routed database by flow/eco.tcl, in a flow variant of its own whose final stage
# writes the database, DEF and GDS that are handed off. eco.rpt lists every cell
# that it added, resized or moved, with the slack before and after. The hold margin
# covers the 2 ps by which the router's extraction read hold better than sign-off
# on the same layout.
ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 3
FINAL_ODB = $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/eco.md5: always
	@mkdir -p $(dir $@)
	@{ md5sum flow/eco.tcl flow/modes.tcl; echo "hold margin $(ECO_HOLD_MARGIN), setup margin $(ECO_SETUP_MARGIN)"; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_RESULTS)/6_1_fill.odb: $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/eco.md5
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SOURCE=../$(LAYOUT_VARIANT)/6_final \
	  ECO_REPORT=$(ECO_RESULTS)/eco.rpt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  > $(ECO_RESULTS)/eco.log 2>&1 || { tail -20 $(ECO_RESULTS)/eco.log; exit 1; }
	cat $(ECO_RESULTS)/eco.rpt | cut -c1-200

$(FINAL_ODB): $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

eco: $(FINAL_ODB)

# FINAL DATABASE
FINAL_DIR := $(DESIGN_DIR)/final

final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).slow.spef \
       $(FINAL_DIR)/scan_chains.tsv

$(ORFS_RESULTS)/final.md5: always
	$(call write_digest,flow/final_prepare.tcl)

$(ORFS_RESULTS)/final.stamp: $(ORFS_RESULTS)/final.md5 $(ORFS_RESULTS)/route.stamp
	rm -f $(ORFS_RESULTS)/6_*
	touch $@

$(ORFS_RESULTS)/6_final.odb: $(ORFS_RESULTS)/final.stamp
	$(ORFS) finish

$(FINAL_DIR)/$(TOP).def: $(FINAL_ODB)
	mkdir -p $(dir $@)
	cp $(ECO_RESULTS)/6_final.def $@

# The merged GDS gets the L as its outline in place of the square die area.
$(FINAL_DIR)/$(TOP).gds: $(FINAL_ODB) flow/gds_outline.py
	mkdir -p $(dir $@)
	$(or $(PYTHON_EXE),python3) flow/gds_outline.py $(ECO_RESULTS)/6_final.gds $@

$(FINAL_DIR)/$(TOP).v: $(FINAL_ODB)
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(LAYPNR) -exit -no_init tools/write_netlist.tcl > $(FINAL_DIR)/write_netlist.log 2>&1

$(FINAL_DIR)/$(TOP).slow.spef: $(FINAL_ODB)
	mkdir -p $(dir $@)
	ODB=$< SPEFS="$@ $(FINAL_DIR)/$(TOP).fast.spef" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYPNR) -exit -no_init flow/extract.tcl > $(FINAL_DIR)/extract.log 2>&1

$(FINAL_DIR)/scan_chains.tsv: $(FINAL_ODB)
	mkdir -p $(dir $@)
	cp $(ORFS_RESULTS)/scan_chains.tsv $@

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, so that the fast
# view cannot take the slow corner's delays, and from constraints without the
# driving cells, which would count into every arc.
views: final $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).slow.lib $(FINAL_DIR)/$(TOP).fast.lib \
       $(FINAL_DIR)/$(TOP).func.sdc $(FINAL_DIR)/$(TOP).shift.sdc

$(FINAL_DIR)/view.sdc: $(SDC_FUNC)
	grep -v "^set_driving_cell" $< > $@

# The picture keeps 16 colours, which holds it near 70 KB.
final-picture: $(FINAL_DIR)/$(TOP).def
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(FINAL_DIR)/layout.png $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl
	convert $(FINAL_DIR)/layout.png -colors 16 PNG8:runs/final_layout.png


# PLACEMENT CHECKS
# The placed database must have every endpoint timed, no constraint that names
# nothing, legal memories and every supply pin on its net.
PLACE_CHECKS_DIR = $(DESIGN_DIR)/placed/checks
PLACE_CHECKS = LIBERTY="$(SLOW_LIBS)" $(LAYPNR) -exit -no_init flow/place_checks.tcl

place-checks: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(PLACE_CHECKS_DIR)
	ODB=$< SDC=$(SDC_FUNC) REPORT=$(PLACE_CHECKS_DIR)/place_checks.rpt \
	  $(PLACE_CHECKS) > $(PLACE_CHECKS_DIR)/place_checks.log 2>&1; status=$$?; \
	  cat $(PLACE_CHECKS_DIR)/place_checks.rpt || tail -20 $(PLACE_CHECKS_DIR)/place_checks.log; exit $$status

# Expected to fail: a constraint on a missing port, a flop without its clock, one
# memory moved off the die and one onto another, and a cell without its supply.
place-checks-bad: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(PLACE_CHECKS_DIR)
	ODB=$< SDC=tests/cases/place_checks_bad.sdc BREAK=tests/cases/place_checks_break.tcl \
	  REPORT=$(PLACE_CHECKS_DIR)/broken.rpt $(PLACE_CHECKS) > $(PLACE_CHECKS_DIR)/broken.log 2>&1; test $$? -ne 0
	grep "^FAIL" $(PLACE_CHECKS_DIR)/broken.rpt
	grep -q "^FAIL  every object named in the constraints exists (1 unmatched)" $(PLACE_CHECKS_DIR)/broken.rpt
	grep -q "^FAIL  every endpoint is constrained" $(PLACE_CHECKS_DIR)/broken.rpt
	grep -q "lies outside the die" $(PLACE_CHECKS_DIR)/broken.rpt
	grep -q "overlaps" $(PLACE_CHECKS_DIR)/broken.rpt
	grep -q "^FAIL  every supply pin is on a net of its kind (1 open)" $(PLACE_CHECKS_DIR)/broken.rpt

# FLOORPLAN AND SCAN TARGETS
CHECK_FLOORPLAN = PROJECT_DIR=$(CURDIR) $(OPENROAD) -exit -no_init -no_splash checks/floorplan_targets.tcl

check-floorplan: $(DESIGN_DIR)/placed/$(TOP).def
	DEF=$< $(CHECK_FLOORPLAN)

# Expected to fail: a copy of the placed design with one memory turned upside down
# and a request pin moved to the north edge must be refused for both.
check-floorplan-bad: $(DESIGN_DIR)/placed/$(TOP).def
	python3 checks/break_floorplan.py $< $(DESIGN_DIR)/placed/broken.def
	DEF=$(DESIGN_DIR)/placed/broken.def $(CHECK_FLOORPLAN) > $(DESIGN_DIR)/placed/broken.log 2>&1; test $$? -ne 0
	grep "^FAIL" $(DESIGN_DIR)/placed/broken.log
	grep -q "^FAIL .* is placed R0 or MY" $(DESIGN_DIR)/placed/broken.log
	grep -q "^FAIL  mem_req_valid is on the notch_west edge" $(DESIGN_DIR)/placed/broken.log
