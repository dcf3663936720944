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

# Spare groups 25 to 34 surround the register file. Group 32 lies nearest the read-data
# register and the release 1.1 nets that the terms read; group 35 holds the buffer
# beside miss_hold's last tree inverter.
METAL13_TERM_GROUP   ?= 32
METAL13_BRANCH_GROUP ?= 35
METAL13_TOP_LAYER    ?= M4
METAL13_HOLD_UM      ?= 10

METAL13_MAKE = $(MAKE) --no-print-directory -o $(METAL13_ODB) -o $(METAL13_RESULTS)/6_1_fill.odb \
  FINAL_DIR=$(METAL13_FINAL) FINAL_ODB=$(METAL13_ODB) ECO_RESULTS=$(METAL13_RESULTS) CHECKS_OUT=$(RELEASE13_DIR)/checks

.PHONY: release11-check release11-check-bad metal13 metal13-final metal13-views metal13-checks metal13-paths \
        metal13-masks metal13-picture

# RELEASE 1.1 DIGEST
# The start of the change must be release 1.1 as signed off in signoff-4. The rule
# builds its DEF only where it is missing, so that a date alone never rebuilds it.
$(METAL13_START):
	$(MAKE) --no-print-directory release-final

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
metal13-checks: metal13-views
	$(METAL13_MAKE) checks

# MASKS
# Every layer and datatype of release 1.1's GDS against release 1.3's.
metal13-masks: $(METAL13_FINAL)/masks.txt
	cat $<

$(METAL13_FINAL)/masks.txt: $(RELEASE_FINAL)/$(TOP).gds $(METAL13_FINAL)/$(TOP).gds eco/masks_1.3.py
	$(KLAYOUT_PYTHON) eco/masks_1.3.py --before $(RELEASE_FINAL)/$(TOP).gds --after $(METAL13_FINAL)/$(TOP).gds \
	  --layer-properties $(KIT_DIR)/KLayout/asap7.lyp \
	  --output $@.part && mv $@.part $@
