# Tobol-SQ build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

NUM_CORES ?= 8
WITHDRAWN_MACRO := fakeregfile_64x64
RELEASE_DIR := $(BUILD_DIR)/release/asap7
RELEASE_STAMP := $(RELEASE_DIR)/RELEASE
# The flow's wire capacitance against sign-off's extraction of run bank-6's routed base: nets over 5 fF carried
# 12.5% more capacitance in sign-off's SS extraction than in the flow's global-route estimate (1 net in 5 sampled),
# and the worst path lost 87 ps between the two, so the flow repairs with capacitances 1.12 times the platform's
WIRE_CAPACITANCE_SCALE := 1.12
# The flow runs on a platform of its own: the release, with flow/lib/wire_model.tcl as its setRC.tcl. That file
# reads the release's setRC.tcl and the scale from the environment.
FLOW_PLATFORM_DIR := $(BUILD_DIR)/flow_platform/asap7
FLOW_PLATFORM_STAMP := $(BUILD_DIR)/flow_platform/asap7.stamp
export RELEASE_DIR WIRE_CAPACITANCE_SCALE

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin, and RVT
# is loaded only for the cells that the wrappers instantiate.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
# Synthesis maps to LVT only, so that SLVT cells come from timing repair alone
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
# From its tree on, the bank's hold repair may use the delay cells HB1xp67 to HB4xp67, which *xp* bars with the
# other small cells. In run bank-7, 1,936 BUFx2 hold buffers (141 um2, mostly at the register files' inputs) took
# the bank to 54.30%. Placement keeps them barred, or the port buffers are delay cells too.
SMALL_CELLS := A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 AOI22xp33 AOI22xp5 \
	AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 \
	INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 \
	NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 \
	OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 \
	OAI333xp33 OAI33xp33 XNOR2xp5 XOR2xp5
BANK_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) $(addsuffix _ASAP7*,$(SMALL_CELLS))

BANK_CONFIG := $(PROJECT_DIR)/flow/sq_bank/config.mk
BANK_WORK ?= $(BUILD_DIR)/sq_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/sq_bank/base
# The bank's final database is the slew step's on the routed base (mk/eco.mk)
BANK_FINAL := $(BANK_WORK)/results/asap7/sq_bank/eco2
# The flow's own targets run one at a time, also under make signoff's -j 2: with two jobs it started a stage's
# .sdc copy before the stage had written it ('No rule to make target 2_1_floorplan.sdc')
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	FLOW_HOME=$(FLOW_HOME) SKIP_REPORT_METRICS=1

.PHONY: all release flow-platform check-release test-check-release check-withdrawn test-check-withdrawn \
	sq_bank-synth sq_bank-floorplan sq_bank-place sq_bank-cts sq_bank-route sq_bank-final sq_bank-ci sq_bank-check-floorplan test-check-floorplan \
	sq_bank-clean ci-flow test-flow-checks

all: sq_bank-place

# RTL simulation, testbench, protocol models and the top level
include $(PROJECT_DIR)/mk/bench.mk
include $(PROJECT_DIR)/mk/model.mk
include $(PROJECT_DIR)/mk/tobol_sq.mk
include $(PROJECT_DIR)/mk/elaborate.mk
include $(PROJECT_DIR)/mk/checks.mk
include $(PROJECT_DIR)/mk/signoff.mk
include $(PROJECT_DIR)/mk/handoff.mk
include $(PROJECT_DIR)/mk/scan_timing.mk
include $(PROJECT_DIR)/mk/eco.mk

# Memory release
release: $(RELEASE_STAMP)

$(RELEASE_STAMP): $(PROJECT_DIR)/scripts/make_release.py $(FLOW_HOME)/platforms/asap7/config.mk $(PROJECT_DIR)/Makefile
	$(PYTHON) $(PROJECT_DIR)/scripts/make_release.py --source $(FLOW_HOME)/platforms/asap7 \
		--output $(RELEASE_DIR) --withdraw $(WITHDRAWN_MACRO)
	touch $@

CHECK_RELEASE = $(PYTHON) $(PROJECT_DIR)/scripts/check_release.py --kit $(FLOW_HOME)/platforms/asap7 \
	--withdraw $(WITHDRAWN_MACRO)

check-release: $(RELEASE_STAMP)
	$(CHECK_RELEASE) --release $(RELEASE_DIR)

# Bad inputs: a copy of the release with the flow's capacitances in its setRC.tcl and the withdrawn macro's LEF put
# back, and a release folder that does not exist
RELEASE_TEST_DIR := $(BUILD_DIR)/tests/release_bad/asap7

scale_capacitances = awk '{ for (i = 1; i < NF; i++) if ($$i == "-capacitance") \
	$$(i + 1) = sprintf("%.5E", $$(i + 1) * $(WIRE_CAPACITANCE_SCALE)) } 1'

test-check-release: $(RELEASE_STAMP)
	rm -rf $(dir $(RELEASE_TEST_DIR))
	mkdir -p $(dir $(RELEASE_TEST_DIR))
	cp -a $(RELEASE_DIR) $(RELEASE_TEST_DIR)
	$(scale_capacitances) $(RELEASE_DIR)/setRC.tcl > $(RELEASE_TEST_DIR)/setRC.tcl
	cp $(FLOW_HOME)/platforms/asap7/lef/$(WITHDRAWN_MACRO).lef $(RELEASE_TEST_DIR)/lef/
	$(CHECK_RELEASE) --release $(RELEASE_TEST_DIR) > $(BUILD_DIR)/tests/check_release.log; \
		test $$? -eq 1 && grep -q "FAIL setRC.tcl differs from the kit" $(BUILD_DIR)/tests/check_release.log && \
		grep -q "FAIL lef/$(WITHDRAWN_MACRO).lef is a view of $(WITHDRAWN_MACRO)" $(BUILD_DIR)/tests/check_release.log && \
		grep -q "check_release: FAIL, 2 faults" $(BUILD_DIR)/tests/check_release.log
	$(CHECK_RELEASE) --release $(BUILD_DIR)/tests/release_missing > $(BUILD_DIR)/tests/check_release_missing.log; \
		test $$? -eq 1 && grep -q "check_release: FAIL, no folder .*/release_missing" \
		$(BUILD_DIR)/tests/check_release_missing.log

check-withdrawn:
	$(PYTHON) $(PROJECT_DIR)/scripts/check_withdrawn.py --macro $(WITHDRAWN_MACRO) \
		$(wildcard $(BUILD_DIR)/*/results)

# The bad input must fail with exit code 1 and name the macro, not crash
test-check-withdrawn:
	mkdir -p $(BUILD_DIR)/tests
	$(PYTHON) $(PROJECT_DIR)/scripts/check_withdrawn.py --macro $(WITHDRAWN_MACRO) \
		$(PROJECT_DIR)/tests/cases/withdrawn_macro.v > $(BUILD_DIR)/tests/check_withdrawn.log; \
		test $$? -eq 1 && grep -q "instantiates $(WITHDRAWN_MACRO)" $(BUILD_DIR)/tests/check_withdrawn.log

# Flow platform
flow-platform: $(FLOW_PLATFORM_STAMP)

$(FLOW_PLATFORM_STAMP): $(RELEASE_STAMP)
	rm -rf $(FLOW_PLATFORM_DIR)
	mkdir -p $(FLOW_PLATFORM_DIR)
	for entry in $(RELEASE_DIR)/*; do ln -s $$entry $(FLOW_PLATFORM_DIR)/; done
	ln -sfn $(PROJECT_DIR)/flow/lib/wire_model.tcl $(FLOW_PLATFORM_DIR)/setRC.tcl
	touch $@

# Bank partition
BANK_ORFS = $(ORFS) DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK)

sq_bank-synth: $(FLOW_PLATFORM_STAMP)
	$(BANK_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

sq_bank-floorplan: sq_bank-synth
	$(BANK_ORFS) DONT_USE_CELLS='$(DONT_USE)' floorplan

sq_bank-place: sq_bank-floorplan
	$(BANK_ORFS) DONT_USE_CELLS='$(DONT_USE)' place

sq_bank-cts: sq_bank-place
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' cts

sq_bank-route: sq_bank-cts
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' route

sq_bank-final: sq_bank-route
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' finish

# Through global placement, for CI
sq_bank-ci: sq_bank-floorplan
	$(BANK_ORFS) DONT_USE_CELLS='$(DONT_USE)' $(BANK_RESULTS)/3_3_place_gp.odb

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl
BANK_PLACED ?= $(BANK_RESULTS)/3_place.odb

sq_bank-check-floorplan:
	CHECK_CONFIG=$(BANK_CONFIG) CHECK_LIMITS=$(PROJECT_DIR)/signoff/sq_bank.limits.toml \
		CHECK_DESIGN=$(BANK_PLACED) $(CHECK_FLOORPLAN)

# Every target is broken in the bad input, and each must be reported
test-check-floorplan: $(RELEASE_STAMP)
	mkdir -p $(BUILD_DIR)/tests
	CHECK_CONFIG=$(PROJECT_DIR)/tests/cases/floorplan_bad.mk CHECK_LIMITS=$(PROJECT_DIR)/signoff/sq_bank.limits.toml \
		CHECK_DESIGN=$(PROJECT_DIR)/tests/cases/floorplan_bad.def CHECK_PLATFORM=$(RELEASE_DIR) \
		$(CHECK_FLOORPLAN) > $(BUILD_DIR)/tests/check_floorplan.log; \
		test $$? -eq 1 && grep -q "check_floorplan: FAIL, 11 faults" $(BUILD_DIR)/tests/check_floorplan.log

sq_bank-clean:
	rm -rf $(BANK_WORK)

# Each check of the flow stages must stop on the bad floorplan and SDC
test-flow-checks: $(RELEASE_STAMP)
	mkdir -p $(BUILD_DIR)/tests
	FLOW_LIB=$(PROJECT_DIR)/flow/lib CHECK_PLATFORM=$(RELEASE_DIR) REPORTS_DIR=$(BUILD_DIR)/tests \
		openroad -no_init -no_splash -exit $(PROJECT_DIR)/tests/cases/flow_checks_bad.tcl > $(BUILD_DIR)/tests/flow_checks.log

ci-flow: sq_bank-ci check-release test-check-release test-check-withdrawn test-check-floorplan test-flow-checks

# Landing checks
.PHONY: ci
ci:
	bash $(PROJECT_DIR)/scripts/ci.sh
