# HAND-OFF VIEWS
# These rules take the final database from tools.mk and the kit's views from
# checks/checks.mk. Each view is written again when the content of its scripts changes.
$(FINAL_DIR)/abstract.md5: always
	$(call write_digest,flow/abstract.tcl)

$(FINAL_DIR)/timing_view.md5: always
	$(call write_digest,flow/timing_view.tcl tools/timing_view_setup.tcl)

$(FINAL_DIR)/hand_off_sdc.md5: always
	$(call write_digest,flow/hand_off_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT))

# ABSTRACT
$(FINAL_DIR)/$(TOP).lef: $(FINAL_ODB) $(FINAL_DIR)/abstract.md5
	mkdir -p $(dir $@)
	ODB=$< LEF=$@ $(LAYPNR) -exit -no_init flow/abstract.tcl > $(FINAL_DIR)/abstract.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/abstract.log; exit 1; }

# TIMING VIEWS
# One session a corner, from constraints without driving cells, and with laypnr set
# to read delays as sign-off does.
$(FINAL_DIR)/$(TOP).slow.lib: $(FINAL_DIR)/$(TOP).slow.spef $(FINAL_DIR)/view.sdc $(FINAL_DIR)/timing_view.md5
	ODB=$(FINAL_ODB) SDC=$(FINAL_DIR)/view.sdc SPEF=$< LIBERTY="$(SLOW_LIBS)" TIMING_SETUP=tools/timing_view_setup.tcl \
	  LIBRARY_NAME=$(TOP)_slow LIBERTY_OUT=$@ $(LAYPNR) -exit -no_init flow/timing_view.tcl > $(FINAL_DIR)/timing_view_slow.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/timing_view_slow.log; exit 1; }

$(FINAL_DIR)/$(TOP).fast.lib: $(FINAL_DIR)/$(TOP).slow.spef $(FINAL_DIR)/view.sdc $(FINAL_DIR)/timing_view.md5
	ODB=$(FINAL_ODB) SDC=$(FINAL_DIR)/view.sdc SPEF=$(FINAL_DIR)/$(TOP).fast.spef LIBERTY="$(FAST_LIBS)" \
	  TIMING_SETUP=tools/timing_view_setup.tcl LIBRARY_NAME=$(TOP)_fast LIBERTY_OUT=$@ \
	  $(LAYPNR) -exit -no_init flow/timing_view.tcl > $(FINAL_DIR)/timing_view_fast.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/timing_view_fast.log; exit 1; }

# HAND-OFF CONSTRAINTS
# The constraints are read with their helper as sign-off reads them, in OpenROAD on the
# final DEF with both corners' parasitics, and written with the reference registers
# that the helper picks there, so that they read without it.
$(FINAL_DIR)/$(TOP).%.sdc: $(FINAL_DIR)/hand_off_sdc.md5 $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).slow.spef
	mkdir -p $(dir $@)
	LEFS="$(KIT_LEFS)" LIBERTY_SLOW="$(LIBERTY_SLOW)" LIBERTY_FAST="$(LIBERTY_FAST)" DEF=$(FINAL_DIR)/$(TOP).def \
	  SPEF_SLOW=$(FINAL_DIR)/$(TOP).slow.spef SPEF_FAST=$(FINAL_DIR)/$(TOP).fast.spef SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) \
	  SDC_OUT=$@ $(OPENROAD) -exit -no_init -no_splash flow/hand_off_sdc.tcl > $(FINAL_DIR)/hand_off_sdc_$*.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/hand_off_sdc_$*.log; exit 1; }
