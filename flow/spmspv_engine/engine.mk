ENGINE := spmspv_engine
ENGINE_BUILD := $(BUILD)/$(ENGINE)
ENGINE_SDC ?= constraints/$(ENGINE).sdc

ENGINE_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(ENGINE).json'))['files']))")
ENGINE_BLACKBOXES := spmspv_tile core_pll

# views of the tile and the pll, slow corner
ENGINE_TILE_LEF ?= $(BUILD)/spmspv_tile/views/spmspv_tile.lef
ENGINE_TILE_LIB ?= $(BUILD)/spmspv_tile/views/spmspv_tile_SS.lib
ENGINE_PLL_LEF ?= views/core_pll.lef
ENGINE_PLL_LIB ?= views/core_pll_SS.lib
ENGINE_VIEWS := $(ENGINE_TILE_LEF) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LEF) $(ENGINE_PLL_LIB)

ENGINE_SYNTH := $(ENGINE_BUILD)/synth
ENGINE_NETLIST := $(ENGINE_SYNTH)/$(ENGINE).v

ENGINE_WORK := $(abspath $(ENGINE_BUILD))/pnr
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/$(ENGINE)/base
ENGINE_LOGS := $(ENGINE_WORK)/logs/asap7/$(ENGINE)/base
ENGINE_REPORTS := $(ENGINE_WORK)/reports/asap7/$(ENGINE)/base
ENGINE_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*
ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/spmspv_engine/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(ENGINE_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
  SDC_FILE=$(abspath $(ENGINE_SDC)) DONT_USE_CELLS='$(ENGINE_LAYOUT_DONT_USE)' \
  TILE_LEF=$(abspath $(ENGINE_TILE_LEF)) TILE_LIB=$(abspath $(ENGINE_TILE_LIB)) \
  PLL_LEF=$(abspath $(ENGINE_PLL_LEF)) PLL_LIB=$(abspath $(ENGINE_PLL_LIB)) $(ORFS_TOOL_VARS) \
  -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

# the pictures and reports change no layout, and the hold stages are
# prerequisites of their own stages alone
ENGINE_HOLD_STAGES := flow/spmspv_engine/hold_sessions.tcl flow/spmspv_engine/tree_hold.tcl \
  flow/spmspv_engine/routed_hold.tcl flow/spmspv_engine/port_hold.tcl
ENGINE_ROUTE_HOOKS := flow/spmspv_engine/boundary_route.tcl flow/spmspv_engine/trunk_route.tcl \
  flow/spmspv_engine/trunk_delay.tcl tools/route_first.tcl
ENGINE_REPORTS_ONLY := flow/spmspv_engine/report_place.tcl flow/spmspv_engine/boundary_report.tcl \
  flow/spmspv_engine/tile_reference.tcl
ENGINE_HOOKS := $(filter-out flow/spmspv_engine/clock% flow/spmspv_engine/%image.tcl $(ENGINE_REPORTS_ONLY) \
  $(ENGINE_HOLD_STAGES) $(ENGINE_ROUTE_HOOKS),$(wildcard flow/spmspv_engine/*.tcl)) \
  flow/common/scan_swap.tcl flow/common/pin_table.tcl flow/common/edge_rules.tcl flow/spmspv_engine/pin_table.txt \
  flow/spmspv_engine/config.mk

# Views of the tile whose port arcs carry its figures, one for each corner,
# for the boundary reports alone: the layout flow keeps timing the tile by
# its own views. The figures and the register that they count from are read
# from the routed tile with its constraints.
ENGINE_BOUNDARY_VIEWS := $(ENGINE_BUILD)/boundary_views
ENGINE_BOUNDARY_KINDS := func_SS func_FF
ENGINE_BOUNDARY_FILES := $(foreach kind,$(ENGINE_BOUNDARY_KINDS),$(ENGINE_BOUNDARY_VIEWS)/spmspv_tile_$(kind).lib \
  $(ENGINE_BOUNDARY_VIEWS)/$(kind).reference)
ENGINE_TILE_FINAL := $(BUILD)/spmspv_tile/pnr/results/asap7/spmspv_tile/base/6_final
boundary_mode = $(word 1,$(subst _, ,$(1)))
boundary_corner = $(word 2,$(subst _, ,$(1)))

$(ENGINE_BOUNDARY_VIEWS)/%.reference: $(ENGINE_TILE_FINAL).odb constraints/spmspv_tile.sdc \
  flow/spmspv_engine/tile_reference.tcl
	mkdir -p $(dir $@)
	$(call run_on_layout,flow/spmspv_engine/tile_reference.tcl,$(ENGINE_BOUNDARY_VIEWS)/$*.log,\
	  LIB_FILES='$($(call boundary_corner,$*)_CELL_LIBS) $(SRAM_LIBS)' DESIGN_ODB=$(ENGINE_TILE_FINAL).odb \
	  DESIGN_SPEF=$(ENGINE_TILE_FINAL).spef DESIGN_SDC=$(abspath constraints/spmspv_tile.sdc) SDC_NO_DRIVER=1 \
	  SIGNOFF_MODE=$(call boundary_mode,$*) REFERENCE_OUT=$@)
	grep "^tile reference" $(ENGINE_BOUNDARY_VIEWS)/$*.log

# The engine's derates count on the output arcs once. The budget check
# counts the tile's output buffer on the top's side (BUFx2 at SS, 20 ps of
# input slew, into the view's lightest load of 0.49 fF: 26 ps), so the slow
# views add it to every output arc.
$(ENGINE_BOUNDARY_VIEWS)/spmspv_tile_%.lib: $(ENGINE_BOUNDARY_VIEWS)/%.reference flow/spmspv_engine/budget_view.py \
  $(ENGINE_TILE_LIB) $(subst _SS.lib,_FF.lib,$(ENGINE_TILE_LIB))
	python3 flow/spmspv_engine/budget_view.py $(subst _SS.lib,_$(call boundary_corner,$*).lib,$(ENGINE_TILE_LIB)) $@ \
	  --reference $< --library spmspv_tile_$* --late 1.05 --early 0.95 --keep 'scan_in[[]*] scan_out[[]*]' \
	  $(if $(filter SS,$(call boundary_corner,$*)),--output-buffer 26,--minimum)

# $(call engine_boundary,label,database,tree built,more environment)
define engine_boundary
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spmspv_engine/boundary_report.tcl RUN_LOG_NAME_STEM=$(2)_boundary \
	  BOUNDARY_LABEL='$(1)' BOUNDARY_ODB=$(ENGINE_RESULTS)/$(2).odb BOUNDARY_TREE=$(3) \
	  BOUNDARY_VIEWS=$(abspath $(ENGINE_BOUNDARY_VIEWS)) TIMER_SETTINGS=$(CURDIR)/$(TIMER_SETTINGS) $(4) > /dev/null \
	  || { tail -30 $(ENGINE_LOGS)/$(2)_boundary.log; exit 1; }
	grep "^engine b" $(ENGINE_LOGS)/$(2)_boundary.log
endef

.PHONY: boundary-views-engine
boundary-views-engine: $(ENGINE_BOUNDARY_FILES)

SYNTH_TARGETS += synth-engine
FLOORPLAN_TARGETS += floorplan-engine
PLACE_TARGETS += place-engine
CTS_TARGETS += cts-engine
ROUTE_TARGETS += route-engine
GDS_TARGETS += gds-engine

.PHONY: synth-engine floorplan-engine place-engine cts-engine route-engine gds-engine signoff-engine

synth-engine: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_SOURCES) $(ENGINE_SDC) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB) tools/synth.tcl flow/common/asap7.mk
	$(call synthesize,$(ENGINE),$(ENGINE_SYNTH),$(ENGINE_SOURCES),$(ENGINE_BLACKBOXES),$(ENGINE_SDC),$(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB))

# the layout flow starts from the synthesized netlist and the constraints
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) $(ENGINE_SDC)
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	cp $(ENGINE_NETLIST) $@
	# the layout flow marks the netlist as old, so its database must go too
	rm -f $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/1_synth.sdc

# A DEF beside the database of every stage. Each stage first removes the
# results of the later ones, since all_defs writes a fresh DEF for every
# database that it finds, and a stale later stage would then look up to date.
floorplan-engine: $(ENGINE_RESULTS)/2_floorplan.odb.def

$(ENGINE_RESULTS)/2_floorplan.odb.def: $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_HOOKS) $(ENGINE_VIEWS)
	$(ENGINE_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	$(ENGINE_ORFS) floorplan
	$(ENGINE_ORFS) all_defs

place-engine: $(ENGINE_RESULTS)/3_place.odb.def

# placed timing is read as placed and again after a first timing repair, which
# the later stages would run anyway, to tell wire and sizing misses from the rest
$(ENGINE_RESULTS)/3_place.odb.def: $(ENGINE_RESULTS)/2_floorplan.odb.def | $(ENGINE_BOUNDARY_FILES)
	$(ENGINE_ORFS) clean_place clean_cts clean_route clean_finish
	$(ENGINE_ORFS) place
	$(ENGINE_ORFS) place_repair_timing
	$(ENGINE_ORFS) all_defs
	$(call engine_boundary,global placement,3_3_place_gp,0)
	$(call engine_report,3_place)
	$(call engine_report,3_6_place_repair_timing)
	QT_QPA_PLATFORM=offscreen $(ENGINE_ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/flow/spmspv_engine/image.tcl RUN_LOG_NAME_STEM=3_9_engine_image > /dev/null \
	  || { tail -30 $(ENGINE_LOGS)/3_9_engine_image.log; exit 1; }

cts-engine: $(ENGINE_RESULTS)/4_cts.odb.def

# Hold is repaired on the tree's database in one session that times both
# modes, and routing reads the result.
$(ENGINE_RESULTS)/4_cts.odb.def: $(ENGINE_RESULTS)/3_place.odb.def flow/spmspv_engine/clock.tcl \
  flow/spmspv_engine/clock_common.tcl flow/spmspv_engine/clock_balance.tcl flow/spmspv_engine/tree_hold.tcl \
  flow/spmspv_engine/hold_sessions.tcl flow/spmspv_engine/trunk_delay.tcl | $(ENGINE_BOUNDARY_FILES)
	$(ENGINE_ORFS) clean_cts clean_route clean_finish
	$(ENGINE_ORFS) cts
	grep "^engine clock" $(ENGINE_LOGS)/4_1_cts.log
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spmspv_engine/tree_hold.tcl RUN_LOG_NAME_STEM=4_2_hold \
	  TREE_HOLD_FROM=4_1_cts.odb TREE_HOLD_TO=4_2_hold.odb > /dev/null \
	  || { tail -30 $(ENGINE_LOGS)/4_2_hold.log; exit 1; }
	grep "^engine tree hold" $(ENGINE_LOGS)/4_2_hold.log
	cp $(ENGINE_RESULTS)/4_2_hold.odb $(ENGINE_RESULTS)/4_cts.odb
	$(ENGINE_ORFS) all_defs
	$(call engine_boundary,after the tree,4_cts,1)

route-engine: $(ENGINE_RESULTS)/5_route.odb.def

# The electrical repair and hold are taken up again on the detailed route's
# extraction, both modes in one session, before the fill cells go in.
$(ENGINE_RESULTS)/5_route.odb.def: $(ENGINE_RESULTS)/4_cts.odb.def flow/spmspv_engine/routed_hold.tcl flow/spmspv_engine/hold_sessions.tcl \
  $(ENGINE_ROUTE_HOOKS) | $(ENGINE_BOUNDARY_FILES)
	$(ENGINE_ORFS) clean_route clean_finish
	$(ENGINE_ORFS) do-5_1_grt do-5_2_route
	grep "^engine trunk" $(ENGINE_LOGS)/5_1_grt.log
	mv $(ENGINE_RESULTS)/5_2_route.odb $(ENGINE_RESULTS)/5_2_0_detail_route.odb
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spmspv_engine/routed_hold.tcl RUN_LOG_NAME_STEM=5_2_hold \
	  ROUTED_HOLD_FROM=5_2_0_detail_route.odb ROUTED_HOLD_TO=5_2_route.odb > /dev/null \
	  || { tail -30 $(ENGINE_LOGS)/5_2_hold.log; exit 1; }
	grep "^engine \(routed hold\|trunk\)" $(ENGINE_LOGS)/5_2_hold.log
	$(ENGINE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	tools/route_summary.sh $(ENGINE_LOGS)
	$(ENGINE_ORFS) all_defs
	$(call engine_boundary,routed,5_route,1,BOUNDARY_SPEF=$(ENGINE_RESULTS)/5_2_hold.spef)

# the final database, DEF, netlist, parasitics and the GDS with the tile's merged in
ENGINE_TILE_GDS ?= $(BUILD)/spmspv_tile/pnr/results/asap7/spmspv_tile/base/6_final.gds

gds-engine: $(ENGINE_RESULTS)/6_final.gds

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/5_route.odb.def $(ENGINE_TILE_GDS) flow/spmspv_engine/final_layers.tcl
	$(ENGINE_ORFS) clean_finish
	$(ENGINE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	# The report stops at extraction while router violations remain, after it
	# has written the final database, DEF and netlist. The GDS is still
	# streamed for sign-off to judge, and the step fails afterwards.
	status=0; $(ENGINE_ORFS) do-6_report || status=$$?; \
	  $(ENGINE_ORFS) do-gds TILE_GDS=$(abspath $(ENGINE_TILE_GDS)) && exit $$status
	QT_QPA_PLATFORM=offscreen $(ENGINE_ORFS) run OPENROAD_EXE=$(shell command -v openroad) IMAGE_STAGE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/spmspv_engine/image.tcl RUN_LOG_NAME_STEM=6_9_engine_image > /dev/null \
	  || { tail -30 $(ENGINE_LOGS)/6_9_engine_image.log; exit 1; }

# The sign-off power sources follow the M9 straps under the bumps, so they
# are read again from the final layout whenever the grid changes.
ENGINE_BUMPS := signoff/$(ENGINE).bumps.toml

.PHONY: bumps-engine
bumps-engine: $(ENGINE_RESULTS)/6_final.gds
	ENGINE_DEF=$(ENGINE_RESULTS)/6_final.def ENGINE_SOURCES=$(ENGINE_BUMPS) \
	ENGINE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(abspath $(ENGINE_TILE_LEF)) $(abspath $(ENGINE_PLL_LEF))' \
	  $(PNR_EXE) -no_init -exit scripts/engine_bumps.tcl | grep "^engine bumps"

ENGINE_SIGNOFF := $(BUILD)/signoff/$(ENGINE)

# the engine's sign-off reads the tile's views, layout and sign-off report
signoff-engine: $(ENGINE_RESULTS)/6_final.gds views-tile
	@test -s $(BUILD)/signoff/spmspv_tile/report.json || { echo "missing input: the tile's sign-off report"; exit 1; }
	signoff run signoff/$(ENGINE).toml -j $(THREADS) --record $(SIGNOFF_FLAGS) --out $(ENGINE_SIGNOFF)

# $(call engine_report,stage)
define engine_report
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spmspv_engine/report_place.tcl \
	  ENGINE_REPORT_ODB=$(1).odb RUN_LOG_NAME_STEM=$(1)_engine_report > /dev/null \
	  || { tail -30 $(ENGINE_LOGS)/$(1)_engine_report.log; exit 1; }
	grep "^engine " $(ENGINE_LOGS)/$(1)_engine_report.log
endef

# hold buffers of the final layout by the endpoint class that they serve
.PHONY: report-hold-engine
report-hold-engine: $(ENGINE_RESULTS)/6_final.gds
	$(call run_on_layout,scripts/hold_buffers.tcl,$(ENGINE_LOGS)/6_hold_buffers.log,\
	  LIB_FILES='$(SS_CELL_LIBS) $(SRAM_LIBS) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB)' DESIGN_ODB=$(ENGINE_RESULTS)/6_final.odb)
	grep "^hold \(buffers\|cells\)" $(ENGINE_LOGS)/6_hold_buffers.log

# Hold at the east inputs from a sign-off run's extraction, in both modes at
# FF, with setup at SS: a table a mode and corner, and a summary by group.
# PORT_HOLD_SPEF= (empty) takes the placement estimate instead.
PORT_HOLD_RESULTS ?= $(ENGINE_RESULTS)
PORT_HOLD_SIGNOFF ?= $(ENGINE_SIGNOFF)
PORT_HOLD_TILE_VIEWS ?= $(BUILD)/spmspv_tile/views
PORT_HOLD_OUT ?= $(ENGINE_BUILD)/port_hold
PORT_HOLD_SPEF ?= $(PORT_HOLD_SIGNOFF)/parasitics/$$(corner).spef
port_hold_libs = $($(1)_CELL_LIBS) $(SRAM_LIBS) $(PORT_HOLD_TILE_VIEWS)/spmspv_tile_$(1).lib views/core_pll_$(1).lib

# $(call port_hold,mode,corner)
define port_hold
$(call run_on_layout,flow/spmspv_engine/port_hold.tcl,$(PORT_HOLD_OUT)/$(1)_$(2).log,\
  LIB_FILES='$(call port_hold_libs,$(2))' DESIGN_ODB=$(PORT_HOLD_RESULTS)/6_final.odb \
  DESIGN_SPEF=$(subst $$(corner),$(2),$(PORT_HOLD_SPEF)) PLATFORM_DIR=$(PLATFORM_DIR) \
  DESIGN_SDC=$(abspath $(ENGINE_SDC)) SIGNOFF_MODE=$(1) HOLD_CORNER=$(2) HOLD_TABLE=$(PORT_HOLD_OUT)/$(1)_$(2).tsv \
  TIMER_SETTINGS=$(TIMER_SETTINGS))

endef

.PHONY: port-hold-engine
port-hold-engine:
	rm -rf $(PORT_HOLD_OUT)
	mkdir -p $(PORT_HOLD_OUT)
	$(foreach mode,func shift,$(call port_hold,$(mode),FF)$(call port_hold,$(mode),SS))
	@grep -h "^port hold" $(PORT_HOLD_OUT)/*.log
