# Amritsar-BVHB compact derivative flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Cells
# LVT stays first, so the flow's flops and clock buffers stay LVT. Repair may
# take SLVT logic cells within the specification's 35%. The updated kit bans
# SLVT registers, latches and clock gates.
export ASAP7_USE_VT = LVT RVT SLVT
override DONT_USE_CELLS += DFF*_ASAP7_75t_SL ASYNC*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL \
                           ICG*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# Outline
# The cells and macros of the released block take 13,629 um2, which fills the
# 209.952 x 103.68 um core (3,888 sites by 384 rows) to 62.6%. The die is
# 212.112 x 105.84 um, 22,450 um2.
export DIE_AREA = 0 0 212.112 105.84
export CORE_AREA = 1.08 1.08 211.032 104.76
export UTILIZATION_TARGET = 62.6

# Floorplan
# The columns are sized from each unit's cell area at the floorplan stage.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)floorplan_compact.tcl
export EMITTER_MIN_WIDTH = 39.0
export NODE_FIELD_WIDTH = 4.6
export COLUMN_MAX_DENSITY = 0.60
export WEST_COLUMN_DENSITY = 0.45
export M6_RESERVE = 0.15

# Placement
# Cells fill about 49% of the area that the macros leave free.
export PLACE_DENSITY = 0.64

# Clock tree
# The grade's tree repair: each macro clock gate on its tap behind a buffer,
# and the fabric tree delayed to the core tree's insertion at FF.
export POST_CTS_TCL = $(FLOW_DIR)cts_repair_1200.tcl
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export FABRIC_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export FABRIC_CLOCK_TOLERANCE_PS = 8
