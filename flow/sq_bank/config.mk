# Bank partition sq_bank on the derived ASAP7 memory release

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)
FLOW_LIB := $(PROJECT_DIR)/flow/lib

# The memory release with the flow's wire model as its setRC.tcl (Makefile, FLOW_PLATFORM_DIR)
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/flow_platform/asap7
export DESIGN_NAME = sq_bank
export WORK_HOME ?= $(PROJECT_DIR)/build/sq_bank
export FLOW_VARIANT ?= base
export FLOW_LIB
export BLOCK_DIR

# Libraries
# LVT gives the flops and clock buffers, SLVT is left to timing repair, and RVT serves the cells that the wrappers
# instantiate
export ASAP7_USE_VT = LVT RVT SLVT
export MACRO_NAME = fakeregfile_32x46
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Constraints
# The flow's SDC is the functional one with the scan enable free
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/sq_bank_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Synthesis
export CORNER = WC
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/sq_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/sq_bank*.sv)) \
	$(PROJECT_DIR)/rtl/sq_regfile.sv $(PROJECT_DIR)/rtl/sq_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export PRE_SYNTH_TCL = $(FLOW_LIB)/check_sdc.tcl

# Floorplan
export TARGET_UTILIZATION = 54
# Final area over the floorplan's estimate in run bank-5 (4,314.0 um2 after the tree, hold repair and both ECO stages,
# against 4,207.0 um2 of cells, macros and hold buffers at the floorplan): 1.0254, rounded up
export BANK_AREA_GROWTH = 1.026
export BANK_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export BANK_HOLD_BUFFERS_PER_INPUT = 5
export BANK_CLOCK_PORT = clk
export BANK_SCAN_ENABLE = scan_en
export BANK_CORE_MARGIN = 0.54
export KEPT_CELLS_PATTERN = ^(ICGx|DFFASRHQN)
export BANK_MACRO_DEPTH_PATTERN = g_depth\\?\[([01])\\?\]
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/setup.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.81
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LIB)/check_grid.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PORT_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_PORTS = clk
export SCAN_CHAINS = clk:0 clk:1
export SCAN_STRIP_WIDTH = 5
export PLACED_CHECK_TCL = $(FLOW_LIB)/check_timing_setup.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/report_placed.tcl
# Run bank-6's routed base missed sign-off's setup by 75.6 ps where the flow's global-route estimate read +11.6 ps
# on the same path, and its scan links by up to 62 ps of slew: with the calibrated wire capacitance (Makefile,
# WIRE_CAPACITANCE_SCALE), placement and global route repair to 20 ps of setup margin. At 10% of slew margin two
# scan links still read 325 and 329 ps in run bank-7, so the margin is 15%.
export SETUP_REPAIR_MARGIN_PS = 20
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 15

# Clock tree
export PRE_CTS_TCL = $(FLOW_LIB)/clock_prepare.tcl
export MACRO_CLOCK_GATE = ICGx4_ASAP7_75t_L
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export FASTROUTE_TCL = $(BLOCK_DIR)/fastroute.tcl
