# Amritsar-BVHB flow settings

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

# Design and kit
export DESIGN_NAME = bvhb
export DESIGN_NICKNAME = bvhb
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Timing corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/bvhb.sdc

# Keep fractional drives, scan flops, latches and clock gates out of repair
# The list joins the platform's to the one of synthesis. The platform assigns it
# without ?=, so only an override keeps it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *x?p* SDF* ICG* DHL* DLL* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Outline
# Core area = (placed cells of the scan netlist + macros) / 0.53. The first
# placement at the merge width of 8 measured 7,931 um2 of cells with the scan
# flops, taps and end caps, and the macros hold 5,698 um2, so the core needs
# 25,715 um2. It is 4,200 sites by 420 rows (226.8 x 113.4 um) inside a ring of
# 4 rows, and the die is 26,458 um2.
export DIE_AREA = 0 0 228.96 115.56
export CORE_AREA = 1.08 1.08 227.88 114.48
export UTILIZATION_TARGET = 53

# Floorplan and pins
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)floorplan_dont_use.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Power grid
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_report_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_report.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export SCAN_CHAINS_CORE = 15
export SCAN_CHAINS_FABRIC = 1

# Placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# Whole-number LVT buffers only, and a bound on skew, which the tree builder
# would otherwise spend on data paths. The port skew check allows 30 ps.
export PRE_CTS_TCL = $(FLOW_DIR)cts_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L -max_skew 20
export MACRO_CLOCK_OFFSET = 55

# Timing repair after the tree, against the SDC read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)cts_repair.tcl
export BVHB_SDC = $(PROJECT_DIR)/constraints/bvhb.sdc
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_report.tcl

# Antennas and fill
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
