# The bank elaborates at every accepted WAYS, with six macros up to 4 ways and nine above

ELABORATE_CELLS := read_liberty -lib $(RELEASE_DIR)/lib/NLDM/fakeregfile_32x46.lib $(RELEASE_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib;
BANK_RTL := rtl/sq_pkg.sv $(sort $(wildcard rtl/sq_bank*.sv)) rtl/sq_regfile.sv rtl/sq_clock_gate.sv

.PHONY: elaborate

elaborate: $(RELEASE_STAMP)
	@mkdir -p build/elaborate
	@for ways in 3:6 4:6 5:9 6:9; do \
	  count=$${ways#*:}; \
	  yosys -q -l build/elaborate/ways_$${ways%:*}.log -p "$(ELABORATE_CELLS) read_slang -G WAYS=$${ways%:*} --top sq_bank $(BANK_RTL); hierarchy -check; select -assert-count $$count t:fakeregfile_32x46" \
	    > /dev/null || { echo "elaborate: sq_bank at WAYS=$${ways%:*} failed"; exit 1; }; \
	  echo "elaborate: sq_bank at WAYS=$${ways%:*} with $$count macros"; \
	done
	@yosys -q -l build/elaborate/top.log -p "$(ELABORATE_CELLS) read_slang --top tobol_sq rtl/sq_pkg.sv $(filter-out rtl/sq_pkg.sv,$(sort $(wildcard rtl/*.sv))); hierarchy -check; select -assert-count 48 t:fakeregfile_32x46" \
	  > /dev/null || { echo "elaborate: tobol_sq failed"; exit 1; }
	@echo "elaborate: tobol_sq with 48 macros"
