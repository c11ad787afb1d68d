export PLATFORM = asap7
export DESIGN_NAME = spmspv_tile
export DESIGN_NICKNAME = spmspv_tile

TILE_FLOW := $(PROJECT_ROOT)/flow/spmspv_tile
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# slow corner, RVT first
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/spmspv_tile.sdc

# memories
SRAM_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# Synthesis at LANES = 4 with the 64-beat broadcast queue: 3,915 um2 of
# cells, 4,399 um2 once the 6,634 flops are scan flops (0.073 um2 more each),
# and 4,635 um2 of memories. At 54% that needs 16,730 um2, 158.4 by 105.6 um
# at 1.5:1. The width is a whole number of sites and the height is 391 rows.
# The core stops one row short of the south and north edges, because a cell
# row's rails and its via stacks reach half a rail past the row: in a core
# as tall as the die they stood up to 23 nm outside the outline. That leaves
# 389 rows and 54.3% at the floorplan.
export DIE_AREA = 0 0 158.436 105.57
export CORE_AREA = 0 0.27 158.436 105.3
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export TILE_PIN_TABLE = $(TILE_FLOW)/pin_table.txt
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/corridors.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TILE_FLOW)/port_buffers.tcl

# From the clock tree on the make entry adds CORNERS = slow fast, so that
# setup is repaired at SS and hold at FF. The memories' views are typical
# only and go into both.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
# The hooks read the constraints again once the tree stands, and the flow
# no longer holds their path in SDC_FILE by then.
export TILE_SDC_FILE := $(SDC_FILE)
export PRE_CTS_TCL = $(TILE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TILE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The stock tree drove its nets above the leaves with BUFx8 over up to
# 147 um of wire, 55 to 68 ps at SS. Derating the cells' capacitance limit
# to 5% keeps every tree net under 45 ps, at about the stock tree's
# insertion and skew.
# On two placements 0.05 kept the stock tree's insertion, while 0.03 and
# 0.04 added up to 35 ps of it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_buffer_max_cap_derate 0.05
# After the tree, and again once the memories hang on it, a clock buffer
# whose net reads over the aim takes the next size of this list. The aim
# leaves 10 ps under the 60 ps that the clock slew check holds at SS.
export TILE_CLOCK_SLEW_AIM = 50
export TILE_CLOCK_BUF_SIZES = $(CTS_BUF_LIST) BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# repair, in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# final report
# Threshold swaps on the routed tile take back the leakage of SLVT cells
# that setup repair left on paths with slack to spare (power_recover.tcl).
# A cell with more than 60 ps of setup slack takes its LVT twin, about 5 ps
# slower at SS, and setup keeps 20 ps in hand, since the flow's extraction
# read the tile's setup up to 7 ps above sign-off's.
export PRE_FINAL_REPORT_TCL = $(TILE_FLOW)/power_recover.tcl
export POWER_RECOVER_SLACK = 60
export POWER_RECOVER_SETUP_MARGIN = 20
