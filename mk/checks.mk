# Targets of the specification that signoff does not measure, included by the Makefile

# The specification's limits
UTILIZATION_LIMIT_PCT := 54
CHANNEL_LIMIT_UM := 12
SLVT_LIMIT_PCT := 28
IR_DROP_LIMIT_PCT := 3
IDLE_POWER_LIMIT_PCT := 15

# Final databases and reports by default; any stage's database can be given on the command line
CHECK_BANK_DESIGN ?= $(BANK_FINAL)/6_final.odb
CHECK_TOP_DESIGN ?= $(TOP_FINAL)/6_final.odb
CHECK_BANK_SPEF ?= $(if $(filter %/6_final.odb,$(CHECK_BANK_DESIGN)),$(CHECK_BANK_DESIGN:.odb=.spef))
CHECK_TOP_SPEF ?= $(if $(filter %/6_final.odb,$(CHECK_TOP_DESIGN)),$(CHECK_TOP_DESIGN:.odb=.spef))
CHECK_BANK_REPORT ?= $(BUILD_DIR)/signoff/sq_bank/report.json
CHECK_TOP_REPORT ?= $(BUILD_DIR)/signoff/tobol_sq/report.json
IDLE_POWER_WORK ?= $(BUILD_DIR)/idle_power
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 4
CHECK_LOGS := $(BUILD_DIR)/tests

.PHONY: own-checks check-utilization check-channels check-slvt check-ir-split check-clock-slew check-idle-power \
	test-own-checks test-check-utilization test-check-channels test-check-slvt test-check-ir-split \
	test-check-clock-slew test-check-idle-power

own-checks: check-utilization check-channels check-slvt check-ir-split check-clock-slew check-idle-power

check-utilization:
	CHECK_DESIGN=$(CHECK_BANK_DESIGN) CHECK_LIMIT_PCT=$(UTILIZATION_LIMIT_PCT) \
		$(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_utilization.tcl

check-channels:
	CHECK_DESIGN=$(CHECK_TOP_DESIGN) CHECK_BANK=sq_bank CHECK_LIMIT_UM=$(CHANNEL_LIMIT_UM) \
		$(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_channels.tcl

# Both levels are checked before the result is given
check-slvt:
	@status=0; \
	for design in $(CHECK_BANK_DESIGN) $(CHECK_TOP_DESIGN); do \
	  CHECK_DESIGN=$$design CHECK_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	    $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_slvt.tcl || status=1; \
	done; \
	exit $$status

check-ir-split:
	$(PYTHON) $(PROJECT_DIR)/scripts/check_ir_split.py --bank $(CHECK_BANK_REPORT) --top $(CHECK_TOP_REPORT) \
		--limit $(IR_DROP_LIMIT_PCT)

check-clock-slew:
	$(PYTHON) $(PROJECT_DIR)/scripts/check_clock_slew.py $(wildcard $(PROJECT_DIR)/constraints/*.sdc)

# A final database is read with its extracted parasitics; those of an earlier stage are estimated from the placement
check-idle-power: $(FLOW_PLATFORM_STAMP)
	cd $(PROJECT_DIR) && $(PYTHON) scripts/check_idle_power.py --limit $(IDLE_POWER_LIMIT_PCT) \
		--layer-rc $(FLOW_PLATFORM_DIR)/setRC.tcl \
		--bank-design $(CHECK_BANK_DESIGN) --top-design $(CHECK_TOP_DESIGN) \
		--bank-spef "$(CHECK_BANK_SPEF)" --top-spef "$(CHECK_TOP_SPEF)" --work $(IDLE_POWER_WORK)

# Bad inputs: each check must fail with exit code 1 and say why
test-own-checks: test-check-utilization test-check-channels test-check-slvt test-check-ir-split \
	test-check-clock-slew test-check-idle-power

test-check-utilization: $(RELEASE_STAMP)
	mkdir -p $(CHECK_LOGS)
	CHECK_DESIGN=$(PROJECT_DIR)/tests/cases/utilization_bad.def CHECK_PLATFORM=$(RELEASE_DIR) \
		CHECK_LIMIT_PCT=$(UTILIZATION_LIMIT_PCT) $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_utilization.tcl \
		> $(CHECK_LOGS)/check_utilization.log; \
		test $$? -eq 1 && grep -q "check_utilization: FAIL.* = 62.50%" $(CHECK_LOGS)/check_utilization.log

test-check-channels: $(RELEASE_STAMP)
	mkdir -p $(CHECK_LOGS)
	CHECK_DESIGN=$(PROJECT_DIR)/tests/cases/channels_bad.def CHECK_PLATFORM=$(RELEASE_DIR) \
		CHECK_LEFS=$(PROJECT_DIR)/tests/cases/channels_bank.lef CHECK_BANK=sq_bank CHECK_LIMIT_UM=$(CHANNEL_LIMIT_UM) \
		$(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_channels.tcl > $(CHECK_LOGS)/check_channels.log; \
		test $$? -eq 1 && grep -q "FAIL u_bank1 to u_bank2 (east) 15.018 um" $(CHECK_LOGS)/check_channels.log && \
		grep -q "check_channels: FAIL, 8 banks, 10 channels, 1 faults" $(CHECK_LOGS)/check_channels.log

test-check-slvt: $(RELEASE_STAMP)
	mkdir -p $(CHECK_LOGS)
	CHECK_DESIGN=$(PROJECT_DIR)/tests/cases/slvt_bad.def CHECK_PLATFORM=$(RELEASE_DIR) \
		CHECK_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_slvt.tcl \
		> $(CHECK_LOGS)/check_slvt.log; \
		test $$? -eq 1 && grep -q "check_slvt: FAIL, sq_bank has 2 SLVT of 4 cells" $(CHECK_LOGS)/check_slvt.log

# A rail over the sum, and a rail without a figure
test-check-ir-split:
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_ir_split.py --bank $(PROJECT_DIR)/tests/cases/ir_split_bank.json \
		--top $(PROJECT_DIR)/tests/cases/ir_split_top.json --limit $(IR_DROP_LIMIT_PCT) \
		> $(CHECK_LOGS)/check_ir_split.log 2>&1; \
		test $$? -eq 1 && grep -q "FAIL VDD: sq_bank 1.900% + tobol_sq 1.250% = 3.150%" $(CHECK_LOGS)/check_ir_split.log
	$(PYTHON) $(PROJECT_DIR)/scripts/check_ir_split.py --bank $(PROJECT_DIR)/tests/cases/ir_split_bank.json \
		--top $(PROJECT_DIR)/tests/cases/ir_split_missing.json --limit $(IR_DROP_LIMIT_PCT) \
		> $(CHECK_LOGS)/check_ir_split_missing.log 2>&1; \
		test $$? -eq 1 && grep -q "has no drop for VDD" $(CHECK_LOGS)/check_ir_split_missing.log

test-check-clock-slew:
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_clock_slew.py $(PROJECT_DIR)/tests/cases/clock_slew_limit.sdc \
		> $(CHECK_LOGS)/check_clock_slew.log 2>&1; \
		test $$? -eq 1 && grep -q "clock_slew_limit.sdc:5 limits the clock-path slew" $(CHECK_LOGS)/check_clock_slew.log

test-check-idle-power:
	mkdir -p $(CHECK_LOGS)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_idle_power.py --limit $(IDLE_POWER_LIMIT_PCT) \
		--judge $(PROJECT_DIR)/tests/cases/idle_power_bad.json > $(CHECK_LOGS)/check_idle_power.log 2>&1; \
		test $$? -eq 1 && grep -q "check_idle_power: FAIL, .* = 22.64%" $(CHECK_LOGS)/check_idle_power.log
