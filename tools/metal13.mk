# RELEASE 1.3 OF THE PART: METAL-ONLY CHANGE
# The change is built on release 1.1's routed database from spare cells and wiring
# alone. A scratch session of laypnr holds every other net as special wiring near the
# change, routes the nets of the change on the lowest layers, and eco/splice_1.3.py puts
# their wiring into release 1.1's DEF. The result is the flow variant metal13, whose
# final stage writes the database and GDS, and the rules of tools.mk write the final
# folder and views of release 1.3 from it, as for release 1.1.
METAL13_DIR       := $(RELEASE13_DIR)/metal
METAL13_FINAL     := $(RELEASE13_DIR)/final
METAL13_START     := $(RELEASE_FINAL)/$(TOP).def
METAL13_VARIANT   := metal13
METAL13_RESULTS    = $(ORFS_WORK)/results/asap7/$(TOP)/$(METAL13_VARIANT)
METAL13_ODB        = $(METAL13_RESULTS)/6_final.odb
RELEASE11_DIGEST  := eco/release-1.1.md5

# Spare groups 25 to 34 surround the register file. Group 29 lies 20 um above the
# read-data register, and group 35 holds the buffer beside miss_hold's last tree
# inverter. Group 32, on the bottom row, is nearer, but the branch to it ran along the
# south edge beside the register port and took 0.6 ps from shift-mode hold there, the
# smallest hold margin of the part.
METAL13_TERM_GROUP   ?= 29
METAL13_BRANCH_GROUP ?= 35
METAL13_TOP_LAYER    ?= M4
METAL13_HOLD_UM      ?= 10

METAL13_MAKE = $(MAKE) --no-print-directory -o $(METAL13_ODB) -o $(METAL13_RESULTS)/6_1_fill.odb \
  FINAL_DIR=$(METAL13_FINAL) FINAL_ODB=$(METAL13_ODB) ECO_RESULTS=$(METAL13_RESULTS) CHECKS_OUT=$(RELEASE13_DIR)/checks

.PHONY: release11-check release11-check-bad metal13 metal13-final metal13-views metal13-checks metal13-paths \
        metal13-masks metal13-picture metal13-terms metal13-terms-bad metal13-spare-list metal13-spare-list-bad

# RELEASE 1.1 DIGEST
# The start of the change must be release 1.1 as signed off in signoff-4. The rule
# builds its DEF only where it is missing, so that a date alone never rebuilds it.
# The makes that write release 1.1's final folder keep the rule of tools.mk, which this one
# would otherwise replace and call again without end.
ifneq ($(FINAL_DIR),$(RELEASE_FINAL))
$(METAL13_START):
	$(MAKE) --no-print-directory release-final
endif

release11-check: $(METAL13_START)
	grep -v "^#" $(RELEASE11_DIGEST) | sed 's|  |  $(BUILD)/|' | md5sum -c

# Expected to fail: copies of release 1.1's DEF with one spare NAND2 given a NOR2's
# master, and with one spare moved by one site.
release11-check-bad: $(METAL13_START)
	mkdir -p $(RELEASE13_DIR)/bad/master/release-1.1/final $(RELEASE13_DIR)/bad/place/release-1.1/final
	sed 's/^\(\s*- spare_30_nand_0 \)NAND2x1_ASAP7_75t_R /\1NOR2x1_ASAP7_75t_R /' $< \
	  > $(RELEASE13_DIR)/bad/master/release-1.1/final/$(TOP).def
	awk '/^ *- spare_30_nand_0 / { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  $$0 = substr($$0, 1, RSTART + 1) (x + 54) substr($$0, RSTART + RLENGTH - 1) } { print }' $< \
	  > $(RELEASE13_DIR)/bad/place/release-1.1/final/$(TOP).def
	! cmp -s $< $(RELEASE13_DIR)/bad/master/release-1.1/final/$(TOP).def
	! cmp -s $< $(RELEASE13_DIR)/bad/place/release-1.1/final/$(TOP).def
	for copy in master place; do \
	  if grep -v "^#" $(RELEASE11_DIGEST) | sed "s|  |  $(RELEASE13_DIR)/bad/$$copy/|" | md5sum -c; then \
	    echo "the digest check passed a copy with a changed spare ($$copy)"; exit 1; fi; \
	done

# SCRATCH ROUTING AND SPLICE
$(METAL13_DIR)/inputs.md5: always
	@mkdir -p $(dir $@)
	@{ md5sum eco/metal_1.3.tcl eco/splice_1.3.py eco/metal_db_1.3.tcl $(RELEASE11_DIGEST); \
	   echo "groups $(METAL13_TERM_GROUP) $(METAL13_BRANCH_GROUP), top layer $(METAL13_TOP_LAYER), held $(METAL13_HOLD_UM) um"; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(METAL13_DIR)/patched.def: $(METAL13_DIR)/inputs.md5
	$(MAKE) --no-print-directory release11-check
	rm -f $(METAL13_DIR)/scratch.def $@
	LEFS="$(KIT_LEFS)" START_DEF=$(METAL13_START) METAL_REPORT=$(METAL13_DIR)/metal.rpt \
	  PATCHED_CONNECTIONS=$(METAL13_DIR)/connections.tsv SPARE_USE=$(METAL13_DIR)/spare_use.tsv \
	  TERM_GROUP=$(METAL13_TERM_GROUP) BRANCH_GROUP=$(METAL13_BRANCH_GROUP) HOLD_MARGIN_UM=$(METAL13_HOLD_UM) \
	  TOP_LAYER=$(METAL13_TOP_LAYER) METAL_DRC=$(METAL13_DIR)/metal_drc.rpt SCRATCH_DEF=$(METAL13_DIR)/scratch.def \
	  $(LAYPNR) -threads $(NUM_CORES) -exit -no_init eco/metal_1.3.tcl > $(METAL13_DIR)/metal.log 2>&1 \
	  || { cat $(METAL13_DIR)/metal.rpt; tail -5 $(METAL13_DIR)/metal.log; exit 1; }
	cat $(METAL13_DIR)/metal.rpt
	python3 eco/splice_1.3.py --start $(METAL13_START) --scratch $(METAL13_DIR)/scratch.def \
	  --connections $(METAL13_DIR)/connections.tsv --output $@.part --report $(METAL13_DIR)/splice.tsv
	mv $@.part $@

# FINAL STAGE
# The digest of the timing ECO is written as tools.mk writes it, because the makes of the
# final folder reach this variant through that rule (see RELEASE_MAKE in release.mk).
$(METAL13_RESULTS)/eco.md5: always
	@mkdir -p $(dir $@)
	@{ md5sum flow/eco.tcl flow/modes.tcl; echo "hold margin $(ECO_HOLD_MARGIN), setup margin $(ECO_SETUP_MARGIN)"; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(METAL13_RESULTS)/6_1_fill.odb: $(METAL13_DIR)/patched.def $(METAL13_RESULTS)/eco.md5
	rm -rf $(METAL13_FINAL) && rm -f $(METAL13_RESULTS)/6_*
	LEFS="$(KIT_LEFS)" PATCHED_DEF=$< RESULTS_DIR=$(METAL13_RESULTS) \
	  $(LAYPNR) -exit -no_init eco/metal_db_1.3.tcl > $(METAL13_DIR)/metal_db.log 2>&1 \
	  || { tail -5 $(METAL13_DIR)/metal_db.log; exit 1; }
	cp $(RELEASE_RESULTS)/6_final.sdc $(METAL13_RESULTS)/6_1_fill.sdc

$(METAL13_ODB): $(METAL13_RESULTS)/6_1_fill.odb
	rm -rf $(METAL13_FINAL)
	$(ORFS) FLOW_VARIANT=$(METAL13_VARIANT) do-6_report do-gds
	cp $(METAL13_RESULTS)/6_1_fill.sdc $(METAL13_RESULTS)/6_final.sdc

metal13: $(METAL13_ODB)

# FINAL FOLDER AND VIEWS
metal13-final: $(METAL13_ODB)
	$(METAL13_MAKE) final
	python3 eco/spares_1.3.py --list $(RELEASE_FINAL)/spares.tsv --use $(METAL13_DIR)/spare_use.tsv \
	  --output $(METAL13_FINAL)/spares.tsv

metal13-views: metal13-final
	$(METAL13_MAKE) views
	$(MAKE) --no-print-directory metal13-picture

metal13-picture: runs/spares_1.3.png

runs/spares_1.3.png: $(METAL13_FINAL)/spares.tsv $(METAL13_FINAL)/$(TOP).def eco/spare_picture.py eco/spare_picture_1.3.py
	$(KLAYOUT_PYTHON) eco/spare_picture_1.3.py --def $(METAL13_FINAL)/$(TOP).def --list $(METAL13_FINAL)/spares.tsv \
	  --lef $(KIT_LEFS) --output $@ || { rm -f $@; exit 1; }

# OWN CHECKS OF RELEASE 1.3
# The spare list check of release 1.1 holds every spare to its tie, which a used spare
# cannot be, so release 1.3's list, with the function of each spare, is held to the DEF
# by eco/spare_check_1.3.py in its place.
METAL13_VIEW_CHECKS = check-lef-outline check-gds-notch check-liberty-arcs check-sdc-standalone
SPARE_CHECK13 = $(PYTHON) eco/spare_check_1.3.py --def $(METAL13_FINAL)/$(TOP).def --lef $(KIT_LEFS)

metal13-checks: metal13-views
	status=0; \
	$(METAL13_MAKE) checks VIEW_CHECKS="$(METAL13_VIEW_CHECKS)" || status=1; \
	$(MAKE) --no-print-directory metal13-spare-list CHECKS_OUT=$(RELEASE13_DIR)/checks || status=1; \
	exit $$status

metal13-spare-list: $(METAL13_FINAL)/spares.tsv
	$(call run_check,spare_list_1.3,$(SPARE_CHECK13) --list $<)

# Expected to fail: a copy of the list that calls one used spare unused.
metal13-spare-list-bad: $(METAL13_FINAL)/spares.tsv
	mkdir -p $(CHECKS_OUT)/bad
	awk 'BEGIN { FS = OFS = "\t" } $$2 == "spare_$(METAL13_TERM_GROUP)_aoi_0" { $$7 = "unused" } { print }' $< \
	  > $(CHECKS_OUT)/bad/spares_1.3.tsv
	$(call expect_failure,spare_list_1.3_bad,$(SPARE_CHECK13) --list $(CHECKS_OUT)/bad/spares_1.3.tsv,^every unused spare on its tie.*FAIL)

# MASKS
# Every layer and datatype of release 1.1's GDS against release 1.3's.
metal13-masks: $(METAL13_FINAL)/masks.txt
	cat $<

$(METAL13_FINAL)/masks.txt: $(RELEASE_FINAL)/$(TOP).gds $(METAL13_FINAL)/$(TOP).gds eco/masks_1.3.py
	$(KLAYOUT_PYTHON) eco/masks_1.3.py --before $(RELEASE_FINAL)/$(TOP).gds --after $(METAL13_FINAL)/$(TOP).gds \
	  --layer-properties $(KIT_DIR)/KLayout/asap7.lyp \
	  --output $@.part && mv $@.part $@

# WORST PATHS AGAINST RELEASE 1.1
# The rules of release-paths, with release 1.1 as the base: each mode and corner of
# both layouts in an OpenROAD session of its own, with sign-off's 5% variation.
PATHS13_DIR   := $(RELEASE13_DIR)/paths
PATHS13_CASES := $(foreach design,base release,$(foreach mode,func shift,$(foreach corner,SS FF,$(design).$(mode).$(corner))))
paths13_def    = $(if $(filter base,$(1)),$(METAL13_START),$(METAL13_FINAL)/$(TOP).def)
paths13_spef   = $(if $(filter base,$(1)),$(RELEASE_FINAL),$(METAL13_FINAL))/$(TOP).$(if $(filter SS,$(2)),slow,fast).spef

$(PATHS13_DIR)/%.tsv: $(METAL13_FINAL)/$(TOP).def eco/worst_paths.tcl
	@mkdir -p $(dir $@)
	REPORT=$(PATHS13_DIR)/$*.rpt PATHS=$@.part CORNER=$(call part,3,$*) PROJECT_DIR=$(CURDIR) \
	  BOUND=$(call paths_bound,$(call part,2,$*),$(call part,3,$*)) \
	  DEF=$(call paths13_def,$(call part,1,$*)) SPEF=$(call paths13_spef,$(call part,1,$*),$(call part,3,$*)) \
	  SDC=constraints/$(TOP).$(call part,2,$*).sdc LEFS="$(KIT_LEFS)" \
	  LIBERTY="$(if $(filter SS,$(call part,3,$*)),$(LIBERTY_SLOW),$(LIBERTY_FAST))" \
	  $(OPENROAD) -exit -no_init -no_splash eco/worst_paths.tcl > $(PATHS13_DIR)/$*.log 2>&1 \
	  || { tail -5 $(PATHS13_DIR)/$*.log; exit 1; }
	mv $@.part $@

# The paths of the change: miss_hold into the four banks (one pin of its tree each) and
# into the new branch, the two changed read-data bits, and shift-mode hold at the
# register port. The comparison script names its base release 1.0, which here is 1.1.
CHANGE13_CASES := $(foreach design,base release,$(design).func.SS $(design).func.FF $(design).shift.FF)
MISS_HOLD_PINS := _076725_/B2 _080589_/A2 _078192_/A2 _071558_/B2

$(PATHS13_DIR)/change.%.tsv: $(METAL13_FINAL)/$(TOP).def eco/change_paths_1.3.tcl
	@mkdir -p $(dir $@)
	REPORT=$(PATHS13_DIR)/change.$*.rpt PATHS=$@.part CORNER=$(call part,3,$*) MODE=$(call part,2,$*) PROJECT_DIR=$(CURDIR) \
	  DEF=$(call paths13_def,$(call part,1,$*)) SPEF=$(call paths13_spef,$(call part,1,$*),$(call part,3,$*)) \
	  SDC=constraints/$(TOP).$(call part,2,$*).sdc LEFS="$(KIT_LEFS)" BANK_PINS="$(MISS_HOLD_PINS)" \
	  BRANCH_CELL=spare_$(METAL13_BRANCH_GROUP)_buf_0 SHIFT_PORTS="reg_wdata[26] reg_wdata[*]" \
	  LIBERTY="$(if $(filter SS,$(call part,3,$*)),$(LIBERTY_SLOW),$(LIBERTY_FAST))" \
	  $(OPENROAD) -exit -no_init -no_splash eco/change_paths_1.3.tcl > $(PATHS13_DIR)/change.$*.log 2>&1 \
	  || { tail -5 $(PATHS13_DIR)/change.$*.log; exit 1; }
	mv $@.part $@

metal13-paths: $(addprefix $(PATHS13_DIR)/,$(addsuffix .tsv,$(PATHS13_CASES) $(addprefix change.,$(CHANGE13_CASES))))
	python3 eco/compare_paths.py --folder $(PATHS13_DIR) --loss 5 --base-spef $(RELEASE_FINAL)/$(TOP).slow.spef \
	  --release-spef $(METAL13_FINAL)/$(TOP).slow.spef --release-def $(METAL13_FINAL)/$(TOP).def --prefix spare_ \
	  --output $(PATHS13_DIR)/compare.txt
	sed -i 's/^endpoints of release 1.0 /endpoints of release 1.1 /' $(PATHS13_DIR)/compare.txt
	python3 eco/change_table_1.3.py --folder $(PATHS13_DIR) --output $(PATHS13_DIR)/change.txt
	cat $(PATHS13_DIR)/compare.txt $(PATHS13_DIR)/change.txt

# OLD READ-DATA TERMS
# Release 1.1's D logic of the two bits, evaluated on reads of ID (bit 0) and STATUS
# (bit 7) with every other input random: it must give 0, so that ORing the new terms in
# gives the 1.3 register map. The net _032305_ is high on a read access.
TERMS13 = python3 eco/terms_1.3.py --netlist $(RELEASE_FINAL)/$(TOP).v --liberty $(LIBERTY_SLOW) --read _032305_

metal13-terms: $(METAL13_START)
	$(TERMS13) --bit 0 --word 0
	$(TERMS13) --bit 7 --word 5

# Expected to fail: bit 1 of ID is 1.
metal13-terms-bad: $(METAL13_START)
	! $(TERMS13) --bit 1 --word 0
