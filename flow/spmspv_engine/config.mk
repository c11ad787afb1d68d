export DESIGN_NAME = spmspv_engine
export DESIGN_NICKNAME = spmspv_engine
export PLATFORM = asap7

ENGINE_FLOW := $(PROJECT_ROOT)/flow/spmspv_engine

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/spmspv_engine.sdc

# tile and pll views, slow corner
TILE_LEF ?= $(PROJECT_ROOT)/build/spmspv_tile/views/spmspv_tile.lef
TILE_LIB ?= $(PROJECT_ROOT)/build/spmspv_tile/views/spmspv_tile_SS.lib
PLL_LEF ?= $(PROJECT_ROOT)/views/core_pll.lef
PLL_LIB ?= $(PROJECT_ROOT)/views/core_pll_SS.lib
TILE_GDS ?= $(PROJECT_ROOT)/build/spmspv_tile/pnr/results/asap7/spmspv_tile/base/6_final.gds
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLL_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB) $(PLL_LIB)

# setup at the slow corner, hold at the fast one
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB) $(PLL_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _SS.lib,_FF.lib,$(TILE_LIB) $(PLL_LIB))

export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# floorplan
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW)/strips.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(ENGINE_FLOW)/grid.tcl
export POST_PDN_TCL = $(ENGINE_FLOW)/grid_done.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(ENGINE_FLOW)/pins.tcl
export ENGINE_PIN_TABLE = $(ENGINE_FLOW)/pin_table.txt
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/post_global_place.tcl
# Tile boundary rule (Implementation plan, Timing budgets), enforced after
# global placement: each facing register within the reach (Manhattan, um)
# of the farthest tile pin that it faces and in its tile's half of the die,
# its driver at least x3 and it and any reset gate within the near distance
# of the register, repeaters at most the spacing apart and no more than
# the reach takes at that spacing, and every routed net of the chain at most
# the spacing times the detour long.
export ENGINE_BOUNDARY_REACH = 300
export ENGINE_BOUNDARY_SPACING = 50
export ENGINE_BOUNDARY_NEAR = 10
export ENGINE_BOUNDARY_DETOUR = 1.3
# layers of the chain nets, the ways into pins aside
export ENGINE_BOUNDARY_LAYERS = M4-M7
# out_valid's figure takes the merge queue's entry gates and count within
# this reach of its pin
export ENGINE_BOUNDARY_QUEUE_REACH = 200
# The repeaters are LVT: a stage of 45 um took about 68 ps at SS in RVT and
# 52 ps in LVT at the tree's estimate, and the worst tile output of the
# routed layout came to 733.0 ps with RVT and 625.6 ps with LVT in the
# budget check (boundary-rule-1). The budgets are derived for RVT.
export ENGINE_BOUNDARY_REPEATER = BUFx4_ASAP7_75t_L
export ENGINE_TILE_CHAINS = $(PROJECT_ROOT)/build/spmspv_tile/pnr/results/asap7/spmspv_tile/base/scan_chains.txt

# clock tree
# The constraints are read again once the tree stands, so that the port
# budgets count from the registers' mean arrival, and timing is repaired then.
export ENGINE_CONSTRAINTS = $(SDC_FILE)
export PRE_CTS_TCL = $(ENGINE_FLOW)/clock.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired after the tree at estimated parasitics (tree_hold.tcl),
# and once more on the routed layout's extraction (routed_hold.tcl), which
# takes only what the estimate missed. Each session times func and shift
# together, so that shift's hold cells never spend func's setup. The east
# inputs keep a small estimate margin, so that few cells are left to the
# routed layout. With the ports in their fixed places a margin of 5 ps left
# mat_data +14.0 ps at FF in shift (int-1, 1,374 hold cells), and none left
# 73 ends for the routed stage, over its bound (int-2).
# res_ready's setup margin covers a 6.2 ps miss at sign-off after the flow
# had met it.
export HOLD_SLACK_MARGIN = 10
export FLOW_ESTIMATE_HOLD_MARGIN = 2
export FLOW_PORT_SETUP_MARGIN = 25
# Setup after the tree aims 20 ps past zero on the estimate, and the routed
# stage's sizing 10 ps on its extraction. Without a margin three layouts of
# this release read +0.7 to +7.3 ps at sign-off, where the repair had left
# x1 cells on paths that met at the estimate (engine-margins-1,
# boundary-rule-1).
export SETUP_SLACK_MARGIN = 20
export ROUTED_SETUP_MARGIN = 10
# The kit's delay cells give the delay of two or three buffers in one cell
# (HB4xp67 about 35 ps at FF), so hold repair alone may use them. The sub-1x
# pattern of the dont-use list bars them everywhere else, because their weak
# drive is slow on any other path (about 70 ps at SS).
export ENGINE_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# routing
# The trunk and then the boundary chain nets are routed first, each held to
# a length.
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/boundary_route.tcl
# Timing is repaired once the tree stands. The repair at global routing added
# buffers whose reroute took the overflow from 343 tracks to 77,918 (M6 alone
# 28,229), so it is left out.
export SKIP_INCREMENTAL_REPAIR = 1
# Hold is repaired once more on the routed layout's extraction in both modes.
# The flow's extraction read the east inputs' hold 1 to 6 ps above sign-off's
# in release 1.0, so the repair aims at 6 ps. The first trial on extracted
# wires added 159 cells in func for 25 chain hops that missed by under 2 ps,
# which bounds the session at 200 new cells. The bound counts the electrical
# repair's buffers with the hold cells (15 and 51 of 3d's 66), and leaves
# resized cells out. The release 2.1 build read the east inputs' hold 6.9 ps
# above sign-off's (mat_data[249] into beat_data[249] in shift: +5.4 ps in
# the flow, -1.5 ps at sign-off), so the aim is 9 ps and the bound 400, and
# the stage repairs every net over 300 ps of slew, since a hold cell's input
# that the flow read under the limit of 320 ps came to 322.8 ps at sign-off.
# Two layouts of release 2.3's changes left their worst hops at +8.2 ps on
# the stage's extraction and +7.4 to +8.5 ps at sign-off, under release 2.2's
# +8.8 ps, so the aim is 11 ps.
export ROUTED_HOLD_MARGIN = 11
export ROUTED_HOLD_CELLS = 400
# On release 2.3's first build sign-off read 321.6 ps at the 21 loads of a
# BUFx2 in the scan enable tree, which the stage had read under 300 ps, so
# the limit is 280 ps.
export ROUTED_MAX_SLEW = 280
# A second router call goes on from the first one's wires (515 violations
# were left after the first call in the first route).
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)/route_more.tcl

# layout
# The PLL is a black box with no layout, and the tile brings its memories
# as empty cells.
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = core_pll|fake.*

# final report
# The platform gives M8 and M9 no resistance, and the grid analysis stops on
# that, so they take the extraction rules' figures.
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW)/final_layers.tcl
