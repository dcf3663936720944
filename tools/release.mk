# RELEASE 1.1
# Release 1.0's routed database, built by the rules above from the committed sources,
# is the base. The 1.1 RTL and testbench are eco/release-1.1.patch, applied to a copy
# of the sources, and eco/bench-periods.patch follows it, so that the testbench runs at
# the clock periods that each run is given. The copied cones of the changed registers
# and the spare cells go into the base by eco/patch.tcl in flow variant patch, the
# timing ECO of flow/eco.tcl follows in variant patch_eco, and the hand-off views of
# 1.1 are written from that by the rules above, pointed at build/release-1.1/final.
RELEASE         := release-1.1
RELEASE_DIR     := $(BUILD)/$(RELEASE)
RELEASE_SRC     := $(RELEASE_DIR)/src
RELEASE_PATCHES := eco/$(RELEASE).patch eco/bench-periods.patch eco/bench-compile.patch
RELEASE_FOLDERS := rtl tb tests macros model tools checks flow constraints signoff
RELEASE_RTL     := $(addprefix $(RELEASE_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
RELEASE_SYNTH   := $(RELEASE_DIR)/synth/$(TOP).v
RELEASE_FINAL   := $(RELEASE_DIR)/final
PATCH_DIR       := $(RELEASE_DIR)/patch
PATCH_RESULTS    = $(ORFS_WORK)/results/asap7/$(TOP)/patch
RELEASE_RESULTS  = $(ORFS_WORK)/results/asap7/$(TOP)/patch_eco
RELEASE_ODB      = $(RELEASE_RESULTS)/6_final.odb
BASE_DEF        := $(FINAL_DIR)/$(TOP).def
BASE_ODB         = $(ORFS_WORK)/results/asap7/$(TOP)/eco/6_final.odb
BASE_DIGEST     := eco/base.md5

# A second make writes the final folder of the release with the rules of tools.mk. The
# release databases are up to date by then, and -o keeps that make from rebuilding them
# on a date alone. Its own sub-makes do not inherit -o, so the release's ECO digest is
# kept as that make's rules expect (TIMING ECO below).
RELEASE_MAKE = $(MAKE) --no-print-directory -o $(RELEASE_ODB) -o $(RELEASE_RESULTS)/6_1_fill.odb \
  FINAL_DIR=$(RELEASE_FINAL) FINAL_ODB=$(RELEASE_ODB) ECO_RESULTS=$(RELEASE_RESULTS) CHECKS_OUT=$(RELEASE_DIR)/checks

.PHONY: release-src release-synth release-equiv patch release-eco release-final release-views \
        release-checks release-xcheck release-depths release-paths release-offset-table base-digest base-check base-check-bad

# SOURCES
$(RELEASE_DIR)/inputs.md5: always
	@mkdir -p $(dir $@)
	@{ find $(RELEASE_FOLDERS) -type f | LC_ALL=C sort | xargs md5sum; md5sum Makefile design.json eco/design_json.py $(RELEASE_PATCHES); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# signoff reads paths from the project's root, so the release's design file names the copy.
$(RELEASE_DIR)/design.json: $(RELEASE_DIR)/inputs.md5
	rm -rf $(RELEASE_SRC) && mkdir -p $(RELEASE_SRC)
	cp -r Makefile design.json $(RELEASE_FOLDERS) $(RELEASE_SRC)/
	for file in $(RELEASE_PATCHES); do patch -d $(RELEASE_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	python3 eco/design_json.py $(RELEASE_SRC) < $(RELEASE_SRC)/design.json > $@

release-src: $(RELEASE_DIR)/design.json

# SYNTHESIS
# Only the RTL's content restarts synthesis and the patch, not a change of the testbench.
$(RELEASE_DIR)/rtl.md5: $(RELEASE_DIR)/design.json always
	$(call write_digest,$(RELEASE_RTL) tools/synth.tcl constraints/$(TOP).func.sdc)

$(RELEASE_SYNTH): $(RELEASE_DIR)/rtl.md5
	mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl $(TOP) $(MISS_DEPTH) $(dir $@) $(NUM_CORES) $(RELEASE_RTL) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }

release-synth: $(RELEASE_SYNTH)

release-equiv: $(RELEASE_SYNTH)
	$(MAKE) --no-print-directory -o $(RELEASE_SYNTH) equiv EQUIV_NETLIST=$(RELEASE_SYNTH) SYNTH_DIR=$(RELEASE_DIR)/synth \
	  RTL_FILES="$(RELEASE_RTL)" EQUIV_DIR=$(realpath $(BUILD))/$(RELEASE)/equiv

# PATCH
$(PATCH_DIR)/cones.tsv: $(RELEASE_SYNTH) eco/cones.py eco/registers.txt
	mkdir -p $(dir $@)
	python3 eco/cones.py --netlist $(RELEASE_SYNTH) --lef $(KIT_LEFS) --registers eco/registers.txt \
	  --prefix eco11 --output $@

$(PATCH_DIR)/inputs.md5: $(PATCH_DIR)/cones.tsv always
	$(call write_digest,$(PATCH_DIR)/cones.tsv eco/patch.tcl eco/spares.tcl)

$(PATCH_RESULTS)/6_1_fill.odb: $(BASE_ODB) $(PATCH_DIR)/inputs.md5
	rm -rf $(PATCH_RESULTS) && mkdir -p $(PATCH_RESULTS)
	$(ORFS) FLOW_VARIANT=patch run RUN_SCRIPT=$(CURDIR)/eco/patch.tcl ECO_SOURCE=../eco/6_final \
	  PATCH_CONES=$(abspath $(PATCH_DIR))/cones.tsv PATCH_REPORT=$(abspath $(PATCH_DIR))/patch.rpt PATCH_PREFIX=eco11 \
	  SPARE_LIST=$(abspath $(PATCH_DIR))/spares.tsv > $(PATCH_DIR)/patch.log 2>&1 \
	  || { tail -20 $(PATCH_DIR)/patch.log; exit 1; }
	head -12 $(PATCH_DIR)/patch.rpt

patch: $(PATCH_RESULTS)/6_1_fill.odb

# TIMING ECO
# The digest is written as tools.mk writes the base's, because the second make below
# reaches this folder through that rule. The folder itself is never removed, so that
# the digest keeps its date and the second make finds the ECO up to date.
$(RELEASE_RESULTS)/eco.md5: always
	@mkdir -p $(dir $@)
	@{ md5sum flow/eco.tcl flow/modes.tcl; echo "hold margin $(ECO_HOLD_MARGIN), setup margin $(ECO_SETUP_MARGIN)"; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE_RESULTS)/6_1_fill.odb: $(PATCH_RESULTS)/6_1_fill.odb $(RELEASE_RESULTS)/eco.md5
	rm -rf $(RELEASE_FINAL) && rm -f $(RELEASE_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=patch_eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SOURCE=../patch/6_1_fill \
	  ECO_REPORT=$(RELEASE_RESULTS)/eco.rpt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  > $(RELEASE_RESULTS)/eco.log 2>&1 || { tail -20 $(RELEASE_RESULTS)/eco.log; exit 1; }
	cut -c1-200 $(RELEASE_RESULTS)/eco.rpt

$(RELEASE_ODB): $(RELEASE_RESULTS)/6_1_fill.odb
	rm -rf $(RELEASE_FINAL)
	$(ORFS) FLOW_VARIANT=patch_eco do-6_report do-gds
	cp $(RELEASE_RESULTS)/6_1_fill.sdc $(RELEASE_RESULTS)/6_final.sdc

release-eco: $(RELEASE_ODB)

# FINAL DATABASE AND VIEWS
release-final: $(RELEASE_ODB)
	$(RELEASE_MAKE) final
	cp $(PATCH_DIR)/spares.tsv $(RELEASE_FINAL)/spares.tsv

release-views: release-final
	$(RELEASE_MAKE) views
	$(MAKE) --no-print-directory spare-picture

# The measured offset table of doc/offsets.rst, from the 1.1 database, for the run named by RUN.
release-offset-table: release-final
	$(RELEASE_MAKE) offset-table RUN=$(RUN)

# CHECKS OF RELEASE 1.1
# The own checks judge the 1.1 layout. The four-state check and the depth runs take the
# 1.1 RTL and testbench, in the source copy with a build folder of its own.
release-checks: release-views
	$(RELEASE_MAKE) checks

release-xcheck: $(RELEASE_DIR)/design.json
	$(MAKE) --no-print-directory -C $(RELEASE_SRC) xcheck BUILD=$(abspath $(RELEASE_DIR))/build

release-depths: $(RELEASE_DIR)/design.json
	$(MAKE) --no-print-directory -C $(RELEASE_SRC) depths BUILD=$(abspath $(RELEASE_DIR))/build

# BASE
# The base must be release 1.0 as signed off. Its DEF's digest is recorded by
# base-digest and compared by base-check.
base-digest: $(BASE_DEF)
	{ echo "# release 1.0 DEF, written by make base-digest"; md5sum $(BASE_DEF) | sed 's|$(BUILD)/||'; } > $(BASE_DIGEST)

base-check: $(BASE_DEF)
	grep -v "^#" $(BASE_DIGEST) | sed 's|  |  $(BUILD)/|' | md5sum -c

# WORST PATHS BEFORE AND AFTER
# Each mode and corner of the base and of release 1.1 is timed in a session of its own,
# with sign-off's 5% variation, and eco/compare_paths.py lists the worst path of each
# clock and every endpoint of release 1.0 that lost more than 5 ps.
PATHS_DIR   := $(RELEASE_DIR)/paths
PATHS_CASES := $(foreach design,base release,$(foreach mode,func shift,$(foreach corner,SS FF,$(design).$(mode).$(corner))))
part         = $(word $(1),$(subst ., ,$(2)))
paths_def    = $(if $(filter base,$(1)),$(BASE_DEF),$(RELEASE_FINAL)/$(TOP).def)
paths_bound  = $(if $(filter FF,$(2)),60,$(if $(filter func,$(1)),400,10000))
paths_spef   = $(if $(filter base,$(1)),$(FINAL_DIR),$(RELEASE_FINAL))/$(TOP).$(if $(filter SS,$(2)),slow,fast).spef

$(PATHS_DIR)/%.tsv: $(BASE_DEF) $(RELEASE_FINAL)/$(TOP).def eco/worst_paths.tcl
	@mkdir -p $(dir $@)
	REPORT=$(PATHS_DIR)/$*.rpt PATHS=$@.part CORNER=$(call part,3,$*) PROJECT_DIR=$(CURDIR) \
	  BOUND=$(call paths_bound,$(call part,2,$*),$(call part,3,$*)) \
	  DEF=$(call paths_def,$(call part,1,$*)) SPEF=$(call paths_spef,$(call part,1,$*),$(call part,3,$*)) \
	  SDC=constraints/$(TOP).$(call part,2,$*).sdc LEFS="$(KIT_LEFS)" \
	  LIBERTY="$(if $(filter SS,$(call part,3,$*)),$(LIBERTY_SLOW),$(LIBERTY_FAST))" \
	  $(OPENROAD) -exit -no_init -no_splash eco/worst_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 \
	  || { tail -5 $(PATHS_DIR)/$*.log; exit 1; }
	mv $@.part $@

release-paths: $(addprefix $(PATHS_DIR)/,$(addsuffix .tsv,$(PATHS_CASES)))
	python3 eco/compare_paths.py --folder $(PATHS_DIR) --loss 5 --base-spef $(FINAL_DIR)/$(TOP).slow.spef \
	  --release-spef $(RELEASE_FINAL)/$(TOP).slow.spef --release-def $(RELEASE_FINAL)/$(TOP).def \
	  --output $(PATHS_DIR)/compare.txt
	cat $(PATHS_DIR)/compare.txt

# Expected to fail: the base DEF with the first component moved.
base-check-bad: $(BASE_DEF)
	mkdir -p $(RELEASE_DIR)/bad/gather_engine/final
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 54\1 /' $(BASE_DEF) > $(RELEASE_DIR)/bad/gather_engine/final/$(TOP).def
	! { grep -v "^#" $(BASE_DIGEST) | sed 's|  |  $(RELEASE_DIR)/bad/|' | md5sum -c; }

# COST OF THE VT CHANGES
# Standard-cell leakage at SS of release 1.1, and again with every cell whose Vt the flow
# changed put back at its synthesized Vt, as tools/grade.mk does for the grade.
.PHONY: release-vt-cost

release-vt-cost: $(RELEASE_ODB)
	mkdir -p $(RELEASE_DIR)/power
	$(ORFS) FLOW_VARIANT=patch_eco run RUN_SCRIPT=$(CURDIR)/flow/vt_cost.tcl RUN_LOG_NAME_STEM=vt_cost \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc SYNTH_NETLIST=$(abspath $(RELEASE_SYNTH)) \
	  VT_REPORT=$(abspath $(RELEASE_DIR))/power/vt_cost.txt > $(RELEASE_DIR)/power/vt_cost.log 2>&1 \
	  || { tail -20 $(RELEASE_DIR)/power/vt_cost.log; exit 1; }
	cat $(RELEASE_DIR)/power/vt_cost.txt
