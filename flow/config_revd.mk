# Amritsar-BVHB revision D flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Spares and scan after global placement
# The placement puts registers into the channel between buffer B and box-store
# banks 0 and 1 too, so a column of 20 cells or more gets spare groups, and every
# register keeps a group within 20 um.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)revd_global_place.tcl
export SPARE_PITCH_UM = 28
export SPARE_GROUPS = 40
export SPARE_MIN_CELLS = 20
export SPARE_FABRIC_FLOPS = 4

# Clock tree
# Each macro clock gate gets a buffer beside its tap once it is moved, as in
# the grade, and the port budgets are read after that, against the final tree.
export POST_CTS_TCL = $(FLOW_DIR)cts_repair_1200.tcl
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export FABRIC_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export FABRIC_CLOCK_TOLERANCE_PS = 8

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)revd_global_route_setup.tcl
