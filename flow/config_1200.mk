# Amritsar-BVHB 1,200 MHz grade flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Cells
# LVT stays first, so the flow's flops and clock buffers stay LVT, and repair may
# take SLVT logic cells. The updated kit bans SLVT registers, latches and clock gates.
export ASAP7_USE_VT = LVT RVT SLVT
override DONT_USE_CELLS += DFF*_ASAP7_75t_SL ASYNC*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL \
                           ICG*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/bvhb_1200/bvhb_1200.sdc
export BVHB_SDC = $(PROJECT_DIR)/constraints/bvhb_1200/bvhb_1200.sdc

# Clock tree
# Each macro clock gate gets a buffer beside its tap once it is moved, and the
# port budgets are read after that, against the final tree.
export POST_CTS_TCL = $(FLOW_DIR)cts_repair_1200.tcl
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export FABRIC_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export FABRIC_CLOCK_TOLERANCE_PS = 8
