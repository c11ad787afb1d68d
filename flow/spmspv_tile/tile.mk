TILE := spmspv_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_SDC ?= constraints/$(TILE).sdc

# sources: the design file's list, else the package and every module in rtl/
TILE_SOURCES := $(if $(wildcard designs/$(TILE).json),\
  $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TILE).json'))['files']))"),\
  rtl/spmspv_pkg.sv $(filter-out rtl/spmspv_pkg.sv,$(sort $(wildcard rtl/*.sv))))

TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/$(TILE).v

TILE_WORK := $(abspath $(TILE_BUILD))/pnr
TILE_RESULTS := $(TILE_WORK)/results/asap7/$(TILE)/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/$(TILE)/base
TILE_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/spmspv_tile/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(TILE_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
  SDC_FILE=$(abspath $(TILE_SDC)) DONT_USE_CELLS='$(TILE_LAYOUT_DONT_USE)' $(ORFS_TOOL_VARS) \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

TILE_LAYOUT_ENV := LIB_FILES='$(SS_CELL_LIBS) $(SRAM_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR)

TILE_FLOORPLAN_HOOKS := flow/spmspv_tile/config.mk flow/spmspv_tile/macro_place.tcl flow/spmspv_tile/pdn.tcl \
  flow/spmspv_tile/corridors.tcl flow/spmspv_tile/via_pads.tcl flow/spmspv_tile/south_edge.tcl \
  flow/common/edge_rules.tcl flow/common/scan_swap.tcl
TILE_PLACE_HOOKS := flow/spmspv_tile/pins.tcl flow/spmspv_tile/pin_table.txt flow/spmspv_tile/port_buffers.tcl flow/common/pin_table.tcl flow/common/scan_stitch.tcl flow/common/report_placed.tcl flow/common/layout_image.sh
TILE_VIEWS := $(TILE_BUILD)/views

SYNTH_TARGETS += synth-tile
FLOORPLAN_TARGETS += floorplan-tile
PLACE_TARGETS += place-tile

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile views-tile signoff-tile \
        equivalence-tile check-floorplan-tile check-floorplan-bad-tile check-placed-tile check-scan-tile \
        ci-tile clean-tile

synth-tile: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_SOURCES) $(TILE_SDC) tools/synth.tcl flow/common/asap7.mk
	$(call synthesize,$(TILE),$(TILE_SYNTH),$(TILE_SOURCES),,$(TILE_SDC),)

# the layout flow starts from the synthesized netlist and the constraints
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) $(TILE_SDC)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	cp $(TILE_NETLIST) $@
	# the layout flow marks the netlist as old, so its database must go too
	rm -f $(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.sdc

floorplan-tile: $(TILE_RESULTS)/2_floorplan.def

$(TILE_RESULTS)/2_floorplan.def: $(TILE_RESULTS)/1_2_yosys.v $(TILE_FLOORPLAN_HOOKS)
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) floorplan
	$(call run_on_layout,$(FLOW_HOME)/scripts/write_def.tcl,$(TILE_LOGS)/2_write_def.log,\
	  ODB_FILE=$(TILE_RESULTS)/2_floorplan.odb DEF_FILE=$@)

place-tile: $(TILE_RESULTS)/3_place.def

$(TILE_RESULTS)/3_place.def: $(TILE_RESULTS)/2_floorplan.def $(TILE_PLACE_HOOKS)
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) place
	$(call run_on_layout,$(FLOW_HOME)/scripts/write_def.tcl,$(TILE_LOGS)/3_write_def.log,\
	  ODB_FILE=$(TILE_RESULTS)/3_place.odb DEF_FILE=$@)
	$(call run_on_layout,flow/common/report_placed.tcl,$(TILE_LOGS)/3_report_placed.log,\
	  $(TILE_LAYOUT_ENV) DESIGN_ODB=$(TILE_RESULTS)/3_place.odb DESIGN_SDC=$(abspath $(TILE_SDC)) \
	  REPORT_NETLIST=$(TILE_RESULTS)/3_place.v REPORT_DIR=$(TILE_WORK)/reports/asap7/$(TILE)/base)
	flow/common/layout_image.sh $@ $(TILE_RESULTS)/3_place.png

# From the clock tree on, the flow repairs setup at the slow corner and hold
# at the fast one.
TILE_LATE := CORNERS='slow fast'
TILE_CTS_HOOKS := flow/spmspv_tile/cts_pre.tcl flow/spmspv_tile/cts_post.tcl
TILE_TIMING_ENV := SLOW_LIBS='$(SS_CELL_LIBS) $(SRAM_LIBS)' FAST_LIBS='$(FF_CELL_LIBS) $(SRAM_LIBS)' \
  PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_SDC=$(abspath $(TILE_SDC))

cts-tile: $(TILE_RESULTS)/4_cts.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.def $(TILE_CTS_HOOKS)
	$(TILE_ORFS) $(TILE_LATE) clean_cts
	$(TILE_ORFS) $(TILE_LATE) do-cts
	$(call run_on_layout,flow/spmspv_tile/report_timing.tcl,$(TILE_LOGS)/4_report_timing.log,\
	  $(TILE_TIMING_ENV) DESIGN_ODB=$@)
	grep -E "^(registers|parasitics)|^(worst|tns)" $(TILE_LOGS)/4_report_timing.log

route-tile: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) $(TILE_LATE) clean_route
	$(TILE_ORFS) $(TILE_LATE) do-route

# final report, GDS, and the pin shapes copied onto drawn metal
gds-tile: $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb flow/common/gds_pins.py flow/spmspv_tile/power_recover.tcl
	$(TILE_ORFS) $(TILE_LATE) clean_finish
	$(TILE_ORFS) $(TILE_LATE) do-finish
	$(TILE_ORFS) $(TILE_LATE) do-gds
	klayout -zz -rd gds=$@ -r flow/common/gds_pins.py > $(TILE_LOGS)/6_gds_pins.log 2>&1 \
	  || { tail -20 $(TILE_LOGS)/6_gds_pins.log; exit 1; }
	$(call run_on_layout,flow/spmspv_tile/report_timing.tcl,$(TILE_LOGS)/6_report_timing.log,\
	  $(TILE_TIMING_ENV) DESIGN_ODB=$(TILE_RESULTS)/6_final.odb DESIGN_SPEF=$(TILE_RESULTS)/6_final.spef)
	grep -E "^(registers|parasitics)|^(worst|tns)" $(TILE_LOGS)/6_report_timing.log
	flow/common/layout_image.sh $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.png

# Views for the engine, one session a corner, since with several corners
# loaded every view gets the slow clock to output. They come from the routed
# tile once it exists, else from the placed one. The routed tile's views take
# sign-off's extraction once the tile's sign-off has run: the router's own
# extraction made the clock-to-output arcs up to 10.6 ps longer, so the
# engine read hold at the tile's outputs up to 8.9 ps optimistically.
TILE_VIEW_STAGE := $(if $(wildcard $(TILE_RESULTS)/6_final.odb),6_final,3_place)
TILE_SIGNOFF_SPEF = $(wildcard $(BUILD)/signoff/$(TILE)/parasitics/$(1).spef)
tile_view_spef = $(or $(call TILE_SIGNOFF_SPEF,$(1)),$(TILE_RESULTS)/6_final.spef)
TILE_VIEW_ENV := DESIGN_ODB=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb DESIGN_SDC=$(abspath $(TILE_SDC)) SDC_NO_DRIVER=1 \
  $(if $(filter 6_final,$(TILE_VIEW_STAGE)),CLOCK_TREE_BUILT=1)
tile_view_parasitics = $(if $(filter 6_final,$(TILE_VIEW_STAGE)),DESIGN_SPEF=$(call tile_view_spef,$(1)))
TILE_VIEW_SOURCE := $(TILE_RESULTS)/$(if $(filter 6_final,$(TILE_VIEW_STAGE)),6_final.gds,3_place.def)

views-tile: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_SS.lib $(TILE_VIEWS)/$(TILE)_TT.lib $(TILE_VIEWS)/$(TILE)_FF.lib

$(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_SS.lib &: $(TILE_VIEW_SOURCE) $(wildcard $(BUILD)/signoff/$(TILE)/parasitics/*.spef) flow/common/write_views.tcl
	mkdir -p $(TILE_VIEWS)
	$(call run_on_layout,flow/common/write_views.tcl,$(TILE_VIEWS)/write_views.log,\
	  $(TILE_LAYOUT_ENV) $(TILE_VIEW_ENV) $(call tile_view_parasitics,SS) VIEW_LEF=$(TILE_VIEWS)/$(TILE).lef VIEW_LIB=$(TILE_VIEWS)/$(TILE)_SS.lib)

$(TILE_VIEWS)/$(TILE)_TT.lib $(TILE_VIEWS)/$(TILE)_FF.lib: $(TILE_VIEWS)/$(TILE)_%.lib: $(TILE_VIEW_SOURCE) $(wildcard $(BUILD)/signoff/$(TILE)/parasitics/*.spef) flow/common/write_views.tcl
	mkdir -p $(TILE_VIEWS)
	$(call run_on_layout,flow/common/write_views.tcl,$(TILE_VIEWS)/write_views_$*.log,\
	  LIB_FILES='$($*_CELL_LIBS) $(SRAM_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) $(TILE_VIEW_ENV) $(call tile_view_parasitics,$*) VIEW_LIB=$@)

# the whole sign-off of the routed tile
# into the folder that the command uses by default, where the engine's
# sign-off and the project's own checks read it
signoff-tile: $(TILE_RESULTS)/6_final.gds $(TILE_NETLIST)
	signoff run signoff/$(TILE).toml -j $(THREADS) --record $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TILE)

# the placed netlist against the RTL, with scan held off and the chain
# outputs, which the RTL ties low, left out
TILE_EQUIVALENCE := $(realpath $(BUILD))/$(TILE)/equivalence

equivalence-tile: $(TILE_RESULTS)/3_place.def
	$(call prove_equal,$(TILE),$(TILE_SOURCES),$(TILE_RESULTS)/3_place.v,$(TILE_SYNTH)/stages,$(TILE_EQUIVALENCE),scan_en=0,scan_out)

# the placed tile against its floorplan and scan targets
check-floorplan-tile: $(TILE_RESULTS)/3_place.def
	DESIGN_ODB=$(TILE_RESULTS)/3_place.odb $(PNR_EXE) -no_init -exit scripts/check_floorplan.tcl \
	  > $(TILE_LOGS)/3_check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|PASS|  |floorplan)" $(TILE_LOGS)/3_check_floorplan.log; exit $$status

# the same check on a tile damaged on purpose, which must fail
check-floorplan-bad-tile: $(TILE_RESULTS)/3_place.def
	mkdir -p $(TILE_BUILD)/bad
	DESIGN_ODB=$(TILE_RESULTS)/3_place.odb DAMAGED_ODB=$(TILE_BUILD)/bad/3_place.odb \
	  $(PNR_EXE) -no_init -exit tests/cases/floorplan_damage.tcl > $(TILE_BUILD)/bad/damage.log 2>&1
	if DESIGN_ODB=$(TILE_BUILD)/bad/3_place.odb $(PNR_EXE) -no_init -exit scripts/check_floorplan.tcl \
	  > $(TILE_BUILD)/bad/check.log 2>&1; then \
	  cat $(TILE_BUILD)/bad/check.log; echo "floorplan check passed a damaged tile"; exit 1; fi
	grep -E "^(FAIL|PASS)" $(TILE_BUILD)/bad/check.log
	grep -q "^FAIL tracks" $(TILE_BUILD)/bad/check.log \
	  || { echo "floorplan check missed the bank off its M4 tracks"; exit 1; }

# integrity of the placed tile for CI
check-placed-tile: $(TILE_RESULTS)/3_place.def
	$(TILE_LAYOUT_ENV) DESIGN_ODB=$(TILE_RESULTS)/3_place.odb DESIGN_SDC=$(abspath $(TILE_SDC)) \
	  $(PNR_EXE) -no_init -exit flow/common/check_placed.tcl > $(TILE_LOGS)/3_check_placed.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|PASS|  )" $(TILE_LOGS)/3_check_placed.log; exit $$status

# the scan chains of the placed tile, traced from port to port
check-scan-tile: $(TILE_RESULTS)/3_place.def
	DESIGN_ODB=$(TILE_RESULTS)/3_place.odb $(PNR_EXE) -no_init -exit scripts/check_scan_chains.tcl \
	  > $(TILE_LOGS)/3_check_scan.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|PASS|  |chain|scan)" $(TILE_LOGS)/3_check_scan.log; exit $$status

ci-tile: check-placed-tile check-floorplan-tile check-floorplan-bad-tile check-scan-tile

clean-tile:
	rm -rf $(TILE_BUILD)/synth $(TILE_BUILD)/pnr $(TILE_BUILD)/views $(TILE_BUILD)/bad
