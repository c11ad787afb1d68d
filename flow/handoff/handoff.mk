HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work

# Runs whose layouts the views come from, as named in runs/, and the run
# that writes and reads the views. The manifest takes each run's commit from
# the run table.
HANDOFF_TILE_RUN ?= tile-signoff-14
HANDOFF_ENGINE_RUN ?= engine-signoff-14
HANDOFF_RUN ?= handoff-9
HANDOFF_ENGINE_RESULTS ?= $(ENGINE_RESULTS)
HANDOFF_ENGINE_SIGNOFF ?= spmspv_engine

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_KIT_LEFS = $(CELL_LEFS) $(SRAM_LEFS)

handoff_tile = $(HANDOFF)/spmspv_tile
handoff_engine = $(HANDOFF)/spmspv_engine
handoff_pll = $(HANDOFF)/core_pll

# everything is taken from the layouts and sign-off runs that make signoff
# leaves, and none of them is rebuilt here
HANDOFF_INPUTS = $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.odb \
  $(TILE_VIEWS)/spmspv_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/spmspv_tile_$(corner).lib) \
  $(HANDOFF_ENGINE_RESULTS)/6_final.gds $(HANDOFF_ENGINE_RESULTS)/6_final.odb \
  $(foreach level,spmspv_tile $(HANDOFF_ENGINE_SIGNOFF),$(SIGNOFF_RUNS)/$(level)/report.json $(SIGNOFF_RUNS)/$(level)/layout/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUNS)/$(level)/parasitics/$(corner).spef)) \
  views/core_pll.lef $(foreach corner,$(HANDOFF_CORNERS),views/core_pll_$(corner).lib) models/core_pll.sv

.PHONY: handoff handoff-views handoff-read handoff-manifest handoff-bad check-models check-models-bad

handoff: handoff-views handoff-read check-models handoff-manifest

# $(call hand_over,source,destination,run) copies a file and notes where it came from
define hand_over
cp $(1) $(2)
printf '%s\t%s\t%s\n' $(2) $(1) $(3) >> $(HANDOFF_WORK)/sources.txt

endef

# $(call handoff_libs,corner) are the kit's and the macros' timing views of one corner
handoff_libs = $($(1)_CELL_LIBS) $(SRAM_LIBS)
handoff_engine_libs = $(call handoff_libs,$(1)) $(handoff_tile)/spmspv_tile_$(1).lib $(handoff_pll)/core_pll_$(1).lib

# $(call write_sdc,level,mode,layout results,constraints,libs function,sign-off folder)
define write_sdc
$(call run_on_layout,flow/handoff/write_sdc.tcl,$(HANDOFF_WORK)/$(1)_$(2)_sdc.log,\
  LIB_FILES_SS='$(call $(5),SS)' LIB_FILES_FF='$(call $(5),FF)' DESIGN_ODB=$(3)/6_final.odb \
  DESIGN_SPEF_SS=$(SIGNOFF_RUNS)/$(6)/parasitics/SS.spef DESIGN_SPEF_FF=$(SIGNOFF_RUNS)/$(6)/parasitics/FF.spef \
  DESIGN_SDC=$(abspath $(4)) SIGNOFF_MODE=$(2) VIEW_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc)
printf '%s\t%s\t%s\n' $(HANDOFF)/$(1)/$(1)_$(2).sdc flow/handoff/write_sdc.tcl $(HANDOFF_RUN) >> $(HANDOFF_WORK)/sources.txt

endef

# $(call engine_views,corner,mode)
define engine_views
$(call run_on_layout,flow/handoff/engine_views.tcl,$(HANDOFF_WORK)/spmspv_engine_$(2)_$(1)_views.log,\
  LIB_FILES='$(call handoff_engine_libs,$(1))' DESIGN_ODB=$(HANDOFF_ENGINE_RESULTS)/6_final.odb \
  DESIGN_SPEF=$(SIGNOFF_RUNS)/$(HANDOFF_ENGINE_SIGNOFF)/parasitics/$(1).spef DESIGN_SDC=$(abspath $(ENGINE_SDC)) SDC_NO_DRIVER=1 \
  SIGNOFF_MODE=$(2) VIEW_LIB=$(handoff_engine)/spmspv_engine_$(2)_$(1).lib \
  $(if $(filter SS-func,$(1)-$(2)),VIEW_LEF=$(handoff_engine)/spmspv_engine.lef))
printf '%s\t%s\t%s\n' $(handoff_engine)/spmspv_engine_$(2)_$(1).lib flow/handoff/engine_views.tcl $(HANDOFF_RUN) >> $(HANDOFF_WORK)/sources.txt

endef

# The func view of the streaming ports is a netlist, not a model, because
# clk_core starts at the PLL output inside the engine and the model writer
# relates arcs to port clocks only. The netlist and its constraints are cut
# from the routed engine once, and each corner gets its own share of
# sign-off's extraction.
handoff_interface = $(handoff_engine)/spmspv_engine_interface
HANDOFF_INTERFACE_SDC_PARTS := flow/handoff/engine_interface.sdc flow/handoff/engine_streaming_ports.sdc

# $(call interface_extraction,corner)
define interface_extraction
python3 flow/handoff/interface_spef.py --spef $(SIGNOFF_RUNS)/$(HANDOFF_ENGINE_SIGNOFF)/parasitics/$(1).spef \
  --nets $(HANDOFF_WORK)/interface_nets.txt --out $(handoff_interface)_$(1).spef
printf '%s\t%s\t%s\n' $(handoff_interface)_$(1).spef flow/handoff/interface_spef.py $(HANDOFF_RUN) >> $(HANDOFF_WORK)/sources.txt

endef

handoff-views:
	@$(call need,$(HANDOFF_INPUTS))
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(handoff_tile) $(handoff_engine) $(handoff_pll) $(HANDOFF_WORK)

	# tile, as the engine was signed off with it
	$(call hand_over,$(TILE_RESULTS)/6_final.gds,$(handoff_tile)/spmspv_tile.gds,$(HANDOFF_TILE_RUN))
	$(call hand_over,$(TILE_VIEWS)/spmspv_tile.lef,$(handoff_tile)/spmspv_tile.lef,$(HANDOFF_TILE_RUN))
	$(foreach corner,$(HANDOFF_CORNERS),$(call hand_over,$(TILE_VIEWS)/spmspv_tile_$(corner).lib,$(handoff_tile)/spmspv_tile_$(corner).lib,$(HANDOFF_TILE_RUN)))
	$(call hand_over,$(SIGNOFF_RUNS)/spmspv_tile/layout/final.v,$(handoff_tile)/spmspv_tile.v,$(HANDOFF_TILE_RUN))
	$(foreach corner,$(HANDOFF_CORNERS),$(call hand_over,$(SIGNOFF_RUNS)/spmspv_tile/parasitics/$(corner).spef,$(handoff_tile)/spmspv_tile_$(corner).spef,$(HANDOFF_TILE_RUN)))

	# engine, with the tile merged into its GDS
	$(call hand_over,$(HANDOFF_ENGINE_RESULTS)/6_final.gds,$(handoff_engine)/spmspv_engine.gds,$(HANDOFF_ENGINE_RUN))
	$(call hand_over,$(SIGNOFF_RUNS)/$(HANDOFF_ENGINE_SIGNOFF)/layout/final.v,$(handoff_engine)/spmspv_engine.v,$(HANDOFF_ENGINE_RUN))
	$(foreach corner,$(HANDOFF_CORNERS),$(call hand_over,$(SIGNOFF_RUNS)/$(HANDOFF_ENGINE_SIGNOFF)/parasitics/$(corner).spef,$(handoff_engine)/spmspv_engine_$(corner).spef,$(HANDOFF_ENGINE_RUN)))

	# pll, as the engine's sign-off read it
	$(call hand_over,views/core_pll.lef,$(handoff_pll)/core_pll.lef,$(HANDOFF_ENGINE_RUN))
	$(foreach corner,$(HANDOFF_CORNERS),$(call hand_over,views/core_pll_$(corner).lib,$(handoff_pll)/core_pll_$(corner).lib,$(HANDOFF_ENGINE_RUN)))
	$(call hand_over,models/core_pll.sv,$(handoff_pll)/core_pll.sv,$(HANDOFF_ENGINE_RUN))

	# constraints, one file for each mode, resolved on the routed layout
	$(foreach mode,$(HANDOFF_MODES),$(call write_sdc,spmspv_tile,$(mode),$(TILE_RESULTS),$(TILE_SDC),handoff_libs,spmspv_tile))
	$(foreach mode,$(HANDOFF_MODES),$(call write_sdc,spmspv_engine,$(mode),$(HANDOFF_ENGINE_RESULTS),$(ENGINE_SDC),handoff_engine_libs,$(HANDOFF_ENGINE_SIGNOFF)))

	# Engine timing models, one session a mode and corner, with the abstract
	# from the slow func one. Each reads the tile's model and extraction of
	# its own corner.
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call engine_views,$(corner),$(mode))))
	printf '%s\t%s\t%s\n' $(handoff_engine)/spmspv_engine.lef flow/handoff/engine_views.tcl $(HANDOFF_RUN) >> $(HANDOFF_WORK)/sources.txt
	grep -h "^engine abstract" $(HANDOFF_WORK)/spmspv_engine_func_SS_views.log

	# engine interface view of the streaming ports in func
	$(call run_on_layout,flow/handoff/interface_view.tcl,$(HANDOFF_WORK)/spmspv_engine_interface.log,\
	  LIB_FILES='$(call handoff_engine_libs,SS)' DESIGN_ODB=$(HANDOFF_ENGINE_RESULTS)/6_final.odb \
	  DESIGN_SPEF=$(SIGNOFF_RUNS)/$(HANDOFF_ENGINE_SIGNOFF)/parasitics/SS.spef DESIGN_SDC=$(abspath $(ENGINE_SDC)) SDC_NO_DRIVER=1 \
	  VIEW_NETLIST=$(handoff_interface).v VIEW_NETS=$(HANDOFF_WORK)/interface_nets.txt \
	  VIEW_SDC=$(handoff_interface)_func.sdc VIEW_SDC_PARTS='$(HANDOFF_INTERFACE_SDC_PARTS)')
	printf '%s\t%s\t%s\n' $(handoff_interface).v flow/handoff/interface_view.tcl $(HANDOFF_RUN) >> $(HANDOFF_WORK)/sources.txt
	printf '%s\t%s\t%s\n' $(handoff_interface)_func.sdc flow/handoff/interface_view.tcl $(HANDOFF_RUN) >> $(HANDOFF_WORK)/sources.txt
	$(foreach corner,$(HANDOFF_CORNERS),$(call interface_extraction,$(corner)))
	grep -h "^interface view" $(HANDOFF_WORK)/spmspv_engine_interface.log

# Each view is read once by a tool that takes it: the GDS by the layout
# viewer, the abstracts and models by a placement session, the netlists with
# their parasitics and constraints by a timing session of each mode and
# corner, and the PLL model by the simulator.
HANDOFF_READ := $(HANDOFF_WORK)/read

# $(call read_netlist,level,mode,corner,lefs,libs)
define read_netlist
$(call run_on_layout,flow/handoff/read_netlist.tcl,$(HANDOFF_READ)/$(1)_$(2)_$(3).log,\
  TECH_LEF=$(TECH_LEF) MACRO_LEFS='$(4)' LIB_FILES='$(5)' VIEW_TOP=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
  VIEW_NETLIST=$(HANDOFF)/$(1)/$(1).v VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef VIEW_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc)

endef

# $(call read_views,level,macro lefs,views folder,log folder) returns the session's status
# The engine has a model for each mode and corner, the tile and the PLL one
# for each corner.
view_libs = $(if $(filter spmspv_engine,$(1)),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(2)/$(1)/$(1)_$(mode)_$(corner).lib)),$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)/$(1)_$(corner).lib))
read_views = $(call layout_script,flow/handoff/read_views.tcl,$(4)/$(1)_views.log,\
  TECH_LEF=$(TECH_LEF) MACRO_LEFS='$(2)' VIEW_TOP=$(1) VIEW_LEF=$(3)/$(1)/$(1).lef \
  VIEW_LIBS='$(call view_libs,$(1),$(3))')

# $(call read_interface,corner,views folder,log folder) returns the session's status
read_interface = $(call layout_script,flow/handoff/read_interface.tcl,$(3)/spmspv_engine_interface_$(1).log,\
  TIMER_SETTINGS=$(TIMER_SETTINGS) TECH_LEF=$(TECH_LEF) MACRO_LEFS='$(HANDOFF_KIT_LEFS) $(handoff_pll)/core_pll.lef' \
  LIB_FILES='$(call handoff_libs,$(1)) $(handoff_pll)/core_pll_$(1).lib' VIEW_CORNER=$(1) \
  VIEW_NETLIST=$(2)/spmspv_engine/spmspv_engine_interface.v VIEW_SPEF=$(2)/spmspv_engine/spmspv_engine_interface_$(1).spef \
  VIEW_SDC=$(2)/spmspv_engine/spmspv_engine_interface_func.sdc)

# $(call read_gds,level,merged cells,views folder,log folder) returns the reader's status
read_gds = klayout -zz -r flow/handoff/read_gds.py -rd gds=$(3)/$(1)/$(1).gds -rd top=$(1) -rd merged=$(2) \
  > $(4)/$(1)_gds.log 2>&1

HANDOFF_ENGINE_MACRO_LEFS = $(HANDOFF_KIT_LEFS) $(handoff_tile)/spmspv_tile.lef $(handoff_pll)/core_pll.lef

# $(call read_interface_back,corner)
define read_interface_back
$(call read_interface,$(1),$(HANDOFF),$(HANDOFF_READ)) || { tail -20 $(HANDOFF_READ)/spmspv_engine_interface_$(1).log; exit 1; }

endef

handoff-read:
	rm -rf $(HANDOFF_READ)
	mkdir -p $(HANDOFF_READ)
	$(call read_gds,spmspv_tile,,$(HANDOFF),$(HANDOFF_READ)) || { cat $(HANDOFF_READ)/spmspv_tile_gds.log; exit 1; }
	$(call read_gds,spmspv_engine,spmspv_tile,$(HANDOFF),$(HANDOFF_READ)) || { cat $(HANDOFF_READ)/spmspv_engine_gds.log; exit 1; }
	$(call read_views,spmspv_tile,$(HANDOFF_KIT_LEFS),$(HANDOFF),$(HANDOFF_READ)) || { tail -20 $(HANDOFF_READ)/spmspv_tile_views.log; exit 1; }
	$(call read_views,spmspv_engine,$(HANDOFF_ENGINE_MACRO_LEFS),$(HANDOFF),$(HANDOFF_READ)) || { tail -20 $(HANDOFF_READ)/spmspv_engine_views.log; exit 1; }
	$(call read_views,core_pll,,$(HANDOFF),$(HANDOFF_READ)) || { tail -20 $(HANDOFF_READ)/core_pll_views.log; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call read_interface_back,$(corner)))
	@if grep -H "not found\|has no node" $(HANDOFF_READ)/spmspv_engine_interface_*.log; then \
	  echo "the interface view names an object that it lacks"; exit 1; fi
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call read_netlist,spmspv_tile,$(mode),$(corner),$(HANDOFF_KIT_LEFS),$(call handoff_libs,$(corner)))\
	  $(call read_netlist,spmspv_engine,$(mode),$(corner),$(HANDOFF_ENGINE_MACRO_LEFS),$(call handoff_engine_libs,$(corner)))))
	@if grep -H "not found" $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_READ)/*_$(mode)_*.log); then \
	  echo "a hand-off SDC names an object that the views lack"; exit 1; fi
	$(call elaborate,core_pll,$(handoff_pll)/core_pll.sv,$(HANDOFF_READ)/core_pll_model.log) \
	  || { cat $(HANDOFF_READ)/core_pll_model.log; exit 1; }
	@echo "read back core_pll model: elaborated" >> $(HANDOFF_READ)/core_pll_model.log
	@grep -h -E "^(read back|PASS|FAIL|gds|Found [0-9]+ unannotated|worst slack)" $(HANDOFF_READ)/*.log

handoff-manifest:
	python3 flow/handoff/manifest.py --sources $(HANDOFF_WORK)/sources.txt --runs runs/README.rst \
	  --signed $(SIGNOFF_RUNS)/spmspv_tile/report.json $(SIGNOFF_RUNS)/$(HANDOFF_ENGINE_SIGNOFF)/report.json \
	  --run $(HANDOFF_RUN) --out $(HANDOFF)

# The read-back and the manifest, each on a damaged copy, must fail: an
# engine GDS whose tile cell is empty, an engine abstract without mat_valid,
# and a tile abstract changed after sign-off.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-bad:
	@$(call need,$(handoff_engine)/spmspv_engine.gds $(handoff_engine)/spmspv_engine.lef $(handoff_tile)/spmspv_tile.lef)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/spmspv_engine $(HANDOFF_BAD)/spmspv_tile
	klayout -zz -r tests/cases/handoff/unmerged_gds.py -rd gds=$(handoff_engine)/spmspv_engine.gds \
	  -rd out=$(HANDOFF_BAD)/spmspv_engine/spmspv_engine.gds -rd cell=spmspv_tile
	mkdir -p $(HANDOFF_BAD)/read
	@if $(call read_gds,spmspv_engine,spmspv_tile,$(HANDOFF_BAD),$(HANDOFF_BAD)/read); then \
	  echo "read-back passed an engine GDS without the tile"; exit 1; fi
	@grep "^FAIL gds spmspv_engine: spmspv_tile is not merged" $(HANDOFF_BAD)/read/spmspv_engine_gds.log \
	  || { cat $(HANDOFF_BAD)/read/spmspv_engine_gds.log; echo "read-back failed, but not on the tile"; exit 1; }

	awk '/^  PIN mat_valid$$/,/^  END mat_valid$$/ { next } { print }' $(handoff_engine)/spmspv_engine.lef \
	  > $(HANDOFF_BAD)/spmspv_engine/spmspv_engine.lef
	cp $(handoff_engine)/spmspv_engine_*.lib $(HANDOFF_BAD)/spmspv_engine/
	@if $(call read_views,spmspv_engine,$(HANDOFF_ENGINE_MACRO_LEFS),$(HANDOFF_BAD),$(HANDOFF_BAD)/read); then \
	  echo "read-back passed an engine abstract without mat_valid"; exit 1; fi
	@grep "^FAIL read back" $(HANDOFF_BAD)/read/spmspv_engine_views.log | grep -q mat_valid \
	  || { echo "read-back failed, but not on mat_valid"; exit 1; }
	@grep "^FAIL read back" $(HANDOFF_BAD)/read/spmspv_engine_views.log

	cp $(handoff_tile)/spmspv_tile.lef $(HANDOFF_BAD)/spmspv_tile/spmspv_tile.lef
	echo "# changed" >> $(HANDOFF_BAD)/spmspv_tile/spmspv_tile.lef
	printf '%s\t%s\t%s\n' $(HANDOFF_BAD)/spmspv_tile/spmspv_tile.lef $(TILE_VIEWS)/spmspv_tile.lef $(HANDOFF_TILE_RUN) \
	  > $(HANDOFF_BAD)/sources.txt
	@if python3 flow/handoff/manifest.py --sources $(HANDOFF_BAD)/sources.txt --runs runs/README.rst \
	  --signed $(SIGNOFF_RUNS)/spmspv_tile/report.json $(SIGNOFF_RUNS)/$(HANDOFF_ENGINE_SIGNOFF)/report.json \
	  --run $(HANDOFF_RUN) --out $(HANDOFF_BAD)/spmspv_tile \
	  > $(HANDOFF_BAD)/manifest.log 2>&1; then echo "manifest passed a tile abstract changed after sign-off"; exit 1; fi
	@grep "^FAIL manifest: .*differs" $(HANDOFF_BAD)/manifest.log \
	  || { cat $(HANDOFF_BAD)/manifest.log; echo "manifest failed, but not on the changed abstract"; exit 1; }
	# an interface view that lost the register behind mat_data[5]
	mkdir -p $(HANDOFF_BAD)/spmspv_engine
	cp $(handoff_interface)_func.sdc $(handoff_interface)_SS.spef $(HANDOFF_BAD)/spmspv_engine/
	python3 tests/cases/handoff/interface_drop_register.py --netlist $(handoff_interface).v \
	  --cell 'u_load_demux.beat_data[5]$$_DFF_P_' --out $(HANDOFF_BAD)/spmspv_engine/spmspv_engine_interface.v
	@if $(call read_interface,SS,$(HANDOFF_BAD),$(HANDOFF_BAD)/read); then \
	  echo "read-back passed an interface view without the register behind mat_data[5]"; exit 1; fi
	@grep "^FAIL read back spmspv_engine interface" $(HANDOFF_BAD)/read/spmspv_engine_interface_SS.log | grep -q "mat_data\[5\]" \
	  || { tail -5 $(HANDOFF_BAD)/read/spmspv_engine_interface_SS.log; echo "read-back failed, but not on mat_data[5]"; exit 1; }
	@grep "^FAIL read back spmspv_engine interface" $(HANDOFF_BAD)/read/spmspv_engine_interface_SS.log
	@echo "hand-off read-back and manifest: failed on every bad input as they must"

# Each level's models are timed against the level flat, on sign-off's
# netlist and extraction, with the same port delays on both sides: the
# tile's budgets, and the engine's streaming budgets against clk_core_out.
# A model may read a port more optimistically than the flat session by at
# most MODEL_TOLERANCE (ps), derived in the views record. The slacks that
# no form carries are listed with their reasons in scripts/model_exclusions.txt.
MODEL_CHECK := $(HANDOFF_WORK)/models
MODEL_TOLERANCE ?= 4
MODEL_CORNERS := SS FF
model_clock = $(if $(filter shift,$(1)),clk_scan,clk_core)

# $(call port_slack,session,environment)
port_slack = $(call run_on_layout,scripts/port_slack.tcl,$(MODEL_CHECK)/$(1).log,\
  TIMER_SETTINGS=$(TIMER_SETTINGS) SLACK_OUT=$(MODEL_CHECK)/$(1).txt $(2))

# the offsets that a flat session measured, for the model's session
model_offsets = env $$(awk '$$1 == "offset" { printf "MODEL_OFFSET_%s=%s ", $$2, $$3 }' $(MODEL_CHECK)/$(1).txt)

# $(call tile_models,mode,corner,tile model,label)
define tile_models
$(call port_slack,tile_flat_$(1)_$(2),SLACK_MODE=$(1) SLACK_LEFS='$(TECH_LEF) $(HANDOFF_KIT_LEFS)' \
  SLACK_LIBS='$(call handoff_libs,$(2))' SLACK_NETLIST=$(handoff_tile)/spmspv_tile.v SLACK_TOP=spmspv_tile \
  SLACK_SPEF=$(handoff_tile)/spmspv_tile_$(2).spef SLACK_SDC='$(abspath $(TILE_SDC)) scripts/model_tile_flat.sdc' \
  SLACK_PORT_SDC=scripts/model_tile_ports.sdc SLACK_OFFSET_CLOCKS=$(call model_clock,$(1)) SDC_NO_DRIVER=1)
$(call port_slack,$(4)_$(1)_$(2),$(call model_offsets,tile_flat_$(1)_$(2)) SLACK_MODE=$(1) \
  SLACK_LEFS='$(TECH_LEF) $(handoff_tile)/spmspv_tile.lef' SLACK_LIBS=$(3) \
  SLACK_NETLIST=$(MODEL_CHECK)/spmspv_tile_model.v SLACK_TOP=spmspv_tile_model \
  SLACK_SDC=scripts/model_tile_model.sdc SLACK_PORT_SDC=scripts/model_tile_ports.sdc)

endef

# $(call engine_models,mode,corner)
define engine_models
$(call port_slack,engine_flat_$(1)_$(2),SLACK_MODE=$(1) \
  SLACK_LEFS='$(TECH_LEF) $(HANDOFF_ENGINE_MACRO_LEFS)' SLACK_LIBS='$(call handoff_engine_libs,$(2))' \
  SLACK_NETLIST=$(handoff_engine)/spmspv_engine.v SLACK_TOP=spmspv_engine SLACK_SPEF=$(handoff_engine)/spmspv_engine_$(2).spef \
  SLACK_SDC='$(abspath $(ENGINE_SDC)) scripts/model_engine_flat.sdc' SLACK_PORT_SDC=scripts/model_engine_ports.sdc \
  SLACK_OFFSET_CLOCKS='$(call model_clock,$(1)) clk_apb' SDC_NO_DRIVER=1)
$(call port_slack,engine_model_$(1)_$(2),$(call model_offsets,engine_flat_$(1)_$(2)) SLACK_MODE=$(1) \
  SLACK_LEFS='$(TECH_LEF) $(handoff_engine)/spmspv_engine.lef' SLACK_LIBS=$(handoff_engine)/spmspv_engine_$(1)_$(2).lib \
  SLACK_NETLIST=$(MODEL_CHECK)/spmspv_engine_model.v SLACK_TOP=spmspv_engine_model \
  SLACK_SDC=scripts/model_engine_model.sdc SLACK_PORT_SDC=scripts/model_engine_ports.sdc)
$(if $(filter func,$(1)),$(call port_slack,engine_view_$(1)_$(2),SLACK_MODE=$(1) \
  SLACK_LEFS='$(TECH_LEF) $(HANDOFF_KIT_LEFS) $(handoff_pll)/core_pll.lef' \
  SLACK_LIBS='$(call handoff_libs,$(2)) $(handoff_pll)/core_pll_$(2).lib' \
  SLACK_NETLIST=$(handoff_interface).v SLACK_TOP=spmspv_engine SLACK_SPEF=$(handoff_interface)_$(2).spef \
  SLACK_SDC=$(handoff_interface)_func.sdc))

endef

check-models:
	@$(call need,$(foreach corner,$(MODEL_CORNERS),$(handoff_tile)/spmspv_tile_$(corner).lib $(handoff_interface)_$(corner).spef \
	  $(foreach mode,$(HANDOFF_MODES),$(handoff_engine)/spmspv_engine_$(mode)_$(corner).lib)))
	rm -rf $(MODEL_CHECK)
	mkdir -p $(MODEL_CHECK)
	python3 scripts/model_wrapper.py --netlist $(handoff_tile)/spmspv_tile.v --top spmspv_tile --out $(MODEL_CHECK)/spmspv_tile_model.v
	python3 scripts/model_wrapper.py --netlist $(handoff_engine)/spmspv_engine.v --top spmspv_engine --out $(MODEL_CHECK)/spmspv_engine_model.v
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),\
	  $(call tile_models,$(mode),$(corner),$(handoff_tile)/spmspv_tile_$(corner).lib,tile_model)\
	  $(call engine_models,$(mode),$(corner))))
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(MODEL_CORNERS); do \
	  python3 scripts/compare_models.py --label tile-$$mode-$$corner --flat $(MODEL_CHECK)/tile_flat_$${mode}_$$corner.txt \
	    --model $(MODEL_CHECK)/tile_model_$${mode}_$$corner.txt:'*' --tolerance $(MODEL_TOLERANCE) \
	    --exclusions scripts/model_exclusions.txt > $(MODEL_CHECK)/tile-$$mode-$$corner.compare 2>&1 || status=1; \
	  views=""; if [ $$mode = func ]; then views="--model $(MODEL_CHECK)/engine_view_func_$$corner.txt:mat_*,vec_*,res_*,clk_core_out"; fi; \
	  python3 scripts/compare_models.py --label engine-$$mode-$$corner --flat $(MODEL_CHECK)/engine_flat_$${mode}_$$corner.txt \
	    $$views --model $(MODEL_CHECK)/engine_model_$${mode}_$$corner.txt:'*' --tolerance $(MODEL_TOLERANCE) \
	    --exclusions scripts/model_exclusions.txt > $(MODEL_CHECK)/engine-$$mode-$$corner.compare 2>&1 || status=1; \
	done; done; \
	grep -h "^model check\|^PASS\|^FAIL" $(MODEL_CHECK)/*.compare | head -60; \
	if [ $$status -ne 0 ]; then echo "model check: FAIL"; exit 1; fi; echo "model check: PASS at both levels"

# The comparison must fail on a tile model with one clock-to-output arc made
# faster than the tolerance allows, on a table with a line that it cannot
# read, and on a model session that lost a port.
MODEL_BAD := $(HANDOFF_WORK)/models-bad
MODEL_BAD_SHIFT_PS := 10

check-models-bad:
	@$(call need,$(MODEL_CHECK)/tile_flat_func_SS.txt $(MODEL_CHECK)/tile_model_func_SS.txt $(handoff_tile)/spmspv_tile_SS.lib)
	rm -rf $(MODEL_BAD)
	mkdir -p $(MODEL_BAD)
	python3 tests/cases/handoff/model_arc_moved.py --lib $(handoff_tile)/spmspv_tile_SS.lib --pin 'out_sum[7]' \
	  --shift -$(MODEL_BAD_SHIFT_PS) --out $(MODEL_BAD)/spmspv_tile_SS.lib
	cp $(MODEL_CHECK)/tile_flat_func_SS.txt $(MODEL_CHECK)/spmspv_tile_model.v $(MODEL_BAD)/
	$(MAKE) --no-print-directory MODEL_CHECK=$(MODEL_BAD) model-bad-session
	@if python3 scripts/compare_models.py --label tile-func-SS --flat $(MODEL_BAD)/tile_flat_func_SS.txt \
	  --model $(MODEL_BAD)/tile_model_moved_func_SS.txt:'*' --tolerance $(MODEL_TOLERANCE) \
	  --exclusions scripts/model_exclusions.txt > $(MODEL_BAD)/moved.compare 2>&1; then \
	  echo "model check passed a tile model with an arc moved by $(MODEL_BAD_SHIFT_PS) ps"; exit 1; fi
	@grep "^FAIL model check tile-func-SS: out_sum\[7\] setup" $(MODEL_BAD)/moved.compare \
	  || { cat $(MODEL_BAD)/moved.compare; echo "model check failed, but not on out_sum[7]"; exit 1; }

	sed '3a slack ld_valid setup clk_core ---' $(MODEL_CHECK)/tile_model_func_SS.txt > $(MODEL_BAD)/unparsed.txt
	@if python3 scripts/compare_models.py --label tile-func-SS --flat $(MODEL_CHECK)/tile_flat_func_SS.txt \
	  --model $(MODEL_BAD)/unparsed.txt:'*' --tolerance $(MODEL_TOLERANCE) \
	  --exclusions scripts/model_exclusions.txt > $(MODEL_BAD)/unparsed.compare 2>&1; then \
	  echo "model check passed a table with a line it cannot read"; exit 1; fi
	@grep "^FAIL model check: .* not parsed" $(MODEL_BAD)/unparsed.compare

	grep -v " ld_valid " $(MODEL_CHECK)/tile_model_func_SS.txt > $(MODEL_BAD)/lost_port.txt
	@if python3 scripts/compare_models.py --label tile-func-SS --flat $(MODEL_CHECK)/tile_flat_func_SS.txt \
	  --model $(MODEL_BAD)/lost_port.txt:'*' --tolerance $(MODEL_TOLERANCE) \
	  --exclusions scripts/model_exclusions.txt > $(MODEL_BAD)/lost_port.compare 2>&1; then \
	  echo "model check passed a model session without ld_valid"; exit 1; fi
	@grep "^FAIL model check tile-func-SS: ld_valid is missing" $(MODEL_BAD)/lost_port.compare
	@echo "model check: failed on every bad input as it must"

.PHONY: model-bad-session
model-bad-session:
	$(call port_slack,tile_model_moved_func_SS,$(call model_offsets,tile_flat_func_SS) SLACK_MODE=func \
	  SLACK_LEFS='$(TECH_LEF) $(handoff_tile)/spmspv_tile.lef' SLACK_LIBS=$(MODEL_CHECK)/spmspv_tile_SS.lib \
	  SLACK_NETLIST=$(MODEL_CHECK)/spmspv_tile_model.v SLACK_TOP=spmspv_tile_model \
	  SLACK_SDC=scripts/model_tile_model.sdc SLACK_PORT_SDC=scripts/model_tile_ports.sdc)
