HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work

# Runs whose layouts the views come from, as named in runs/, and the run
# that writes and reads the views. The manifest takes each run's commit from
# the run table.
HANDOFF_TILE_RUN ?= tile-signoff-12
HANDOFF_ENGINE_RUN ?= engine-signoff-10
HANDOFF_RUN ?= handoff-7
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

.PHONY: handoff handoff-views handoff-read handoff-manifest handoff-bad

handoff: handoff-views handoff-read handoff-manifest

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

# $(call engine_views,corner)
define engine_views
$(call run_on_layout,flow/handoff/engine_views.tcl,$(HANDOFF_WORK)/spmspv_engine_$(1)_views.log,\
  LIB_FILES='$(call handoff_engine_libs,$(1))' DESIGN_ODB=$(HANDOFF_ENGINE_RESULTS)/6_final.odb \
  DESIGN_SPEF=$(SIGNOFF_RUNS)/$(HANDOFF_ENGINE_SIGNOFF)/parasitics/$(1).spef DESIGN_SDC=$(abspath $(ENGINE_SDC)) SDC_NO_DRIVER=1 \
  VIEW_LIB=$(handoff_engine)/spmspv_engine_$(1).lib $(if $(filter SS,$(1)),VIEW_LEF=$(handoff_engine)/spmspv_engine.lef))
printf '%s\t%s\t%s\n' $(handoff_engine)/spmspv_engine_$(1).lib flow/handoff/engine_views.tcl $(HANDOFF_RUN) >> $(HANDOFF_WORK)/sources.txt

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

	# Engine timing models, one session a corner, with the abstract from the
	# slow one. Each reads the tile's model and extraction of its own corner.
	$(foreach corner,$(HANDOFF_CORNERS),$(call engine_views,$(corner)))
	printf '%s\t%s\t%s\n' $(handoff_engine)/spmspv_engine.lef flow/handoff/engine_views.tcl $(HANDOFF_RUN) >> $(HANDOFF_WORK)/sources.txt
	grep -h "^engine abstract" $(HANDOFF_WORK)/spmspv_engine_SS_views.log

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
read_views = $(call layout_script,flow/handoff/read_views.tcl,$(4)/$(1)_views.log,\
  TECH_LEF=$(TECH_LEF) MACRO_LEFS='$(2)' VIEW_TOP=$(1) VIEW_LEF=$(3)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),VIEW_LIB_$(corner)=$(3)/$(1)/$(1)_$(corner).lib))

# $(call read_gds,level,merged cells,views folder,log folder) returns the reader's status
read_gds = klayout -zz -r flow/handoff/read_gds.py -rd gds=$(3)/$(1)/$(1).gds -rd top=$(1) -rd merged=$(2) \
  > $(4)/$(1)_gds.log 2>&1

HANDOFF_ENGINE_MACRO_LEFS = $(HANDOFF_KIT_LEFS) $(handoff_tile)/spmspv_tile.lef $(handoff_pll)/core_pll.lef

handoff-read:
	rm -rf $(HANDOFF_READ)
	mkdir -p $(HANDOFF_READ)
	$(call read_gds,spmspv_tile,,$(HANDOFF),$(HANDOFF_READ)) || { cat $(HANDOFF_READ)/spmspv_tile_gds.log; exit 1; }
	$(call read_gds,spmspv_engine,spmspv_tile,$(HANDOFF),$(HANDOFF_READ)) || { cat $(HANDOFF_READ)/spmspv_engine_gds.log; exit 1; }
	$(call read_views,spmspv_tile,$(HANDOFF_KIT_LEFS),$(HANDOFF),$(HANDOFF_READ)) || { tail -20 $(HANDOFF_READ)/spmspv_tile_views.log; exit 1; }
	$(call read_views,spmspv_engine,$(HANDOFF_ENGINE_MACRO_LEFS),$(HANDOFF),$(HANDOFF_READ)) || { tail -20 $(HANDOFF_READ)/spmspv_engine_views.log; exit 1; }
	$(call read_views,core_pll,,$(HANDOFF),$(HANDOFF_READ)) || { tail -20 $(HANDOFF_READ)/core_pll_views.log; exit 1; }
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
	@echo "hand-off read-back and manifest: failed on every bad input as they must"
