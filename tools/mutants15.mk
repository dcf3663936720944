# SURVIVING MUTANTS OF THE DERIVATIVE
# Each eco/mutant_N_1.5.patch rebuilds survivor N of sign-off's mutation run on the derivative's
# sources, on the instance that the run named. Each target applies one to a copy of the sources and
# runs the own check that must fail on it. Survivor 16 is eco/word_done_stale_1.4.patch, which
# make tp-reorder-wrap-bad applies.
MUTANTS15_DIR := $(TP_DIR)/mutants

.PHONY: tp-bank-keep-0 tp-mutants-bad tp-mutant-15-bad tp-mutant-30-bad tp-mutant-90-bad

tp-mutants-bad: tp-mutant-15-bad tp-mutant-30-bad tp-mutant-90-bad tp-mutant-98-bad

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

# eco/register_reset_tb.sv drives the register port alone: a write waits through a core reset and
# rrst_n is asserted just before an rclk edge soon after the core's release, at 40 phases. Every
# performed write must carry the host's data. Survivor 98 wrote 0 in some trials on a port whose
# held fields rrst_n cleared. Since release 1.6 they have no reset and the mutant changes no output,
# so its bad input is release 1.3's port.
REGISTER_RESET_DIR := $(TP_DIR)/register_reset
REGISTER_RESET_SIM  = timeout 300 $(POPPY) sim --top register_reset_tb -nospecify --threads 1 --build-threads 1 --seed 1

.PHONY: tp-register-reset tp-mutant-98-bad register-reset-run

tp-register-reset: $(RELEASE15_DIR)/design.json
	$(MAKE) --no-print-directory register-reset-run REGISTER_RESET_SRC=$(RELEASE15_SRC) REGISTER_RESET_RUN=$(REGISTER_RESET_DIR)

tp-mutant-98-bad: $(RELEASE13_DIR)/design.json
	rm -rf $(MUTANTS15_DIR)/98 && mkdir -p $(MUTANTS15_DIR)/98
	cp -r $(RELEASE13_SRC) $(MUTANTS15_DIR)/98/src
	patch -d $(MUTANTS15_DIR)/98/src -p1 --no-backup-if-mismatch -s < eco/mutant_98_1.5.patch
	! $(MAKE) --no-print-directory register-reset-run REGISTER_RESET_SRC=$(MUTANTS15_DIR)/98/src \
	  REGISTER_RESET_RUN=$(MUTANTS15_DIR)/98/run > $(MUTANTS15_DIR)/98/run.log 2>&1
	grep "^BENCH FAIL write of word [0-9]* with 00000000, the host held" $(MUTANTS15_DIR)/98/run/register_reset.log

register-reset-run:
	rm -rf $(REGISTER_RESET_RUN) && mkdir -p $(REGISTER_RESET_RUN)
	$(REGISTER_RESET_SIM) $(REGISTER_RESET_SRC)/rtl/sync_2ff.sv $(REGISTER_RESET_SRC)/rtl/register_port.sv eco/register_reset_tb.sv \
	  > $(REGISTER_RESET_RUN)/register_reset.log 2>&1
	grep "^register_reset: " $(REGISTER_RESET_RUN)/register_reset.log
	test "$$(tail -1 $(REGISTER_RESET_RUN)/register_reset.log)" = "BENCH PASS"
