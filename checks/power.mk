# GRADE POWER BY UNIT AND KIND
# Sign-off's per-instance power table of a run, summed by unit and by kind against the
# final DEF that the run judged. The rules read a finished sign-off folder and never start
# sign-off or rebuild the database.
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff/$(GRADE)
POWER_CONFIG      ?= signoff/$(GRADE).toml
POWER_DEF         ?= $(GRADE_DIR)/final/$(TOP).def
POWER_RUN         ?= $(notdir $(POWER_SIGNOFF_DIR))
POWER_OUT         ?= $(GRADE_DIR)/power
POWER_TABLE       ?= $(POWER_OUT)/power_table.rst

POWER_TABLE_RUN = $(RUN_PYTHON) checks/power_table.py --config $(POWER_CONFIG) --def $(POWER_DEF) \
  --lef $(KIT_LEFS) --run $(POWER_RUN)

.PHONY: grade-power-table grade-power-table-bad

grade-power-table: $(POWER_SIGNOFF_DIR)/power/instances.tsv $(POWER_DEF) checks/power_table.py
	@mkdir -p $(dir $(POWER_TABLE))
	$(POWER_TABLE_RUN) --output $(POWER_TABLE) $(POWER_SIGNOFF_DIR)

# The bad folder holds the run's report, memory Liberty and activity with the power table
# cut off in the middle of a line.
POWER_BAD_DIR = $(POWER_OUT)/bad_signoff

grade-power-table-bad: $(POWER_SIGNOFF_DIR)/power/instances.tsv $(POWER_DEF) checks/power_table.py
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(POWER_BAD_DIR)/power $(POWER_BAD_DIR)/activity
	cp $(POWER_SIGNOFF_DIR)/report.json $(POWER_BAD_DIR)/
	cp $(POWER_SIGNOFF_DIR)/power/macro*.lib $(POWER_BAD_DIR)/power/
	cp $(POWER_SIGNOFF_DIR)/activity/activity.tcl $(POWER_BAD_DIR)/activity/
	head -c 4000000 $(POWER_SIGNOFF_DIR)/power/instances.tsv > $(POWER_BAD_DIR)/power/instances.tsv
	@echo "== power table (truncated table, must fail)"
	@$(POWER_TABLE_RUN) --output $(POWER_OUT)/bad_table.rst $(POWER_BAD_DIR) > $(POWER_OUT)/bad_table.log 2>&1; status=$$?; \
	  cat $(POWER_OUT)/bad_table.log; \
	  if [ $$status -ne 0 ] && grep -qE '^power table: FAIL: .*instances.tsv:[0-9]+: ' $(POWER_OUT)/bad_table.log; \
	  then echo "power table: failed as it must"; else echo "power table: did not fail as it must (exit $$status)"; exit 1; fi
