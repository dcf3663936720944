# RELEASE 1.3
# The 1.3 RTL and testbench are eco/release-1.3.patch, applied to a copy of the sources
# after release 1.1's patches. The part takes it by a metal-only change of release 1.1's
# routed database, and the DDR5-8800 grade is laid out again from it.
RELEASE13         := release-1.3
RELEASE13_DIR     := $(BUILD)/$(RELEASE13)
RELEASE13_SRC     := $(RELEASE13_DIR)/src
RELEASE13_PATCHES := $(RELEASE_PATCHES) eco/$(RELEASE13).patch
RELEASE13_RTL     := $(addprefix $(RELEASE13_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
RELEASE13_SYNTH   := $(RELEASE13_DIR)/synth/$(TOP).v

.PHONY: release13-src release13-synth release13-equiv

# SOURCES
$(RELEASE13_DIR)/inputs.md5: always
	@mkdir -p $(dir $@)
	@{ find $(RELEASE_FOLDERS) -type f | LC_ALL=C sort | xargs md5sum; md5sum Makefile design.json eco/design_json.py $(RELEASE13_PATCHES); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE13_DIR)/design.json: $(RELEASE13_DIR)/inputs.md5
	rm -rf $(RELEASE13_SRC) && mkdir -p $(RELEASE13_SRC)
	cp -r Makefile design.json $(RELEASE_FOLDERS) $(RELEASE13_SRC)/
	for file in $(RELEASE13_PATCHES); do patch -d $(RELEASE13_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	python3 eco/design_json.py $(RELEASE13_SRC) < $(RELEASE13_SRC)/design.json > $@

release13-src: $(RELEASE13_DIR)/design.json

# SYNTHESIS
# The part's script and constraints, as for release 1.1. The netlist is the reference
# that the metal-only change is proved against.
$(RELEASE13_DIR)/rtl.md5: $(RELEASE13_DIR)/design.json always
	$(call write_digest,$(RELEASE13_RTL) tools/synth.tcl constraints/$(TOP).func.sdc)

$(RELEASE13_SYNTH): $(RELEASE13_DIR)/rtl.md5
	mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl $(TOP) $(MISS_DEPTH) $(dir $@) $(NUM_CORES) $(RELEASE13_RTL) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }

release13-synth: $(RELEASE13_SYNTH)

release13-equiv: $(RELEASE13_SYNTH)
	$(MAKE) --no-print-directory -o $(RELEASE13_SYNTH) equiv EQUIV_NETLIST=$(RELEASE13_SYNTH) SYNTH_DIR=$(RELEASE13_DIR)/synth \
	  RTL_FILES="$(RELEASE13_RTL)" EQUIV_DIR=$(realpath $(BUILD))/$(RELEASE13)/equiv
