# RELEASE 1.4
# The DDR5-8800 grade's power RTL is eco/release-1.4.patch, applied to a copy of the
# sources after release 1.6's reset mends. The part never reads it.
RELEASE14         := release-1.4
RELEASE14_DIR     := $(BUILD)/$(RELEASE14)
RELEASE14_SRC     := $(RELEASE14_DIR)/src
RELEASE14_PATCHES := $(RELEASE16_PATCHES) eco/$(RELEASE14).patch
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

# RELEASE 1.3 DIGEST
# The part stays release 1.3: its metal-only layout must keep the DEF of signoff-7.
RELEASE13_DIGEST := eco/release-1.3.md5

.PHONY: release13-check release13-check-bad

release13-check: metal13-final
	grep -v "^#" $(RELEASE13_DIGEST) | sed 's|  |  $(BUILD)/|' | md5sum -c

# Expected to fail: a copy of the DEF with one used spare moved by one site.
release13-check-bad: metal13-final
	mkdir -p $(RELEASE14_DIR)/bad/release-1.3/final
	awk '/^ *- spare_29_nand_0 / { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  $$0 = substr($$0, 1, RSTART + 1) (x + 54) substr($$0, RSTART + RLENGTH - 1) } { print }' $(METAL13_FINAL)/$(TOP).def \
	  > $(RELEASE14_DIR)/bad/release-1.3/final/$(TOP).def
	! cmp -s $(METAL13_FINAL)/$(TOP).def $(RELEASE14_DIR)/bad/release-1.3/final/$(TOP).def
	if grep -v "^#" $(RELEASE13_DIGEST) | sed "s|  |  $(RELEASE14_DIR)/bad/|" | md5sum -c; then \
	  echo "the digest check passed a copy with a moved spare"; exit 1; fi
