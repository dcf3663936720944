# RELEASE 1.4
# The DDR5-8800 grade's power RTL is eco/release-1.4.patch, applied to a copy of the
# sources after release 1.3's. The part stays release 1.3 and never reads it.
RELEASE14         := release-1.4
RELEASE14_DIR     := $(BUILD)/$(RELEASE14)
RELEASE14_SRC     := $(RELEASE14_DIR)/src
RELEASE14_PATCHES := $(RELEASE13_PATCHES) eco/$(RELEASE14).patch
RELEASE14_RTL     := $(addprefix $(RELEASE14_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: release14-src

# SOURCES
$(RELEASE14_DIR)/inputs.md5: always
	@mkdir -p $(dir $@)
	@{ find $(RELEASE_FOLDERS) -type f | LC_ALL=C sort | xargs md5sum; md5sum Makefile design.json eco/design_json.py $(RELEASE14_PATCHES); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(RELEASE14_DIR)/design.json: $(RELEASE14_DIR)/inputs.md5
	rm -rf $(RELEASE14_SRC) && mkdir -p $(RELEASE14_SRC)
	cp -r Makefile design.json $(RELEASE_FOLDERS) $(RELEASE14_SRC)/
	for file in $(RELEASE14_PATCHES); do patch -d $(RELEASE14_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	python3 eco/design_json.py $(RELEASE14_SRC) < $(RELEASE14_SRC)/design.json > $@

release14-src: $(RELEASE14_DIR)/design.json
