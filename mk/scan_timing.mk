# Scan shift simulation, flat timing and the core clock tree across the hierarchy, included by the Makefile

SCAN_TIMING_WORK ?= $(BUILD_DIR)/scan_timing
SCAN_TIMING_TESTS := $(SCAN_TIMING_WORK)/tests

.PHONY: scan-shift-bank scan-shift-top test-scan-shift flat-timing clock-tree-check test-flat-timing test-clock-tree \
	check-scan-isolation test-check-scan-isolation

# Scan shift
# The flow's final netlists by default; sign-off's layout/final.v or an earlier stage's netlist can be given instead
SCAN_BANK_NETLIST ?= $(BANK_FINAL)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(PROJECT_DIR)/sim/fakeregfile_32x46.v $(sort $(wildcard $(PROJECT_DIR)/sim/cells/*.v))
SCAN_SIMULATOR ?= icarus
SCAN_SHIFT = $(PYTHON) $(PROJECT_DIR)/scripts/scan_shift.py --cells $(SCAN_CELL_MODELS) \
	$(addprefix --model ,$(SCAN_MODELS)) --simulator $(SCAN_SIMULATOR) --jobs 4

scan-shift-bank:
	$(SCAN_SHIFT) --netlist $(SCAN_BANK_NETLIST) --top sq_bank --clock clk --hold rst_n=1 \
		--work $(SCAN_TIMING_WORK)/scan_shift_bank

# The top takes about half an hour in Icarus
scan-shift-top:
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_BANK_NETLIST) --top tobol_sq \
		--clock core_clk --clock hclk --hold core_rst_n=1 --hold hresetn=1 --timeout 10800 \
		--work $(SCAN_TIMING_WORK)/scan_shift_top

# The small netlist passes, and its cut copy must fail on both chains: one loses a link, and one flop of the
# other is left out of shift, which only the simulation shows
test-scan-shift:
	mkdir -p $(SCAN_TIMING_TESTS)
	$(SCAN_SHIFT) --netlist $(PROJECT_DIR)/tests/cases/scan_shift_small.v --top scan_small --clock clk --hold rst_n=1 \
		--work $(SCAN_TIMING_TESTS)/scan_shift_good > $(SCAN_TIMING_TESTS)/scan_shift_good.log; \
		test $$? -eq 0 && grep -q "scan_shift: PASS" $(SCAN_TIMING_TESTS)/scan_shift_good.log
	sed -f $(PROJECT_DIR)/tests/cases/scan_shift_cut.sed $(PROJECT_DIR)/tests/cases/scan_shift_small.v \
		> $(SCAN_TIMING_TESTS)/scan_shift_cut.v
	$(SCAN_SHIFT) --netlist $(SCAN_TIMING_TESTS)/scan_shift_cut.v --top scan_small --clock clk --hold rst_n=1 \
		--work $(SCAN_TIMING_TESTS)/scan_shift_cut > $(SCAN_TIMING_TESTS)/scan_shift_cut.log; \
		test $$? -eq 1 && \
		grep -q "scan_out\[0\]: broken in the netlist, u_second has its chain input unconnected" \
			$(SCAN_TIMING_TESTS)/scan_shift_cut.log && \
		grep -q "scan_out\[1\]: FAIL, 0 unknown and [1-9][0-9]* wrong bits" $(SCAN_TIMING_TESTS)/scan_shift_cut.log && \
		grep -q "scan_shift: FAIL, 3 faults" $(SCAN_TIMING_TESTS)/scan_shift_cut.log

# Flat timing and the clock tree
# Sign-off's netlists and its extraction at each corner
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/signoff/tobol_sq/layout/final.v
FLAT_BANK_NETLIST ?= $(BUILD_DIR)/signoff/sq_bank/layout/final.v
FLAT_TOP_SPEF_slow ?= $(BUILD_DIR)/signoff/tobol_sq/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(BUILD_DIR)/signoff/tobol_sq/parasitics/FF.spef
FLAT_BANK_SPEF_slow ?= $(BUILD_DIR)/signoff/sq_bank/parasitics/SS.spef
FLAT_BANK_SPEF_fast ?= $(BUILD_DIR)/signoff/sq_bank/parasitics/FF.spef
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_STA = sta -no_init -no_splash -threads 4 -exit $(PROJECT_DIR)/scripts/flat_timing.tcl

# The kit's Liberty of a corner as the platform lists it for the bank's threshold voltages, and the macro's, all
# from the release
FLAT_LIBRARY_SET_slow := WC
FLAT_LIBRARY_SET_fast := BC
flat_libraries = $(shell $(ORFS) DESIGN_CONFIG=$(BANK_CONFIG) PLATFORM_DIR=$(RELEASE_DIR) \
	WORK_HOME=$(SCAN_TIMING_WORK)/orfs print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p') \
	$(RELEASE_DIR)/lib/NLDM/fakeregfile_32x46.lib

# One session for each corner and mode; every session runs, and the target fails if any did
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_CHECKS=$(3) FLAT_TOP=tobol_sq \
	FLAT_LIBS='$(call flat_libraries,$(FLAT_LIBRARY_SET_$(1)))' \
	FLAT_NETLISTS='$(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST)' FLAT_SPEF=$(FLAT_TOP_SPEF_$(1)) \
	FLAT_BLOCK_SPEFS=sq_bank=$(FLAT_BANK_SPEF_$(1)) FLAT_SDC=$(PROJECT_DIR)/constraints/tobol_sq_$(2).sdc \
	FLAT_REPORTS=$(SCAN_TIMING_WORK)/$(3)/$(1)_$(2) $(FLAT_STA) > $(SCAN_TIMING_WORK)/$(3)_$(1)_$(2).log 2>&1 \
	|| status=1; grep -E '^(flat_timing|clock_tree)( [a-z]+ [a-z]+:|: (PASS|FAIL))' $(SCAN_TIMING_WORK)/$(3)_$(1)_$(2).log \
	|| echo "$(3) $(1) $(2): FAIL, stopped without a verdict, see $(SCAN_TIMING_WORK)/$(3)_$(1)_$(2).log";
flat_sessions = mkdir -p $(SCAN_TIMING_WORK); status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode),$(1)))) \
	exit $$status

flat-timing: $(RELEASE_STAMP)
	@$(call flat_sessions,timing)

clock-tree-check: $(RELEASE_STAMP)
	@$(call flat_sessions,clock)

# The small hierarchy has a clock period far too short for its paths, and a chain of delay cells in front of
# one block's clock
FLAT_TEST = FLAT_CORNER=slow FLAT_MODE=small FLAT_TOP=flat_small FLAT_LIBS='$(call flat_libraries,WC)' \
	FLAT_NETLISTS='$(PROJECT_DIR)/tests/cases/flat_small_top.v $(PROJECT_DIR)/tests/cases/flat_small_block.v' \
	FLAT_BLOCK_SPEFS=flat_small_block=$(PROJECT_DIR)/tests/cases/flat_small_block.spef \
	FLAT_SDC=$(PROJECT_DIR)/tests/cases/flat_small.sdc

test-flat-timing: $(RELEASE_STAMP)
	mkdir -p $(SCAN_TIMING_TESTS)
	$(FLAT_TEST) FLAT_CHECKS=timing FLAT_SPEF=$(PROJECT_DIR)/tests/cases/flat_small_top.spef \
		FLAT_REPORTS=$(SCAN_TIMING_TESTS)/flat_timing $(FLAT_STA) > $(SCAN_TIMING_TESTS)/flat_timing.log 2>&1; \
		test $$? -eq 1 && \
		grep -q "flat_timing slow small: setup WNS -[0-9.]* ps, TNS -[0-9.]* ps; hold WNS -[0-9.]* ps" \
			$(SCAN_TIMING_TESTS)/flat_timing.log && \
		grep -q "flat_timing: FAIL, slow small has negative slack" $(SCAN_TIMING_TESTS)/flat_timing.log
	$(FLAT_TEST) FLAT_CHECKS=timing FLAT_SPEF=$(SCAN_TIMING_TESTS)/missing.spef \
		FLAT_REPORTS=$(SCAN_TIMING_TESTS)/flat_timing_missing $(FLAT_STA) \
		> $(SCAN_TIMING_TESTS)/flat_timing_missing.log 2>&1; \
		test $$? -eq 1 && grep -q "flat_timing: FAIL, no file .*/missing.spef" $(SCAN_TIMING_TESTS)/flat_timing_missing.log

test-clock-tree: $(RELEASE_STAMP)
	mkdir -p $(SCAN_TIMING_TESTS)
	$(FLAT_TEST) FLAT_CHECKS=clock FLAT_SPEF=$(PROJECT_DIR)/tests/cases/flat_small_top.spef \
		FLAT_REPORTS=$(SCAN_TIMING_TESTS)/clock_tree $(FLAT_STA) > $(SCAN_TIMING_TESTS)/clock_tree.log 2>&1; \
		test $$? -eq 1 && \
		grep -q "clock_tree slow small: skew [0-9.]* ps, registers from .* (limit 100 ps)" \
			$(SCAN_TIMING_TESTS)/clock_tree.log && \
		grep -q "clock_tree: FAIL, slow small: over the limits" $(SCAN_TIMING_TESTS)/clock_tree.log

# Scan input isolation
# The functional mode's false path from scan_in rests on this check. It links the scan shift's netlists and takes
# pin directions and cell functions from the slow corner's Liberty.
SCAN_ISOLATION = $(PYTHON) $(PROJECT_DIR)/scripts/check_scan_isolation.py --liberty $(call flat_libraries,WC)

check-scan-isolation: $(RELEASE_STAMP)
	$(SCAN_ISOLATION) --top tobol_sq --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_BANK_NETLIST)

# The small pair passes. Its cut copies must fail: a buffered scan input also reaches a flop's D pin, and in each
# block the SE pins hang on a NAND gate or on a single inverter.
SCAN_ISOLATION_CASES := $(PROJECT_DIR)/tests/cases
SCAN_ISOLATION_TEST = $(SCAN_ISOLATION) --top scan_iso_top

test-check-scan-isolation: $(RELEASE_STAMP)
	mkdir -p $(SCAN_TIMING_TESTS)
	$(SCAN_ISOLATION_TEST) --netlist $(SCAN_ISOLATION_CASES)/scan_iso_top.v \
		--netlist $(SCAN_ISOLATION_CASES)/scan_iso_block.v > $(SCAN_TIMING_TESTS)/scan_iso_good.log; \
		test $$? -eq 0 && \
		grep -q "check_scan_isolation: PASS, 4 scan inputs reach only SI pins (3) and scan outputs (1); 9 SE pins" \
			$(SCAN_TIMING_TESTS)/scan_iso_good.log
	sed -f $(SCAN_ISOLATION_CASES)/scan_iso_d_pin.sed $(SCAN_ISOLATION_CASES)/scan_iso_top.v \
		> $(SCAN_TIMING_TESTS)/scan_iso_d_pin_top.v
	$(SCAN_ISOLATION_TEST) --netlist $(SCAN_TIMING_TESTS)/scan_iso_d_pin_top.v \
		--netlist $(SCAN_ISOLATION_CASES)/scan_iso_block.v > $(SCAN_TIMING_TESTS)/scan_iso_d_pin.log; \
		test $$? -eq 1 && \
		grep -q 'check_scan_isolation: scan_in\[2\] reaches \\u_regs.capture$$_DFF_P_/D (SDFHx1_ASAP7_75t_L)' \
			$(SCAN_TIMING_TESTS)/scan_iso_d_pin.log && \
		grep -q 'check_scan_isolation: FAIL, 1 finding$$' $(SCAN_TIMING_TESTS)/scan_iso_d_pin.log
	sed -f $(SCAN_ISOLATION_CASES)/scan_iso_se_nand.sed $(SCAN_ISOLATION_CASES)/scan_iso_block.v \
		> $(SCAN_TIMING_TESTS)/scan_iso_se_nand_block.v
	$(SCAN_ISOLATION_TEST) --netlist $(SCAN_ISOLATION_CASES)/scan_iso_top.v \
		--netlist $(SCAN_TIMING_TESTS)/scan_iso_se_nand_block.v > $(SCAN_TIMING_TESTS)/scan_iso_se_nand.log; \
		test $$? -eq 1 && \
		grep -q "and 2 more scan flops: driven by u_block0/u_se_local/Y (NAND2x1_ASAP7_75t_L)" \
			$(SCAN_TIMING_TESTS)/scan_iso_se_nand.log && \
		grep -q "and 2 more scan flops: driven by u_block1/u_se_local/Y (NAND2x1_ASAP7_75t_L)" \
			$(SCAN_TIMING_TESTS)/scan_iso_se_nand.log && \
		grep -q "and 1 more scan flop: scan_en through an odd number of inverters" \
			$(SCAN_TIMING_TESTS)/scan_iso_se_nand.log && \
		grep -q "check_scan_isolation: FAIL, 3 findings" $(SCAN_TIMING_TESTS)/scan_iso_se_nand.log
	$(SCAN_ISOLATION_TEST) --netlist $(SCAN_ISOLATION_CASES)/scan_iso_top.v \
		--netlist $(SCAN_TIMING_TESTS)/missing.v > $(SCAN_TIMING_TESTS)/scan_iso_missing.log; \
		test $$? -eq 1 && \
		grep -q "check_scan_isolation: cannot read .*/missing.v" $(SCAN_TIMING_TESTS)/scan_iso_missing.log && \
		grep -q "check_scan_isolation: FAIL, 1 finding" $(SCAN_TIMING_TESTS)/scan_iso_missing.log
