# Top level tobol_sq on the derived ASAP7 memory release, with the eight banks as hard macros

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)
FLOW_LIB := $(PROJECT_DIR)/flow/lib

# The memory release with the flow's wire model as its setRC.tcl (Makefile, FLOW_PLATFORM_DIR)
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/flow_platform/asap7
export DESIGN_NAME = tobol_sq
export WORK_HOME ?= $(PROJECT_DIR)/build/tobol_sq
export FLOW_VARIANT ?= base
export FLOW_LIB
export BLOCK_DIR

# Bank views: LEF and one Liberty a corner, written from the bank's placed database
export BANK_VIEWS ?= $(PROJECT_DIR)/build/tobol_sq/abstract
export BANK_NAME = sq_bank

# Libraries
# LVT gives the flops and clock buffers; SLVT is left to timing repair
export ASAP7_USE_VT = LVT SLVT
export MACRO_NAME = fakeregfile_32x46
export ADDITIONAL_LEFS = $(BANK_VIEWS)/$(BANK_NAME).lef $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/$(BANK_NAME)_slow.lib $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/$(BANK_NAME)_slow.lib $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/$(BANK_NAME)_fast.lib $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
# The typical corner, for the ECO round (CORNERS = slow fast typical there)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_VIEWS)/$(BANK_NAME)_typical.lib $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export GDS_ALLOW_EMPTY = fake.*
# The banks' layout, from their final database, goes into the top's GDS
export BANK_GDS ?= $(PROJECT_DIR)/build/sq_bank/results/asap7/sq_bank/eco2/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS)

# Constraints
# The flow's SDC is the functional one with the scan enable free
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/tobol_sq_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Synthesis
# The bank is a black box taken from its Liberty view, so its own RTL stays out: read with it, the black box
# would carry the bank's parameters, which the Liberty cell lacks
export CORNER = WC
export VERILOG_FILES ?= $(sort $(filter-out $(PROJECT_DIR)/rtl/sq_bank%.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export PRE_SYNTH_TCL = $(FLOW_LIB)/check_sdc.tcl

# Floorplan
# The outline follows from the bank's size and these strips and channels (um); see setup.tcl
export NORTH_STRIP = 76
export SOUTH_STRIP = 5
export BANK_CHANNEL = 12
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/setup.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.81
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
# Below MACRO_ROWS_HALO_Y, so that the rows next to a bank keep their via stacks
export BANK_GRID_HALO = 0.5 0.5 0.5 0.5
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/layer_rc.tcl
export POST_PDN_TCL = $(FLOW_LIB)/check_grid.tcl

# Placement
export PLACE_DENSITY = 0.50
# The detailed router met 25,464 markers in its first pass in run top-6, most of them M2 end-of-line keep-outs and
# shorts between abutting cells' pins in the dense middle of the north strip, whose global route was at 13% on M2.
# A site of padding each side keeps pins of neighbours apart; the strip has the room.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
# No rows in the channels between the columns, and rows along the channel between the rows for repair buffers only
# (channels.tcl). A buffer that the resizer or the tree builder puts over a bank may lie farther from a free site
# than the legalizer's default reach (27 um; 21 cells failed in run top-5), so the legalizer may move cells up to
# 200 um. The placement optimizer after it is left off, as in top-5.
export CHANNEL_KEEPOUT = 1
export LEGALIZER_REACH_UM = 200 100
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGALIZER_REACH_UM)}
export ENABLE_DPO = 0
# Three chains on core_clk and one on hclk, beside the banks' sixteen on scan_in[15:0]. The hook also frees the
# channel between the rows and buffers the chain ports (place.tcl).
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PORT_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_PORTS = core_clk hclk
export SCAN_CHAINS = core_clk:16 core_clk:17 core_clk:18 hclk:19
export SCAN_STRIP_WIDTH = 10
export PLACED_CHECK_TCL = $(BLOCK_DIR)/check_placed.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/repair.tcl
export SETUP_SLACK_MARGIN = 10

# Clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_prepare.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The registers on core_clk lie four to one west of the middle of the tree builder's region (2,013 of 2,494 west of
# x = 345.7 um, and 423 of 481 in the west half of the east half), and the builder holds a branch to 60% of its
# parent's sinks, so the eastern branches took sinks up to 200 um west of them. Long wires on those branches then
# got repeaters, and 68 leaf groups came 27 to 68 ps late (run top-15). A branch may take up to 90% of its parent's
# sinks here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -clustering_unbalance_ratio 0.9
# Worst slew at a clock buffer's loads after the tree, slow corner, placement estimate (ps); see clock_trunk.tcl
export CLOCK_SLEW_TARGET_PS = 45
# Useful skew in the drain (clock_trunk.tcl, delay_skew_registers): its read return and skid registers come this
# much later at the slow corner on the placement estimate
export CLOCK_SKEW_REGISTERS = ^u_drain\.(bank_return_(data|addr|mask)\[|skid_store\[)
export CLOCK_SKEW_PS = 90
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
# A margin of 35 ps ran the tree stage's hold repair out of buffers (10,463, run top-9); the input ports' hold
# margin is in the flow's SDC instead
export HOLD_SLACK_MARGIN = 10

# Routing
# The first pass goes through to detailed routing however dirty, so that every class of violation shows. The
# global router keeps any overflow left after ten congestion iterations, the detailed router stops after eight,
# and timing is repaired by ECO on the routed database instead.
export FASTROUTE_TCL = $(BLOCK_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -verbose -allow_congestion
# The tree's late groups are moved once more on a first global route's parasitics ahead of the flow's own global
# route (route_clock.tcl, from route.tcl), and the flow then repairs slew, setup and hold on the global routes. A
# group of registers whose mean arrival lies CLOCK_LATE_MARGIN_PS after the top's mean moves to an earlier tree net
# within CLOCK_LATE_REACH_UM.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_report.tcl
export CLOCK_LATE_MARGIN_PS = 25
export CLOCK_LATE_REACH_UM = 60
# The scan enable's nets reached 534 ps of slew in sign-off's extraction of run top-7. With 10%, run top-8 left 8
# slew misses after the repair on the global routes and 90 in sign-off's extraction of the detailed routes, on nets
# that the router took longer, so the margin is 20% (the bank, with shorter nets, takes 15%).
export SLEW_MARGIN = 20
export DETAILED_ROUTE_END_ITERATION = 8
