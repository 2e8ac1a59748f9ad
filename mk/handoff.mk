# Hand-off views of both levels from their final databases and sign-off's extraction: GDS, LEF, Liberty at each
# corner (each in its own session, from the SDC without set_driving_cell), netlist, SPEF and SDC

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)

# The pin table's title names the run of the top's final database. By default that is the last top run in the run
# records, so give HANDOFF_RUN on the command line for a run not recorded yet.
HANDOFF_RUN ?= run $(lastword $(shell sed -n 's/^   \* - \(top-[0-9][0-9a-z-]*\)$$/\1/p' $(PROJECT_DIR)/runs/runs.rst))

.PHONY: handoff handoff-bank handoff-top check-handoff test-check-handoff

handoff: handoff-bank handoff-top
	PIN_DESIGN=$(HANDOFF_TOP_FINAL)/6_final.odb PIN_RUN='$(HANDOFF_RUN)' PIN_DOC=$(PROJECT_DIR)/doc/integration.rst \
		openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/pin_table.tcl
	$(MAKE) --no-print-directory check-handoff

# LEF and Liberty of a level, one session a corner (the slow one writes the LEF): level, corner, database, Liberty
# of the blocks inside. Every layer that the level routes stays obstructed in its LEF.
level_views = cd $(HANDOFF_DIR)/$(1) && VIEW_CORNER=$(2) VIEW_CELL=$(1) VIEW_DESIGN=$(3) \
	VIEW_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/CORNER.spef VIEW_BLOCK_LIBS='$(4)' VIEW_OPEN_LAYER= \
	FLOW_LIB=$(PROJECT_DIR)/flow/lib PLATFORM_DIR=$(FLOW_PLATFORM_DIR) VIEW_DIR=$(HANDOFF_DIR)/$(1) \
	VIEW_SDC=$(HANDOFF_LOGS)/$(1)_views.sdc openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	-log $(HANDOFF_LOGS)/$(1)_$(2).log $(PROJECT_DIR)/flow/lib/views.tcl

# GDS, netlist, SPEF and SDC of a level
level_copies = cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
	cp $(SIGNOFF_OUT)/$(1)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v && \
	for spef in $(SIGNOFF_OUT)/$(1)/parasitics/*.spef; do cp $$spef $(HANDOFF_DIR)/$(1)/$(1)_$$(basename $$spef); done && \
	cp $(PROJECT_DIR)/constraints/$(1)_func.sdc $(PROJECT_DIR)/constraints/$(1)_shift.sdc $(HANDOFF_DIR)/$(1)/

# The bank's LEF here obstructs M1 to M6, the layers it routes. The top's flow view in $(BANK_VIEWS) leaves M6 out,
# because the global router would otherwise take M7 over the banks as full too, and the top blocks M6 over each
# bank by itself (flow/tobol_sq/route.tcl). That copy stays a flow view under build and is never handed off.
handoff-bank:
	rm -rf $(HANDOFF_DIR)/sq_bank
	mkdir -p $(HANDOFF_DIR)/sq_bank $(HANDOFF_LOGS)
	grep -v '^ *set_driving_cell' $(PROJECT_DIR)/constraints/sq_bank_func.sdc > $(HANDOFF_LOGS)/sq_bank_views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call level_views,sq_bank,$(corner),$(BANK_FINAL)/6_final.odb,) &&) true
	$(call level_copies,sq_bank,$(BANK_FINAL))

handoff-top:
	rm -rf $(HANDOFF_DIR)/tobol_sq
	mkdir -p $(HANDOFF_DIR)/tobol_sq $(HANDOFF_LOGS)
	grep -v '^ *set_driving_cell' $(PROJECT_DIR)/constraints/tobol_sq_func.sdc > $(HANDOFF_LOGS)/tobol_sq_views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),\
		$(call level_views,tobol_sq,$(corner),$(HANDOFF_TOP_FINAL)/6_final.odb,$(BANK_VIEWS)/sq_bank_CORNER.lib) &&) true
	$(call level_copies,tobol_sq,$(HANDOFF_TOP_FINAL))

# Read back
# Each level's netlist links against the Liberty of the levels listed before it
HANDOFF_CELL_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,LVT SLVT RVT,\
	$(wildcard $(RELEASE_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))) \
	$(RELEASE_DIR)/lib/NLDM/fakeregfile_32x46.lib
CHECK_HANDOFF = $(PYTHON) $(PROJECT_DIR)/scripts/check_handoff.py \
	--tech-lef $(RELEASE_DIR)/lef/asap7_tech_1x_201209.lef --liberty $(HANDOFF_CELL_LIBS) --threads $(NUM_CORES)

check-handoff:
	$(CHECK_HANDOFF) --dir $(HANDOFF_DIR) --level sq_bank:M1-M6 --level tobol_sq:M1-M9 --log $(HANDOFF_LOGS)/check

# A missing GDS, a corrupt Liberty, a LEF that leaves M2 open and an empty SPEF, each to be named
test-check-handoff: $(RELEASE_STAMP)
	mkdir -p $(CHECK_LOGS)
	$(CHECK_HANDOFF) --dir $(PROJECT_DIR)/tests/cases/handoff_bad --level tiny:M1-M2 --log $(CHECK_LOGS)/check_handoff \
		> $(CHECK_LOGS)/check_handoff.log 2>&1; \
		test $$? -eq 1 && grep -q "check_handoff: FAIL, 4 faults" $(CHECK_LOGS)/check_handoff.log && \
		grep -q "FAIL tiny/tiny.gds is missing" $(CHECK_LOGS)/check_handoff.log && \
		grep -q "FAIL tiny/tiny_typical.lib does not read" $(CHECK_LOGS)/check_handoff.log && \
		grep -q "FAIL tiny/tiny.lef leaves M2 unobstructed" $(CHECK_LOGS)/check_handoff.log && \
		grep -q "FAIL tiny/tiny_FF.spef is empty" $(CHECK_LOGS)/check_handoff.log
