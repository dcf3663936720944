# REGISTER PORT CROSSING UNDER A CORE RESET
# eco/register_crossing_tb.sv reads the register port alone while a core reset falls near the rclk
# edge that first sees the acknowledge, with the acknowledge and result paths given different delays
# inside the crossing bound. eco/sync_2ff_settle.sv stands in for the synchronizer, so that a first
# stage caught changing settles to the old or the new value. Release 1.6 must pass at the part's
# period and at the grade's (the grade and the derivative carry the same port), and release 1.3,
# whose result is cleared with the acknowledge, must fail with a read of 0.
POPPY              ?= poppy
REGISTER_CROSSING_DIR := $(BUILD)/register_crossing
REGISTER_CROSSING_SIM  = timeout 300 $(POPPY) sim --top register_crossing_tb -nospecify --threads 1 --build-threads 1 --seed 1

.PHONY: register-crossing register-crossing-bad register-late-ack-bad register-crossing-run

register-crossing: $(RELEASE16_DIR)/design.json
	$(MAKE) --no-print-directory register-crossing-run REGISTER_CROSSING_SRC=$(RELEASE16_SRC) \
	  REGISTER_CROSSING_RUN=$(REGISTER_CROSSING_DIR)/1.6 REGISTER_CROSSING_PERIOD=1.0
	$(MAKE) --no-print-directory register-crossing-run REGISTER_CROSSING_SRC=$(RELEASE16_SRC) \
	  REGISTER_CROSSING_RUN=$(REGISTER_CROSSING_DIR)/1.6_0.909 REGISTER_CROSSING_PERIOD=0.909

register-crossing-bad: $(RELEASE13_DIR)/design.json
	mkdir -p $(REGISTER_CROSSING_DIR)
	! $(MAKE) --no-print-directory register-crossing-run REGISTER_CROSSING_SRC=$(RELEASE13_SRC) \
	  REGISTER_CROSSING_RUN=$(REGISTER_CROSSING_DIR)/1.3 REGISTER_CROSSING_PERIOD=1.0 > $(REGISTER_CROSSING_DIR)/1.3.log 2>&1
	grep "^register_crossing: wrong reads" $(REGISTER_CROSSING_DIR)/1.3/register_crossing.log
	grep "^BENCH FAIL read of word [0-9]* returned 00000000, before the reset" $(REGISTER_CROSSING_DIR)/1.3/register_crossing.log

# Expected to fail: release 1.6 held to 2 T_r + T_m alone, which leaves out the acknowledge's
# crossing path.
register-late-ack-bad: $(RELEASE16_DIR)/design.json
	mkdir -p $(REGISTER_CROSSING_DIR)
	! $(MAKE) --no-print-directory register-crossing-run REGISTER_CROSSING_SRC=$(RELEASE16_SRC) \
	  REGISTER_CROSSING_RUN=$(REGISTER_CROSSING_DIR)/late_ack REGISTER_CROSSING_PERIOD=1.0 REGISTER_CROSSING_ARGS=+late_ack_ns=0 \
	  > $(REGISTER_CROSSING_DIR)/late_ack.log 2>&1
	grep "^BENCH FAIL reg_ack rose [0-9.]* ns after mrst_n fell" $(REGISTER_CROSSING_DIR)/late_ack/register_crossing.log

register-crossing-run:
	rm -rf $(REGISTER_CROSSING_RUN) && mkdir -p $(REGISTER_CROSSING_RUN)
	$(REGISTER_CROSSING_SIM) +period_ns=$(REGISTER_CROSSING_PERIOD) $(REGISTER_CROSSING_ARGS) $(REGISTER_CROSSING_SRC)/rtl/register_port.sv \
	  eco/sync_2ff_settle.sv eco/register_crossing_tb.sv > $(REGISTER_CROSSING_RUN)/register_crossing.log 2>&1
	grep "^register_crossing: " $(REGISTER_CROSSING_RUN)/register_crossing.log
	test "$$(tail -1 $(REGISTER_CROSSING_RUN)/register_crossing.log)" = "BENCH PASS"

# eco/register_reset_tb.sv, a write that waits through a core reset while rrst_n is asserted just
# before an rclk edge soon after the release, on a copy of the port whose held write flag
# and word reach the mclk side 600 ps after the held data (eco/held_fields_late_1.6.patch), with the
# request synchronizer's input 600 ps late and the register reset state's 800 ps late. Every
# performed write must carry the host's data.
REGISTER_HELD_DIR := $(REGISTER_CROSSING_DIR)/held_late

.PHONY: register-held-late register-held-late-bad register-held-late-run

register-held-late: $(RELEASE16_DIR)/design.json
	$(MAKE) --no-print-directory register-held-late-run REGISTER_HELD_SRC=$(RELEASE16_SRC) REGISTER_HELD_RUN=$(REGISTER_HELD_DIR)/1.6

# Expected to fail: release 1.3, whose held fields are cleared with the request.
register-held-late-bad: $(RELEASE13_DIR)/design.json
	mkdir -p $(REGISTER_HELD_DIR)
	! $(MAKE) --no-print-directory register-held-late-run REGISTER_HELD_SRC=$(RELEASE13_SRC) REGISTER_HELD_RUN=$(REGISTER_HELD_DIR)/1.3 \
	  > $(REGISTER_HELD_DIR)/1.3.log 2>&1
	grep "^BENCH FAIL write of word [0-9]* with 00000000" $(REGISTER_HELD_DIR)/1.3/register_reset.log

register-held-late-run:
	rm -rf $(REGISTER_HELD_RUN) && mkdir -p $(REGISTER_HELD_RUN)
	cp -r $(REGISTER_HELD_SRC)/rtl $(REGISTER_HELD_RUN)/rtl
	patch -d $(REGISTER_HELD_RUN) -p1 --no-backup-if-mismatch -s < eco/held_fields_late_1.6.patch
	timeout 300 $(POPPY) sim --top register_reset_tb -nospecify --threads 1 --build-threads 1 --seed 1 +step_ns=0.05 \
	  +sync_path_u_sync_request=0.6 +sync_path_u_sync_reset=0.8 $(REGISTER_HELD_RUN)/rtl/register_port.sv \
	  eco/sync_2ff_settle.sv eco/register_reset_tb.sv > $(REGISTER_HELD_RUN)/register_reset.log 2>&1
	grep "^register_reset: " $(REGISTER_HELD_RUN)/register_reset.log
	test "$$(tail -1 $(REGISTER_HELD_RUN)/register_reset.log)" = "BENCH PASS"
