# Hand-off views of both levels from their final databases and sign-off's extraction: GDS, LEF, Liberty at each
# corner (each in its own session, from the SDC without set_driving_cell), netlist, SPEF and SDC

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff handoff-bank handoff-top

handoff: handoff-bank handoff-top

handoff-bank:
	rm -rf $(HANDOFF_DIR)/sq_bank
	mkdir -p $(HANDOFF_DIR)/sq_bank
	cp $(BANK_FINAL)/6_final.gds $(HANDOFF_DIR)/sq_bank/sq_bank.gds
	cp $(BANK_VIEWS)/sq_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(BANK_VIEWS)/sq_bank_$(corner).lib) \
		$(HANDOFF_DIR)/sq_bank/
	cp $(SIGNOFF_OUT)/sq_bank/layout/final.v $(HANDOFF_DIR)/sq_bank/sq_bank.v
	for spef in $(SIGNOFF_OUT)/sq_bank/parasitics/*.spef; do cp $$spef $(HANDOFF_DIR)/sq_bank/sq_bank_$$(basename $$spef); done
	cp constraints/sq_bank_func.sdc constraints/sq_bank_shift.sdc $(HANDOFF_DIR)/sq_bank/

TOP_VIEW_SDC := $(HANDOFF_DIR)/tobol_sq/tobol_sq_views.sdc
top_views = cd $(HANDOFF_DIR)/tobol_sq && VIEW_CORNER=$(1) VIEW_CELL=tobol_sq VIEW_DESIGN=$(TOP_RESULTS)/6_final.odb \
	VIEW_SPEF=$(SIGNOFF_OUT)/tobol_sq/parasitics/CORNER.spef VIEW_BLOCK_LIBS=$(BANK_VIEWS)/sq_bank_CORNER.lib \
	FLOW_LIB=$(PROJECT_DIR)/flow/lib PLATFORM_DIR=$(RELEASE_DIR) VIEW_DIR=$(HANDOFF_DIR)/tobol_sq \
	VIEW_SDC=$(TOP_VIEW_SDC) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	-log $(HANDOFF_DIR)/tobol_sq/$(1).log $(PROJECT_DIR)/flow/lib/views.tcl

handoff-top:
	rm -rf $(HANDOFF_DIR)/tobol_sq
	mkdir -p $(HANDOFF_DIR)/tobol_sq
	grep -v '^ *set_driving_cell' constraints/tobol_sq_func.sdc > $(TOP_VIEW_SDC)
	$(foreach corner,$(HANDOFF_CORNERS),$(call top_views,$(corner)) &&) true
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/tobol_sq/tobol_sq.gds
	cp $(SIGNOFF_OUT)/tobol_sq/layout/final.v $(HANDOFF_DIR)/tobol_sq/tobol_sq.v
	for spef in $(SIGNOFF_OUT)/tobol_sq/parasitics/*.spef; do cp $$spef $(HANDOFF_DIR)/tobol_sq/tobol_sq_$$(basename $$spef); done
	cp constraints/tobol_sq_func.sdc constraints/tobol_sq_shift.sdc $(HANDOFF_DIR)/tobol_sq/
