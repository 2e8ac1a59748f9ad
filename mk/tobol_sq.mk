# Top level tobol_sq, included by the Makefile

TOP_CONFIG := $(PROJECT_DIR)/flow/tobol_sq/config.mk
TOP_WORK ?= $(BUILD_DIR)/tobol_sq
TOP_RESULTS := $(TOP_WORK)/results/asap7/tobol_sq/base
# The route repair's database on the routed base; the top's final database is the third ECO round's on it
TOP_REPAIR := $(TOP_WORK)/results/asap7/tobol_sq/repair
TOP_FINAL := $(TOP_WORK)/results/asap7/tobol_sq/eco3
BANK_VIEWS ?= $(TOP_WORK)/abstract
BANK_VIEW_FILES := $(BANK_VIEWS)/sq_bank.lef $(BANK_VIEWS)/sq_bank_slow.lib $(BANK_VIEWS)/sq_bank_typical.lib \
	$(BANK_VIEWS)/sq_bank_fast.lib
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) BANK_VIEWS=$(BANK_VIEWS) \
	BANK_GDS=$(BANK_FINAL)/6_final.gds

.PHONY: tobol_sq-synth tobol_sq-floorplan tobol_sq-place tobol_sq-cts tobol_sq-route tobol_sq-final tobol_sq-clean sq_bank-abstract

tobol_sq-synth: $(FLOW_PLATFORM_STAMP) $(BANK_VIEW_FILES)
	$(TOP_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

tobol_sq-floorplan: tobol_sq-synth
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' floorplan

tobol_sq-place: tobol_sq-floorplan
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' place

tobol_sq-cts: tobol_sq-place
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' cts

tobol_sq-route: tobol_sq-cts
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' route

tobol_sq-final: tobol_sq-route
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' finish

tobol_sq-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_WORK)/abstract

# Bank views, written into BANK_VIEWS: from the bank's placed database in CI, from its database after the tree
# for the top's flow in make signoff, and from its final database with sign-off's extraction for sign-off, the
# top's ECO stage and the hand-off (BANK_VIEW_SOURCE and BANK_VIEW_SPEF, in which CORNER stands for the corner)
BANK_VIEW_SOURCE ?= $(BANK_RESULTS)/3_place.odb
BANK_VIEW_SPEF ?=
BANK_VIEW_SDC := $(BANK_VIEWS)/sq_bank_views.sdc
bank_views = mkdir -p $(BANK_VIEWS) && cd $(BANK_VIEWS) && VIEW_CORNER=$(1) VIEW_CELL=sq_bank \
	VIEW_DESIGN=$(BANK_VIEW_SOURCE) VIEW_SPEF=$(BANK_VIEW_SPEF) VIEW_OPEN_LAYER=M6 FLOW_LIB=$(PROJECT_DIR)/flow/lib \
	PLATFORM_DIR=$(FLOW_PLATFORM_DIR) VIEW_DIR=$(BANK_VIEWS) VIEW_SDC=$(BANK_VIEW_SDC) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(BANK_VIEWS)/$(1).log \
	$(PROJECT_DIR)/flow/lib/views.tcl

sq_bank-abstract: $(BANK_VIEW_FILES)

# write_timing_model would count the port drivers into every arc, so the views come from the SDC without them
$(BANK_VIEW_SDC): $(PROJECT_DIR)/constraints/sq_bank_func.sdc
	mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@.partial
	! grep -q set_driving_cell $@.partial
	mv $@.partial $@

$(BANK_VIEWS)/sq_bank.lef $(BANK_VIEWS)/sq_bank_slow.lib &: $(BANK_VIEW_SOURCE) $(BANK_VIEW_SDC) $(FLOW_PLATFORM_STAMP)
	$(call bank_views,slow)

$(BANK_VIEWS)/sq_bank_typical.lib: $(BANK_VIEW_SOURCE) $(BANK_VIEW_SDC) $(FLOW_PLATFORM_STAMP)
	$(call bank_views,typical)

$(BANK_VIEWS)/sq_bank_fast.lib: $(BANK_VIEW_SOURCE) $(BANK_VIEW_SDC) $(FLOW_PLATFORM_STAMP)
	$(call bank_views,fast)

# ECO round on the route repair's database with sign-off's extraction of it, written as the flow variant eco,
# which starts from copies of the repair's results and flow files. TOP_ECO_PARASITICS is the parasitics folder of a
# sign-off run on the repair's database (make signoff runs signoff run signoff/tobol_sq.toml -D variant=repair
# --only slack,electrical,routing --out build/signoff_steps/tobol_sq_repair for it). The round read sign-off's
# figures exactly on runs top-18 and top-19, and each setting below answers a trial of record top-20:
# - setup is repaired by threshold voltage swaps alone, in passes that each read sign-off's extraction again: a
#   swap keeps every wire, while repair judges its nets on the placement estimate (24 ps too good in trial 4), and
#   a size-up (NOR3x1 in SLVT to NOR3x2 in LVT) judged so cost 145 ps once routed (trials 2 and 3)
# - hold is repaired 1 ps above zero: at 2 ps the round added 467 hold buffers, most of them in the dense middle
#   of the north strip
# - clock nets are left as they are (TOP_ECO_CLOCK_SLEW_PS empty): a second driver for the four leaf nets over
#   56 ps at the typical corner moved their sinks' latency by up to 16 ps once routed (trial 3), and the trial that
#   also split the bank trunk found 2,603 hold endpoints (trial 1)
# - every signal net is routed again on its guides (TOP_ECO_REROUTE_ALL 1), which left no router marker in trials
#   3 and 5, while routes with the other wires kept stopped at 348 and 146 markers (trials 2 and 4); the nets of
#   any markers left are routed again for as many iterations as in the route repair
# A second round takes the first's database as its source (TOP_ECO_SOURCE_VARIANT=eco) in a variant of its own.
TOP_ECO_VARIANT ?= eco
TOP_ECO_SOURCE_VARIANT ?= repair
TOP_ECO = $(TOP_WORK)/results/asap7/tobol_sq/$(TOP_ECO_VARIANT)
TOP_ECO_SOURCE ?= $(TOP_WORK)/results/asap7/tobol_sq/$(TOP_ECO_SOURCE_VARIANT)
TOP_ECO_PARASITICS ?= $(SIGNOFF_STEPS)/tobol_sq_repair/parasitics
TOP_ECO_SPEF ?= slow $(TOP_ECO_PARASITICS)/SS.spef fast $(TOP_ECO_PARASITICS)/FF.spef \
	typical $(TOP_ECO_PARASITICS)/TT.spef
# The typical corner is loaded for sign-off's clock slew limit (60 ps there) and hold at TT
TOP_ECO_CORNERS ?= slow fast typical
TOP_ECO_SETUP_MARGIN_PS ?= 10
TOP_ECO_SETUP_SEQUENCE ?= vt_swap
# Passes of swaps, each judged on sign-off's extraction read again (eco.tcl, top_swap_passes). A pass stops once
# the placement estimate meets the margin, which reads the drain's long select nets about 40 ps too good, so each
# pass gains only part of the way (run top-23's route repair: -68.1, -31.7, -22.4, -9.1 ps in a probe).
TOP_ECO_SETUP_PASSES ?= 8
# The moves of those passes: threshold voltage swaps, then larger cells of the same flavour in place
TOP_ECO_SWAP_SEQUENCE ?= vt_swap,sizeup
TOP_ECO_HOLD_MARGIN_PS ?= 1
# A clock delay chain ahead of registers named by this pattern (eco.tcl, top_delay_clock_pins); empty for none.
# The drain's useful skew is built with the clock tree (CLOCK_SKEW_REGISTERS in the top's config.mk), so that
# placement, hold repair and the one detailed route take it in.
TOP_ECO_SKEW_REGISTERS ?=
TOP_ECO_SKEW_STAGES ?= 5
TOP_ECO_SKEW_BUFFER ?= BUFx2_ASAP7_75t_L
# repair_design in the round works to 5% under the kit's 320 ps (the flow places with 20%: 275 buffers in the
# trial of record top-19, most of them on nets under the limit)
TOP_ECO_SLEW_MARGIN ?= 5
TOP_ECO_CLOCK_SLEW_PS ?=
# A clock gate whose gated net has a pin over this slew at any corner (5% under the kit's 320 ps) gets the larger
# cell in place (eco.tcl, top_upsize_clock_gates); empty for none
TOP_ECO_GATE_SLEW_PS ?= 304
TOP_ECO_GATE_CELL ?= ICGx4_ASAP7_75t_L
TOP_ECO_CLOCK_SLEW_CORNER ?= typical
# DRT-1231 retries on the nets named before every wire is routed again
TOP_ECO_ACCESS_RETRIES ?= 4
TOP_ECO_REROUTE_ALL ?= 1
# A repair buffer that legalization moves farther than this from where repair put it is undone (eco.tcl)
TOP_ECO_BUFFER_REACH_UM ?= 20
# The slew step after the round splits each net still over the threshold once (315 ps, 5 ps under the kit's
# 320 ps, in trials 2 to 4 of record top-20). It is off here: its route keeps the other wires, which left markers
# in trials 2 and 4, and trial 5 ran without it.
TOP_ECO_SLEW_LIMIT_PS ?=
TOP_ECO_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_L
# A net from a bank's output over this slew at any corner gets a buffer beside the bank's pin, in the middle
# channel (eco.tcl, top_split_block_nets); empty for none
TOP_ECO_BLOCK_SLEW_PS ?=
TOP_ECO_BLOCK_BUFFER ?= BUFx12f_ASAP7_75t_L
# Sign-off's list of routing violations (routing/violations.txt) whose signal nets are routed again; empty for none
TOP_ECO_VIOLATIONS ?=
# Buffers on the setup paths within the margin upsized in place, judged on sign-off's extraction in a session of
# their own (eco_sizes.tcl) and applied ahead of the round; 0 for none
TOP_ECO_SIZES ?= 0
TOP_ECO_SIZES_FILE = $(TOP_WORK)/objects/asap7/tobol_sq/$(TOP_ECO_VARIANT)/eco_sizes.txt
TOP_ECO_ORFS = $(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=$(TOP_ECO_VARIANT) CORNERS='$(TOP_ECO_CORNERS)'

.PHONY: tobol_sq-eco

tobol_sq-eco: $(TOP_ECO_SOURCE)/6_final.odb $(FLOW_PLATFORM_STAMP)
	rm -rf $(TOP_ECO) $(TOP_WORK)/objects/asap7/tobol_sq/$(TOP_ECO_VARIANT)
	mkdir -p $(TOP_ECO) $(TOP_WORK)/objects/asap7/tobol_sq/$(TOP_ECO_VARIANT)
	cp $(addprefix $(TOP_ECO_SOURCE)/,1_2_yosys.v 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.sdc \
		4_cts.sdc 5_1_grt.sdc 5_route.sdc clock_period.txt mem.json) $(TOP_ECO)/
	cp -r $(TOP_WORK)/objects/asap7/tobol_sq/$(TOP_ECO_SOURCE_VARIANT)/. \
		$(TOP_WORK)/objects/asap7/tobol_sq/$(TOP_ECO_VARIANT)/
	$(if $(filter 1,$(TOP_ECO_SIZES)),$(TOP_ECO_ORFS) ECO_SOURCE=$< ECO_SPEF='$(TOP_ECO_SPEF)' \
		ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) ECO_SIZES_FILE=$(TOP_ECO_SIZES_FILE) \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/tobol_sq/eco_sizes.tcl RUN_LOG_NAME_STEM=6_eco_sizes run)
	$(TOP_ECO_ORFS) ECO_SOURCE=$< ECO_SPEF='$(TOP_ECO_SPEF)' ECO_ROUNDS=1 \
		ECO_SIZES='$(if $(filter 1,$(TOP_ECO_SIZES)),$(TOP_ECO_SIZES_FILE))' \
		ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) \
		SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_CLOCK_SLEW_PS='$(TOP_ECO_CLOCK_SLEW_PS)' \
		ECO_GATE_SLEW_PS='$(TOP_ECO_GATE_SLEW_PS)' ECO_GATE_CELL=$(TOP_ECO_GATE_CELL) \
		ECO_SETUP_SEQUENCE='$(TOP_ECO_SETUP_SEQUENCE)' ECO_SETUP_PASSES='$(TOP_ECO_SETUP_PASSES)' \
		ECO_SWAP_SEQUENCE='$(TOP_ECO_SWAP_SEQUENCE)' ECO_SKEW_REGISTERS='$(TOP_ECO_SKEW_REGISTERS)' \
		ECO_SKEW_STAGES=$(TOP_ECO_SKEW_STAGES) ECO_SKEW_BUFFER=$(TOP_ECO_SKEW_BUFFER) \
		ECO_CLOCK_SLEW_CORNER=$(TOP_ECO_CLOCK_SLEW_CORNER) ECO_ACCESS_RETRIES=$(TOP_ECO_ACCESS_RETRIES) \
		ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL) ECO_MARKER_ITERATIONS=$(TOP_REPAIR_ITERATIONS) \
		ECO_BUFFER_REACH_UM=$(TOP_ECO_BUFFER_REACH_UM) ECO_SLEW_LIMIT_PS='$(TOP_ECO_SLEW_LIMIT_PS)' \
		ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) ECO_BLOCK_SLEW_PS='$(TOP_ECO_BLOCK_SLEW_PS)' \
		ECO_BLOCK_BUFFER=$(TOP_ECO_BLOCK_BUFFER) ECO_ROUTE_VIOLATIONS='$(TOP_ECO_VIOLATIONS)' RUN_SCRIPT=$(PROJECT_DIR)/flow/tobol_sq/eco.tcl \
		RUN_LOG_NAME_STEM=6_eco run
	$(TOP_ECO_ORFS) do-6_report do-gds

# Later rounds, each on the database of the round before with sign-off's extraction of it, as the flow variants eco2
# and eco3. The first round's complete reroute moves paths by a few ps against the estimate on which it repaired
# them (trial 5 of record top-20: hold repaired to +1 ps ended at -7.5 ps at FF), so these rounds are small and keep
# every other wire: hold at 3 ps (at 2 ps a trial ended at -0.6 ps at FF), the setup paths' buffers upsized on the
# extraction, a buffer beside each bank output over 304 ps (5% under the kit's 320 ps), and the nets of sign-off's
# routing violations routed again where the step before ran sign-off's routing check (third argument 1). The third
# round takes what the second leaves (record top-21: two scan links 0.5 ps short of hold at FF behind hold buffers
# that routed faster than their estimate, and one slew pin), and the violations of the routing check on the second
# round's database, which also holds every wire of the first round that the second kept.
top_later_round = $(MAKE) tobol_sq-eco TOP_ECO_VARIANT=$(1) TOP_ECO_SOURCE_VARIANT=$(2) \
	TOP_ECO_PARASITICS=$(SIGNOFF_STEPS)/tobol_sq_$(2)/parasitics \
	$(if $(3),TOP_ECO_VIOLATIONS=$(SIGNOFF_STEPS)/tobol_sq_$(2)/routing/violations.txt) TOP_ECO_REROUTE_ALL=0 \
	TOP_ECO_HOLD_MARGIN_PS=3 TOP_ECO_BLOCK_SLEW_PS=304 TOP_ECO_SIZES=1

.PHONY: tobol_sq-eco2 tobol_sq-eco3

tobol_sq-eco2:
	$(call top_later_round,eco2,eco,)

tobol_sq-eco3:
	$(call top_later_round,eco3,eco2,1)

# Route repair on the routed base, written as the flow variant repair: the signal nets of the router's markers are
# routed again with every other net and cell in place (flow/tobol_sq/route_repair.tcl), then the finish stage and
# the GDS. The variant starts from copies of the base's results and flow files.
TOP_REPAIR_ITERATIONS ?= 16
# The route can stop at its start on a pin of a net that the repair did not touch (DRT-1231), and without a retry
# the fallback routes every signal net again (run top-22: a scan enable pin in the drain's slots, 55,657 nets)
TOP_REPAIR_ACCESS_RETRIES ?= 3

.PHONY: tobol_sq-route-repair

tobol_sq-route-repair: $(TOP_RESULTS)/5_route.odb $(FLOW_PLATFORM_STAMP)
	rm -rf $(TOP_REPAIR) $(TOP_WORK)/objects/asap7/tobol_sq/repair
	mkdir -p $(TOP_REPAIR) $(TOP_WORK)/objects/asap7/tobol_sq/repair
	cp $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.sdc \
		4_cts.sdc 5_1_grt.sdc 5_route.odb 5_route.sdc clock_period.txt mem.json) $(TOP_REPAIR)/
	cp -r $(TOP_WORK)/objects/asap7/tobol_sq/base/. $(TOP_WORK)/objects/asap7/tobol_sq/repair/
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=repair REPAIR_SOURCE=5_route.odb REPAIR_SDC=5_route.sdc \
		REPAIR_DRC_REPORT=$(TOP_WORK)/reports/asap7/tobol_sq/base/5_route_drc.rpt \
		DETAILED_ROUTE_END_ITERATION=$(TOP_REPAIR_ITERATIONS) ECO_ACCESS_RETRIES=$(TOP_REPAIR_ACCESS_RETRIES) \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/tobol_sq/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair run
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=repair do-finish do-gds
