# SURVIVING MUTANTS OF THE DERIVATIVE
# Each eco/mutant_N_1.5.patch rebuilds survivor N of sign-off's mutation run on the derivative's
# sources, on the instance that the run named. Each target applies one to a copy of the sources and
# runs the own check that must fail on it. Survivor 16 is eco/word_done_stale_1.4.patch, which
# make tp-reorder-wrap-bad applies.
MUTANTS15_DIR := $(TP_DIR)/mutants

.PHONY: tp-bank-keep-0 tp-mutants-bad tp-mutant-15-bad tp-mutant-30-bad tp-mutant-90-bad

tp-mutants-bad: tp-mutant-15-bad tp-mutant-30-bad tp-mutant-90-bad

# Bank 1's table read gate held open at the gate cell's enable pin: the duty bound fails on that
# gate alone, at 100%, with the bench passing.
tp-mutant-15-bad: $(RELEASE15_DIR)/design.json
	$(TP_MAKE) grade-duty-14-bad DUTY14_BAD_DIR=$(MUTANTS15_DIR)/15 DUTY14_BAD_PATCH=eco/mutant_15_1.5.patch \
	  DUTY14_BAD_GATE='bank1\.table_read_gate' DUTY14_BAD_FAILS=1

# Bank 2 reads its table in every cycle without work: the duty bound fails on that bank's read
# gate alone, with the bench passing.
tp-mutant-90-bad: $(RELEASE15_DIR)/design.json
	rm -rf $(MUTANTS15_DIR)/90 && mkdir -p $(MUTANTS15_DIR)/90
	cp -r $(RELEASE15_SRC) $(MUTANTS15_DIR)/90/src
	patch -d $(MUTANTS15_DIR)/90/src -p1 --no-backup-if-mismatch -s < eco/mutant_90_1.5.patch
	! $(TP_MAKE) grade-duty-14 DUTY14_SRC=$(MUTANTS15_DIR)/90/src DUTY14_DIR=$(MUTANTS15_DIR)/90/run \
	  > $(MUTANTS15_DIR)/90/run.log 2>&1
	test "$$(tail -1 $(MUTANTS15_DIR)/90/run/duty.log)" = "BENCH PASS"
	cat $(MUTANTS15_DIR)/90/run/bound.txt
	grep -E "^bank2\.table_read_gate +mclk .* FAIL$$" $(MUTANTS15_DIR)/90/run/bound.txt
	test $$(grep -c "FAIL" $(MUTANTS15_DIR)/90/run/bound.txt) -eq 1

# The held-probe comparison with both pipelines on bank 0's parameter, the instance of survivor 30.
tp-bank-keep-0: $(RELEASE15_DIR)/design.json $(RELEASE13_DIR)/design.json
	$(TP_MAKE) grade-bank-keep KEEP_BANK=0 KEEP_DIR=$(TP_DIR)/bank_keep_0

# Bank 0's replay slot 2 made ready in every cycle: every seed of tp-bank-keep-0 must fail on a
# difference.
tp-mutant-30-bad: $(RELEASE15_DIR)/design.json $(RELEASE13_DIR)/design.json
	rm -rf $(MUTANTS15_DIR)/30 && mkdir -p $(MUTANTS15_DIR)/30
	cp -r $(RELEASE15_SRC) $(MUTANTS15_DIR)/30/src
	patch -d $(MUTANTS15_DIR)/30/src -p1 --no-backup-if-mismatch -s < eco/mutant_30_1.5.patch
	! $(TP_MAKE) grade-bank-keep KEEP_BANK=0 KEEP_SRC=$(MUTANTS15_DIR)/30/src KEEP_DIR=$(MUTANTS15_DIR)/30/run \
	  > $(MUTANTS15_DIR)/30/run.log 2>&1
	cat $(MUTANTS15_DIR)/30/run/summary.txt
	test $$(grep -cE "^seed [0-9]+ +FAIL cycle [0-9]+: (outputs|decided operation|decide data|table write) differ" \
	  $(MUTANTS15_DIR)/30/run/summary.txt) -eq $(words $(KEEP_SEEDS))
