# Amritsar-BVHB derivative bvhb_512 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config_revd.mk

# Macros
# Each key buffer is one 64x256 and the box store one 256x128.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Outline
# Core area = (cells of the scan netlist + macros) / 0.53. The cells are
# estimated at 7,000 um2 and the macros hold 4,517 um2 (2 x 1,556.1 plus
# 1,404.5), so the core needs 21,730 um2. It is 3,880 sites by 384 rows
# (209.52 x 103.68 um, 21,723 um2) inside a ring of 4 rows, and the die is
# 211.68 x 105.84 um, 22,404 um2, 2.0:1.
export DIE_AREA = 0 0 211.68 105.84
export CORE_AREA = 1.08 1.08 210.6 104.76
export UTILIZATION_TARGET = 53

# Floorplan and power grid
# The floorplan script reports two candidates and places the one named here.
# The stacked one is chosen: its merge column starts near 54% full against 78%
# for the split one, which gives up a second pin edge with its escape channels,
# about 180 nets cross its buffer column against about 390 across each of the
# split one's buffers, and the emitter's fetch reads buffer A without crossing
# a macro. Its cost is four dense bands on one pin edge, whose escapes leave
# about 30 um of that edge's M6 for the crossing buses.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)floorplan_512.tcl
export PDN_TCL = $(FLOW_DIR)pdn_512.tcl

# The macros are placed before the macro placer runs, which would otherwise
# refuse the 84 um box store with its stock halo of 10 um in a 103.68 um core.
export MACRO_PLACE_HALO = 2.16 2.16
export FLOORPLAN_CANDIDATE = stacked
export WEST_COLUMN_DENSITY = 0.30
export WEST_MIN_WIDTH = 10.8
export EMITTER_COLUMN_DENSITY = 0.45
export NODE_FIELD_WIDTH = 4.6
export COLUMN_MAX_DENSITY = 0.60
export M6_RESERVE = 0.15

# Spares and scan after global placement
# The spare groups stand on the same 28 um grid as in revision D, and their
# total is scaled to the core, 40 x 21,723 / 25,715 = 34.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)d512_global_place.tcl
export SPARE_GROUPS = 34
# Legalization moves a group by a few um, so groups are added until every
# register has one within 16 um, below the check's 20 um.
export SPARE_REACH_UM = 16
# Groups stand clear of the macros by their row halo.
export SPARE_MACRO_CLEARANCE_UM = 2.16

# Placement
# The cells fill about 44% of what the macros, their halos and the escape
# channels leave free.
export PLACE_DENSITY = 0.60
