# RELEASE 1.6
# The reset mends are eco/release-1.6.patch, applied to a copy of the sources after release
# 1.3's, and eco/bench-1.6.patch adds the testbench round for the index port's mend. The part
# takes them by a metal-only change of release 1.3's routed database, and the grade and the
# derivative are laid out again from sources that carry them (tools/release14.mk).
RELEASE16         := release-1.6
RELEASE16_DIR     := $(BUILD)/$(RELEASE16)
RELEASE16_SRC     := $(RELEASE16_DIR)/src
RELEASE16_PATCHES := $(RELEASE13_PATCHES) eco/$(RELEASE16).patch eco/bench-1.6.patch
RELEASE16_RTL     := $(addprefix $(RELEASE16_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
RELEASE16_SYNTH   := $(RELEASE16_DIR)/synth/$(TOP).v

.PHONY: release16-src release16-synth release16-equiv

# SOURCES
$(RELEASE16_DIR)/inputs.md5: always
	@mkdir -p $(dir $@)
	@{ find $(RELEASE_FOLDERS) -type f | LC_ALL=C sort | xargs md5sum; md5sum Makefile design.json eco/design_json.py $(RELEASE16_PATCHES); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE16_DIR)/design.json: $(RELEASE16_DIR)/inputs.md5
	rm -rf $(RELEASE16_SRC) && mkdir -p $(RELEASE16_SRC)
	cp -r Makefile design.json $(RELEASE_FOLDERS) $(RELEASE16_SRC)/
	for file in $(RELEASE16_PATCHES); do patch -d $(RELEASE16_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	python3 eco/design_json.py $(RELEASE16_SRC) < $(RELEASE16_SRC)/design.json > $@

release16-src: $(RELEASE16_DIR)/design.json

# SYNTHESIS
# The part's script and constraints. The netlist is the reference that the part's metal-only
# change is proved against.
$(RELEASE16_DIR)/rtl.md5: $(RELEASE16_DIR)/design.json always
	$(call write_digest,$(RELEASE16_RTL) tools/synth.tcl constraints/$(TOP).func.sdc)

$(RELEASE16_SYNTH): $(RELEASE16_DIR)/rtl.md5
	mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl $(TOP) $(MISS_DEPTH) $(dir $@) $(NUM_CORES) $(RELEASE16_RTL) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }

release16-synth: $(RELEASE16_SYNTH)

release16-equiv: $(RELEASE16_SYNTH)
	$(MAKE) --no-print-directory -o $(RELEASE16_SYNTH) equiv EQUIV_NETLIST=$(RELEASE16_SYNTH) SYNTH_DIR=$(RELEASE16_DIR)/synth \
	  RTL_FILES="$(RELEASE16_RTL)" EQUIV_DIR=$(realpath $(BUILD))/$(RELEASE16)/equiv
