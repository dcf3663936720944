# RELEASE 1.6 OF THE PART: METAL-ONLY CHANGE
# The reset mends are built on release 1.3's routed database from spare cells and wiring
# alone, as release 1.3 was built on release 1.1's. eco/metal_1.6.tcl names the pins to
# reconnect and eco/metal_route.tcl routes them in a scratch session of laypnr with every
# other net held. eco/splice_1.3.py puts their wiring into release 1.3's DEF, and the final
# stage of flow variant metal16 writes the database and GDS, from which the rules of
# tools.mk write the final folder and views of release 1.6.
RELEASE16_FINAL   := $(RELEASE16_DIR)/final
METAL16_DIR       := $(RELEASE16_DIR)/metal
METAL16_START     := $(METAL13_FINAL)/$(TOP).def
METAL16_VARIANT   := metal16
METAL16_RESULTS    = $(ORFS_WORK)/results/asap7/$(TOP)/$(METAL16_VARIANT)
METAL16_ODB        = $(METAL16_RESULTS)/6_final.odb
RELEASE16_DIGEST  := eco/release-1.6.md5

# Group 28 lies 13 um from the index port's D gates, and group 31 8 um from the result's
# old drivers and 2 um from the request fields' reset inverter. The reset net of 37 request
# fields, net3001, runs on M5 and loses pins, so the change is routed up to M5.
METAL16_FIFO_GROUP     ?= 28
METAL16_REGISTER_GROUP ?= 31
METAL16_BAD_SPARE      ?= spare_$(METAL16_REGISTER_GROUP)_nor_0
METAL16_TOP_LAYER      ?= M5
METAL16_HOLD_UM        ?= 10

METAL16_MAKE = $(MAKE) --no-print-directory -o $(METAL16_ODB) -o $(METAL16_RESULTS)/6_1_fill.odb \
  FINAL_DIR=$(RELEASE16_FINAL) FINAL_ODB=$(METAL16_ODB) ECO_RESULTS=$(METAL16_RESULTS) CHECKS_OUT=$(RELEASE16_DIR)/checks

.PHONY: metal16 metal16-final metal16-views metal16-checks metal16-paths metal16-masks metal16-equiv metal16-equiv-bad metal16-picture \
        metal16-spare-list metal16-spare-list-bad release16-check release16-check-bad

# START
# The start is release 1.3 as signed off, held by release13-check before the change is made.
ifneq ($(FINAL_DIR),$(METAL13_FINAL))
$(METAL16_START):
	$(MAKE) --no-print-directory metal13-final
endif

# SCRATCH ROUTING AND SPLICE
$(METAL16_DIR)/inputs.md5: always
	@mkdir -p $(dir $@)
	@{ md5sum eco/metal_1.6.tcl eco/metal_route.tcl eco/splice_1.3.py eco/metal_db_1.3.tcl $(RELEASE13_DIGEST); \
	   echo "groups $(METAL16_FIFO_GROUP) $(METAL16_REGISTER_GROUP), top layer $(METAL16_TOP_LAYER), held $(METAL16_HOLD_UM) um"; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(METAL16_DIR)/patched.def: $(METAL16_DIR)/inputs.md5
	$(MAKE) --no-print-directory release13-check
	rm -f $(METAL16_DIR)/scratch.def $@
	LEFS="$(KIT_LEFS)" START_DEF=$(METAL16_START) METAL_REPORT=$(METAL16_DIR)/metal.rpt \
	  PATCHED_CONNECTIONS=$(METAL16_DIR)/connections.tsv SPARE_USE=$(METAL16_DIR)/spare_use.tsv \
	  FIFO_GROUP=$(METAL16_FIFO_GROUP) REGISTER_GROUP=$(METAL16_REGISTER_GROUP) HOLD_MARGIN_UM=$(METAL16_HOLD_UM) \
	  TOP_LAYER=$(METAL16_TOP_LAYER) METAL_DRC=$(METAL16_DIR)/metal_drc.rpt SCRATCH_DEF=$(METAL16_DIR)/scratch.def \
	  $(LAYPNR) -threads $(NUM_CORES) -exit -no_init eco/metal_1.6.tcl > $(METAL16_DIR)/metal.log 2>&1 \
	  || { cat $(METAL16_DIR)/metal.rpt; tail -5 $(METAL16_DIR)/metal.log; exit 1; }
	cat $(METAL16_DIR)/metal.rpt
	python3 eco/splice_1.3.py --start $(METAL16_START) --scratch $(METAL16_DIR)/scratch.def \
	  --connections $(METAL16_DIR)/connections.tsv --output $@.part --report $(METAL16_DIR)/splice.tsv
	mv $@.part $@

# FINAL STAGE
# The digest of the timing ECO is written as tools.mk writes it, because the makes of the
# final folder reach this variant through that rule.
$(METAL16_RESULTS)/eco.md5: always
	@mkdir -p $(dir $@)
	@{ md5sum flow/eco.tcl flow/modes.tcl; echo "hold margin $(ECO_HOLD_MARGIN), setup margin $(ECO_SETUP_MARGIN)"; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(METAL16_RESULTS)/6_1_fill.odb: $(METAL16_DIR)/patched.def $(METAL16_RESULTS)/eco.md5
	rm -rf $(RELEASE16_FINAL) && rm -f $(METAL16_RESULTS)/6_*
	LEFS="$(KIT_LEFS)" PATCHED_DEF=$< RESULTS_DIR=$(METAL16_RESULTS) \
	  $(LAYPNR) -exit -no_init eco/metal_db_1.3.tcl > $(METAL16_DIR)/metal_db.log 2>&1 \
	  || { tail -5 $(METAL16_DIR)/metal_db.log; exit 1; }
	cp $(METAL13_RESULTS)/6_final.sdc $(METAL16_RESULTS)/6_1_fill.sdc

$(METAL16_ODB): $(METAL16_RESULTS)/6_1_fill.odb
	rm -rf $(RELEASE16_FINAL)
	$(ORFS) FLOW_VARIANT=$(METAL16_VARIANT) do-6_report do-gds
	cp $(METAL16_RESULTS)/6_1_fill.sdc $(METAL16_RESULTS)/6_final.sdc

metal16: $(METAL16_ODB)

# FINAL FOLDER AND VIEWS
metal16-final: $(METAL16_ODB)
	$(METAL16_MAKE) final
	python3 eco/spares_1.6.py --list $(METAL13_FINAL)/spares.tsv --use $(METAL16_DIR)/spare_use.tsv \
	  --output $(RELEASE16_FINAL)/spares.tsv

metal16-views: metal16-final
	$(METAL16_MAKE) views
	$(MAKE) --no-print-directory metal16-picture

metal16-picture: runs/spares_1.6.png

runs/spares_1.6.png: $(RELEASE16_FINAL)/spares.tsv $(RELEASE16_FINAL)/$(TOP).def eco/spare_picture.py eco/spare_picture_1.3.py
	$(KLAYOUT_PYTHON) eco/spare_picture_1.3.py --def $(RELEASE16_FINAL)/$(TOP).def --list $(RELEASE16_FINAL)/spares.tsv \
	  --lef $(KIT_LEFS) --output $@ --base "release 1.3" \
	  --used $$(awk -F '\t' 'NR > 1 { print $$1 }' $(METAL16_DIR)/spare_use.tsv) \
	  --landmark 'u_index_fifo.drop$$_SDFFE_PP0P_' drop --landmark 'u_index_fifo.list_owed_inc$$_SDFF_PP0_' list_owed_inc \
	  --landmark _069514_ "result's old load gates" --landmark rebuffer3001 "request fields' reset inverter" \
	  || { rm -f $@; exit 1; }

# OWN CHECKS OF RELEASE 1.6
# The list of release 1.6 keeps release 1.3's columns, so eco/spare_check_1.3.py holds it
# to the DEF.
SPARE_CHECK16 = $(PYTHON) eco/spare_check_1.3.py --def $(RELEASE16_FINAL)/$(TOP).def --lef $(KIT_LEFS)

metal16-checks: metal16-views
	status=0; \
	$(METAL16_MAKE) checks VIEW_CHECKS="$(METAL13_VIEW_CHECKS)" || status=1; \
	$(MAKE) --no-print-directory metal16-spare-list CHECKS_OUT=$(RELEASE16_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory metal16-spare-list-bad CHECKS_OUT=$(RELEASE16_DIR)/checks || status=1; \
	exit $$status

metal16-spare-list: $(RELEASE16_FINAL)/spares.tsv
	$(call run_check,spare_list_1.6,$(SPARE_CHECK16) --list $<)

# Expected to fail: a copy of the list that calls one spare of release 1.6 unused.
metal16-spare-list-bad: $(RELEASE16_FINAL)/spares.tsv
	mkdir -p $(CHECKS_OUT)/bad
	awk 'BEGIN { FS = OFS = "\t" } $$2 == "$(METAL16_BAD_SPARE)" { $$7 = "unused" } { print }' $< \
	  > $(CHECKS_OUT)/bad/spares_1.6.tsv
	! cmp -s $< $(CHECKS_OUT)/bad/spares_1.6.tsv
	$(call expect_failure,spare_list_1.6_bad,$(SPARE_CHECK16) --list $(CHECKS_OUT)/bad/spares_1.6.tsv,^every unused spare on its tie.*FAIL)

# RELEASE 1.6 DIGEST
# Written once the layout was final, by release16-digest. The check holds the part to it.
.PHONY: release16-digest

release16-digest: metal16-final
	{ echo "# release 1.6 part DEF, written by make release16-digest"; md5sum $(RELEASE16_FINAL)/$(TOP).def | sed 's|$(BUILD)/||'; } \
	  > $(RELEASE16_DIGEST)

release16-check: metal16-final
	grep -v "^#" $(RELEASE16_DIGEST) | sed 's|  |  $(BUILD)/|' | md5sum -c

# Expected to fail: a copy of the DEF with one used spare moved by one site.
release16-check-bad: metal16-final
	mkdir -p $(RELEASE16_DIR)/bad/release-1.6/final
	awk '/^ *- $(METAL16_BAD_SPARE) / { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  $$0 = substr($$0, 1, RSTART + 1) (x + 54) substr($$0, RSTART + RLENGTH - 1) } { print }' $(RELEASE16_FINAL)/$(TOP).def \
	  > $(RELEASE16_DIR)/bad/release-1.6/final/$(TOP).def
	! cmp -s $(RELEASE16_FINAL)/$(TOP).def $(RELEASE16_DIR)/bad/release-1.6/final/$(TOP).def
	if grep -v "^#" $(RELEASE16_DIGEST) | sed "s|  |  $(RELEASE16_DIR)/bad/|" | md5sum -c; then \
	  echo "the digest check passed a copy with a moved spare"; exit 1; fi

# MASKS
# Every layer and datatype of release 1.3's GDS against release 1.6's.
metal16-masks: $(RELEASE16_FINAL)/masks.txt
	cat $<

$(RELEASE16_FINAL)/masks.txt: $(METAL13_FINAL)/$(TOP).gds $(RELEASE16_FINAL)/$(TOP).gds eco/masks_1.3.py
	$(KLAYOUT_PYTHON) eco/masks_1.3.py --before $(METAL13_FINAL)/$(TOP).gds --after $(RELEASE16_FINAL)/$(TOP).gds \
	  --layer-properties $(KIT_DIR)/KLayout/asap7.lyp \
	  --output $@.part && mv $@.part $@

# EQUIVALENCE
# release16-equiv proves the 1.6 netlist against the 1.6 RTL. The final netlist is then proved
# against that netlist, with the macros boxed as in the reference. Against the RTL directly,
# the 1.6 synthesis's hints do not fit the routed netlist, and the search ended undecided.
EQUIV16_DIR = $(realpath $(BUILD))/$(RELEASE16)

metal16-equiv: metal16-final
	test -n "$(realpath $(BUILD))"
	$(MAKE) --no-print-directory release16-equiv
	rm -rf $(EQUIV16_DIR)/equiv_final && mkdir -p $(EQUIV16_DIR)/equiv_final/in
	cp $(EQUIV16_DIR)/equiv/in/ref.v.boxes $(EQUIV16_DIR)/equiv_final/in/
	python3 tools/drop_port.py scan_out < $(RELEASE16_SYNTH) > $(EQUIV16_DIR)/equiv_final/in/synth.v
	python3 tools/drop_port.py scan_out < $(RELEASE16_FINAL)/$(TOP).v > $(EQUIV16_DIR)/equiv_final/in/net.v
	sed -e "s|'in/ref.v', 'in/ref.v.boxes'\]|'in/synth.v', 'in/ref.v.boxes']|" -e '/^hints:/d' \
	  -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'\''$(lib)'\'',)|; s|,\]|]|' -e 's|@TOP@|$(TOP)|g' tools/equiv.yaml \
	  > $(EQUIV16_DIR)/equiv_final/job.yaml
	grep -q "in/synth.v" $(EQUIV16_DIR)/equiv_final/job.yaml
	cd $(EQUIV16_DIR)/equiv_final && $(EQCHECK) --config job.yaml

# Expected to fail: release 1.3's final netlist against the 1.6 netlist, with the job above.
metal16-equiv-bad: metal16-equiv
	rm -rf $(EQUIV16_DIR)/equiv_final_bad && mkdir -p $(EQUIV16_DIR)/equiv_final_bad/in
	cp $(EQUIV16_DIR)/equiv_final/in/ref.v.boxes $(EQUIV16_DIR)/equiv_final/in/synth.v $(EQUIV16_DIR)/equiv_final/job.yaml \
	  $(EQUIV16_DIR)/equiv_final_bad/
	mv $(EQUIV16_DIR)/equiv_final_bad/ref.v.boxes $(EQUIV16_DIR)/equiv_final_bad/synth.v $(EQUIV16_DIR)/equiv_final_bad/in/
	python3 tools/drop_port.py scan_out < $(METAL13_FINAL)/$(TOP).v > $(EQUIV16_DIR)/equiv_final_bad/in/net.v
	cd $(EQUIV16_DIR)/equiv_final_bad && $(EQCHECK) --config job.yaml; test $$? -eq 1

# WORST PATHS AGAINST RELEASE 1.3
# Each mode and corner of both layouts in an OpenROAD session of its own, with sign-off's
# 5% variation.
PATHS16_DIR   := $(RELEASE16_DIR)/paths
paths16_def    = $(if $(filter base,$(1)),$(METAL16_START),$(RELEASE16_FINAL)/$(TOP).def)
paths16_spef   = $(if $(filter base,$(1)),$(METAL13_FINAL),$(RELEASE16_FINAL))/$(TOP).$(if $(filter SS,$(2)),slow,fast).spef

$(PATHS16_DIR)/%.tsv: $(RELEASE16_FINAL)/$(TOP).def eco/worst_paths.tcl
	@mkdir -p $(dir $@)
	REPORT=$(PATHS16_DIR)/$*.rpt PATHS=$@.part CORNER=$(call part,3,$*) PROJECT_DIR=$(CURDIR) \
	  BOUND=$(call paths_bound,$(call part,2,$*),$(call part,3,$*)) \
	  DEF=$(call paths16_def,$(call part,1,$*)) SPEF=$(call paths16_spef,$(call part,1,$*),$(call part,3,$*)) \
	  SDC=constraints/$(TOP).$(call part,2,$*).sdc LEFS="$(KIT_LEFS)" \
	  LIBERTY="$(if $(filter SS,$(call part,3,$*)),$(LIBERTY_SLOW),$(LIBERTY_FAST))" \
	  $(OPENROAD) -exit -no_init -no_splash eco/worst_paths.tcl > $(PATHS16_DIR)/$*.log 2>&1 \
	  || { tail -5 $(PATHS16_DIR)/$*.log; exit 1; }
	mv $@.part $@

# The paths of the change: into drop and list_owed_inc on fclk through the new term, into
# the 32 result bits and state[0] on mclk through the old and the new drivers, and shift-mode
# hold from the register port and the index port.
CHANGE16_CASES := $(foreach design,base release,$(design).func.SS $(design).func.FF $(design).shift.FF)

$(PATHS16_DIR)/change.%.tsv: $(RELEASE16_FINAL)/$(TOP).def eco/change_paths_1.6.tcl
	@mkdir -p $(dir $@)
	REPORT=$(PATHS16_DIR)/change.$*.rpt PATHS=$@.part CORNER=$(call part,3,$*) MODE=$(call part,2,$*) PROJECT_DIR=$(CURDIR) \
	  DEF=$(call paths16_def,$(call part,1,$*)) SPEF=$(call paths16_spef,$(call part,1,$*),$(call part,3,$*)) \
	  SDC=constraints/$(TOP).$(call part,2,$*).sdc LEFS="$(KIT_LEFS)" FIFO_CELL=spare_$(METAL16_FIFO_GROUP)_ao_0 \
	  RESULT_PINS="_069513_ Y _069514_ Y spare_$(METAL16_REGISTER_GROUP)_nor_0 Y spare_$(METAL16_REGISTER_GROUP)_inv_0 Y" \
	  SHIFT_PORTS="reg_wdata[*] reg_req fab_idx_data[*] fab_idx_last fab_idx_valid" \
	  LIBERTY="$(if $(filter SS,$(call part,3,$*)),$(LIBERTY_SLOW),$(LIBERTY_FAST))" \
	  $(OPENROAD) -exit -no_init -no_splash eco/change_paths_1.6.tcl > $(PATHS16_DIR)/change.$*.log 2>&1 \
	  || { tail -5 $(PATHS16_DIR)/change.$*.log; exit 1; }
	mv $@.part $@

metal16-paths: $(addprefix $(PATHS16_DIR)/,$(addsuffix .tsv,$(PATHS_CASES) $(addprefix change.,$(CHANGE16_CASES))))
	python3 eco/compare_paths.py --folder $(PATHS16_DIR) --loss 5 --base-spef $(METAL13_FINAL)/$(TOP).slow.spef \
	  --release-spef $(RELEASE16_FINAL)/$(TOP).slow.spef --release-def $(RELEASE16_FINAL)/$(TOP).def --prefix spare_ \
	  --output $(PATHS16_DIR)/compare.txt
	sed -i 's/^endpoints of release 1.0 /endpoints of release 1.3 /' $(PATHS16_DIR)/compare.txt
	python3 eco/change_table_1.3.py --folder $(PATHS16_DIR) --names "release 1.3" "release 1.6" --output $(PATHS16_DIR)/change.txt
	cat $(PATHS16_DIR)/compare.txt $(PATHS16_DIR)/change.txt
