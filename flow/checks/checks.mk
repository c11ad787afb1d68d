include tools/checks.mk

CHECKS := $(BUILD)/checks
SIGNOFF_RUNS ?= $(BUILD)/signoff

# The checks read the sign-off runs' netlists, parasitics and layout. With
# CHECK_STAGE=placed or cts they read the databases after placement or after
# the clock tree instead, with parasitics estimated from the placement, which
# serves to develop the checks but signs off nothing. Placed clocks are ideal.
CHECK_STAGE ?= final
CHECK_ENGINE_RUN ?= spmspv_engine

ifeq ($(CHECK_STAGE),final)
CHECK_TILE_NETLIST = $(SIGNOFF_RUNS)/spmspv_tile/layout/final.v
CHECK_ENGINE_NETLIST = $(SIGNOFF_RUNS)/$(CHECK_ENGINE_RUN)/layout/final.v
CHECK_TILE_SPEF_SS = $(SIGNOFF_RUNS)/spmspv_tile/parasitics/SS.spef
CHECK_TILE_SPEF_FF = $(SIGNOFF_RUNS)/spmspv_tile/parasitics/FF.spef
CHECK_ENGINE_SPEF_SS = $(SIGNOFF_RUNS)/$(CHECK_ENGINE_RUN)/parasitics/SS.spef
CHECK_ENGINE_SPEF_FF = $(SIGNOFF_RUNS)/$(CHECK_ENGINE_RUN)/parasitics/FF.spef
CHECK_ENGINE_DEF = $(SIGNOFF_RUNS)/$(CHECK_ENGINE_RUN)/layout/final.def
CHECK_CLOCK_TREE = 1
else ifneq ($(filter placed cts,$(CHECK_STAGE)),)
CHECK_TILE_NETLIST = $(CHECKS)/$(CHECK_STAGE)/spmspv_tile/final.v
CHECK_ENGINE_NETLIST = $(CHECKS)/$(CHECK_STAGE)/spmspv_engine/final.v
CHECK_TILE_SPEF_SS = $(CHECKS)/$(CHECK_STAGE)/spmspv_tile/estimated.spef
CHECK_TILE_SPEF_FF = $(CHECK_TILE_SPEF_SS)
CHECK_ENGINE_SPEF_SS = $(CHECKS)/$(CHECK_STAGE)/spmspv_engine/estimated.spef
CHECK_ENGINE_SPEF_FF = $(CHECK_ENGINE_SPEF_SS)
CHECK_ENGINE_DEF = $(CHECK_ENGINE_PLACED_DEF)
CHECK_CLOCK_TREE = $(if $(filter cts,$(CHECK_STAGE)),1,0)
else
$(error CHECK_STAGE must be final, placed or cts)
endif

STAGE_DATABASE := $(if $(filter cts,$(CHECK_STAGE)),4_cts,3_place)
CHECK_TILE_PLACED_ODB ?= $(TILE_RESULTS)/$(STAGE_DATABASE).odb
CHECK_ENGINE_PLACED_ODB ?= $(ENGINE_RESULTS)/$(STAGE_DATABASE).odb
CHECK_ENGINE_PLACED_DEF ?= $(ENGINE_RESULTS)/$(STAGE_DATABASE).odb.def
CHECK_TILE_FLOORPLAN_DEF ?= $(TILE_RESULTS)/2_floorplan.def

# results of each stage are kept apart, so that none reads another stage's logs
CHECK_OUT ?= $(CHECKS)/$(CHECK_STAGE)
CHECK_MACRO_LEFS = $(ENGINE_TILE_LEF) $(ENGINE_PLL_LEF)

# $(call need,files) fails on the first file that is missing
need = for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done

.PHONY: checks checks-bad check-inputs placed-views check-flat-timing check-clock check-pll \
        check-utilization check-scan check-xcheck check-column-queue check-flat-timing-bad \
        check-clock-bad check-pll-bad check-utilization-bad check-scan-bad check-xcheck-bad \
        check-column-queue-bad check-outline check-outline-bad check-tile-budgets check-tile-budgets-bad signoff

CHECK_TARGETS := check-flat-timing check-clock check-pll check-utilization check-scan check-xcheck \
  check-column-queue check-outline check-tile-budgets

# $(call run_all,targets) runs every target, one after the other, and fails
# at the end if any failed
run_all = status=0; for target in $(1); do echo "== $$target"; \
  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; done; \
  if [ $$status -ne 0 ]; then echo "failed:$$failed"; fi; exit $$status

# The PLL check reads the flat timing logs, so the checks run in this order.
checks:
	@$(call run_all,$(CHECK_TARGETS))

# every check seen to fail on its bad input
checks-bad:
	@$(call run_all,$(addsuffix -bad,$(CHECK_TARGETS)))

# Both levels built to GDS, the sign-off of the tile and of the engine, then
# the project's own checks on the final views. Every run goes on when an
# earlier one fails, so that every figure is seen, but for the engine's
# layout, which needs the tile's views. SIGNOFF_FLAGS adds flags to every
# sign-off run.
# The tile's views follow from the stage and extraction that exist when make
# reads this file, so the engine is built by a second make once the tile is
# routed and signed off: in an empty build folder the engine otherwise read
# views of the placed tile, whose clock pin carried no tree latency (3.7 ns
# of insertion), or of the router's extraction.
signoff:
	$(MAKE) --no-print-directory gds-tile
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory views-tile gds-engine || exit 1; \
	$(MAKE) --no-print-directory signoff-engine || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final || status=1; \
	exit $$status

# The release bars on the build that make signoff leaves, each level in a
# folder of its own. A release run cannot write the run record, so it
# follows the recorded runs.
.PHONY: release
release:
	@$(call need,$(BUILD)/signoff/spmspv_tile/report.json $(BUILD)/signoff/spmspv_engine/report.json)
	signoff run signoff/spmspv_tile.toml --release -j $(THREADS) --out $(BUILD)/release/spmspv_tile
	signoff run signoff/spmspv_engine.toml --release -j $(THREADS) --out $(BUILD)/release/spmspv_engine

STAGE_VIEWS := $(if $(filter final,$(CHECK_STAGE)),,placed-views)

check-inputs: $(STAGE_VIEWS)
	@$(call need,$(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST) $(CHECK_TILE_SPEF_SS) $(CHECK_TILE_SPEF_FF) \
	  $(CHECK_ENGINE_SPEF_SS) $(CHECK_ENGINE_SPEF_FF))
	@echo "checks read the $(CHECK_STAGE) views"

# each view is written again only when its database is newer
placed-views:
	@$(call need,$(CHECK_TILE_PLACED_ODB) $(CHECK_ENGINE_PLACED_ODB))
	@mkdir -p $(CHECK_OUT)/spmspv_tile $(CHECK_OUT)/spmspv_engine
	@if [ ! -s $(CHECK_TILE_SPEF_SS) -o $(CHECK_TILE_PLACED_ODB) -nt $(CHECK_TILE_SPEF_SS) ]; then \
	  $(call run_on_layout,scripts/placed_views.tcl,$(CHECK_OUT)/spmspv_tile/views.log,\
	    LIB_FILES='$(SS_CELL_LIBS) $(SRAM_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_ODB=$(CHECK_TILE_PLACED_ODB) \
	    VIEW_NETLIST=$(CHECK_TILE_NETLIST) VIEW_SPEF=$(CHECK_TILE_SPEF_SS)); fi
	@if [ ! -s $(CHECK_ENGINE_SPEF_SS) -o $(CHECK_ENGINE_PLACED_ODB) -nt $(CHECK_ENGINE_SPEF_SS) ]; then \
	  $(call run_on_layout,scripts/placed_views.tcl,$(CHECK_OUT)/spmspv_engine/views.log,\
	    LIB_FILES='$(SS_CELL_LIBS) $(SRAM_LIBS) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB)' PLATFORM_DIR=$(PLATFORM_DIR) \
	    DESIGN_ODB=$(CHECK_ENGINE_PLACED_ODB) VIEW_NETLIST=$(CHECK_ENGINE_NETLIST) VIEW_SPEF=$(CHECK_ENGINE_SPEF_SS)); fi

# flat timing, one session for each mode and corner
FLAT_SESSIONS := func-SS shift-SS func-FF shift-FF
flat_libs_SS = $(SS_CELL_LIBS) $(SRAM_LIBS) views/core_pll_SS.lib
flat_libs_FF = $(FF_CELL_LIBS) $(SRAM_LIBS) views/core_pll_FF.lib

# $(call flat_session,script,log folder,mode,corner,tile netlist,engine netlist[,tile spef])
define flat_session
mkdir -p $(2) && $(call layout_script,$(1),$(2)/$(3)-$(4).log,FLAT_LIBS='$(flat_libs_$(4))' \
  TILE_NETLIST=$(5) ENGINE_NETLIST=$(6) TILE_SPEF=$(or $(7),$(CHECK_TILE_SPEF_$(4))) ENGINE_SPEF=$(CHECK_ENGINE_SPEF_$(4)) \
  ENGINE_SDC=$(ENGINE_SDC) TIMER_SETTINGS=$(TIMER_SETTINGS) SIGNOFF_MODE=$(3) FLAT_CORNER=$(4) CLOCK_TREE_BUILT=$(CHECK_CLOCK_TREE) \
  FLAT_PATHS=$(2)/$(3)-$(4).paths)
endef

# $(call show_verdict,log,first line of the verdict)
# prints the verdict, or the end of the log where the script stopped early
show_verdict = if grep -q "^$(2)" $(1); then sed -n '/^$(2)/,$$p' $(1) | grep -v -E "^(\[WARNING|wrote )"; else tail -20 $(1); fi

check-flat-timing: check-inputs
	@status=0; \
	$(foreach session,$(FLAT_SESSIONS),\
	  $(call flat_session,scripts/flat_timing.tcl,$(CHECK_OUT)/flat,$(firstword $(subst -, ,$(session))),$(lastword $(subst -, ,$(session))),$(CHECK_TILE_NETLIST),$(CHECK_ENGINE_NETLIST)) || status=1; \
	  $(call show_verdict,$(CHECK_OUT)/flat/$(session).log,parasitics); )\
	exit $$status

check-flat-timing-bad: check-inputs
	mkdir -p $(CHECK_OUT)/bad/dropped
	tclsh tests/cases/checks/tile_input_detour.tcl $(CHECK_TILE_NETLIST) $(CHECK_OUT)/bad/tile_detour.v
	@if $(call flat_session,scripts/flat_timing.tcl,$(CHECK_OUT)/bad,func,SS,$(CHECK_OUT)/bad/tile_detour.v,$(CHECK_ENGINE_NETLIST)); then \
	  echo "flat timing passed a tile with an 80-buffer input detour"; exit 1; fi
	@grep -E "^(FAIL|  u_tile_[0-7] (setup|hold) boundary input)" $(CHECK_OUT)/bad/func-SS.log
	@grep -q "boundary input: .*u_fetch.in_valid" $(CHECK_OUT)/bad/func-SS.log \
	  || { echo "flat timing failed, but not on the detoured input"; exit 1; }
	@echo "flat timing: failed on the bad input as it must"
	tclsh tests/cases/checks/tile_spef_drop_net.tcl $(CHECK_TILE_SPEF_SS) $(CHECK_OUT)/bad/dropped/tile.spef
	@if $(call flat_session,scripts/flat_timing.tcl,$(CHECK_OUT)/bad/dropped,func,SS,$(CHECK_TILE_NETLIST),$(CHECK_ENGINE_NETLIST),$(CHECK_OUT)/bad/dropped/tile.spef); then \
	  echo "flat timing passed a tile SPEF without two of its nets"; exit 1; fi
	@grep -E "^(parasitics|  tile pins|  no parasitics on a loaded net|  no wire to a load|FAIL)" $(CHECK_OUT)/bad/dropped/func-SS.log
	@test $$(grep -c "^  no parasitics on a loaded net: u_tile_" $(CHECK_OUT)/bad/dropped/func-SS.log) -eq 8 \
	  || { echo "flat timing failed, but not on the dropped inner net in each tile"; exit 1; }
	@test $$(grep -c "^  no wire to a load across a tile pin: u_tile_" $(CHECK_OUT)/bad/dropped/func-SS.log) -ge 8 \
	  || { echo "flat timing failed, but not on the dropped pin net in each tile"; exit 1; }
	@echo "flat timing: failed on the dropped nets as it must"

# insertion and skew from the PLL output, slow and fast corners
check-clock: check-inputs
	@status=0; \
	$(foreach corner,SS FF,\
	  $(call flat_session,scripts/clock_insertion.tcl,$(CHECK_OUT)/clock,func,$(corner),$(CHECK_TILE_NETLIST),$(CHECK_ENGINE_NETLIST)) || status=1; \
	  $(call show_verdict,$(CHECK_OUT)/clock/func-$(corner).log,clock insertion); )\
	exit $$status

check-clock-bad: check-inputs
	mkdir -p $(CHECK_OUT)/bad
	tclsh tests/cases/checks/tile_unclocked.tcl $(CHECK_ENGINE_NETLIST) $(CHECK_OUT)/bad/engine_unclocked.v
	@if $(call flat_session,scripts/clock_insertion.tcl,$(CHECK_OUT)/bad/clock,func,SS,$(CHECK_TILE_NETLIST),$(CHECK_OUT)/bad/engine_unclocked.v); then \
	  echo "clock check passed an engine with u_tile_5 unclocked"; exit 1; fi
	@grep "registers found in 7 tiles" $(CHECK_OUT)/bad/clock/func-SS.log \
	  || { tail -5 $(CHECK_OUT)/bad/clock/func-SS.log; echo "clock check failed, but not on the unclocked tile"; exit 1; }
	@echo "clock check: failed on the bad input as it must"

# The top's side of every tile pin against the tile's own port figures,
# read from the constraints as the tile's sign-off wrote them for each mode
# and corner: the -max figures at SS, the -min figures at FF.
check-tile-budgets check-tile-budgets-bad: export TILE_TIMING = $(SIGNOFF_RUNS)/spmspv_tile/timing
TILE_FIGURES = $(foreach session,$(FLAT_SESSIONS),$(SIGNOFF_RUNS)/spmspv_tile/timing/$(subst -,/,$(session))/effective.sdc)

# $(call budget_session,log folder,session,engine netlist)
budget_session = $(call flat_session,scripts/tile_budgets.tcl,$(1),$(firstword $(subst -, ,$(2))),$(lastword $(subst -, ,$(2))),$(CHECK_TILE_NETLIST),$(3))

check-tile-budgets: check-inputs
	@$(call need,$(TILE_FIGURES))
	@status=0; \
	$(foreach session,$(FLAT_SESSIONS),\
	  $(call budget_session,$(CHECK_OUT)/budgets,$(session),$(CHECK_ENGINE_NETLIST)) || status=1; \
	  $(call show_verdict,$(CHECK_OUT)/budgets/$(session).log,tile budgets); )\
	exit $$status

# $(call budget_worst,log,tile,direction,over or under,pin as a pattern)
# fails unless the pin is the worst of its tile and direction, beyond its
# figure
budget_worst = grep -A2 "^  $(2) " $(1) | grep -q -E "^    $(3) +[0-9]+ pins, +[1-9][0-9]* $(4), worst -?[0-9.]+/-?[0-9.]+ $(2)/$(5)(,|$$)" \
  || { echo "tile budget check failed, but not on $(5) of $(2)"; exit 1; }

# $(call budget_new,folder,session,pins)
# Fails unless the pins beyond their figures on the damaged netlist, less
# those beyond on the sign-off netlist, are exactly these, in ASCII order.
budget_new = test "$$(LC_ALL=C comm -13 $(BAD_BUDGETS)/good/$(2).paths $(1)/$(2).paths | tr '\n' ' ')" = "$(3) " \
  || { echo "tile budget check failed on other pins than $(3):"; LC_ALL=C comm -13 $(BAD_BUDGETS)/good/$(2).paths $(1)/$(2).paths; exit 1; }

# Three engine netlists, each damaged on one side: u_tile_2 reaches
# bc_valid and leaves out_end through 40 buffers (max at SS), u_tile_5
# takes ld_valid from a register on the PLL output and the register that
# takes out_end of u_tile_6 is clocked through 30 buffers (min at FF), and
# u_tile_4 reaches scan_in[0] through 220 buffers, about 6 ns (shift at SS).
# Each is compared with the sign-off netlist in the same session. Then the
# tile's figures with one line that cannot be read and one port without its
# -min figure.
BAD_BUDGETS = $(CHECK_OUT)/bad/budgets
check-tile-budgets-bad: check-inputs
	@$(call need,$(TILE_FIGURES))
	rm -rf $(BAD_BUDGETS)
	mkdir -p $(BAD_BUDGETS)/good $(BAD_BUDGETS)/max $(BAD_BUDGETS)/min $(BAD_BUDGETS)/scan $(BAD_BUDGETS)/figures
	@$(foreach session,func-SS func-FF shift-SS,\
	  $(call budget_session,$(BAD_BUDGETS)/good,$(session),$(CHECK_ENGINE_NETLIST)); \
	  test -f $(BAD_BUDGETS)/good/$(session).paths || { tail -20 $(BAD_BUDGETS)/good/$(session).log; exit 1; }; )true
	tclsh tests/cases/checks/tile_pin_detour.tcl $(CHECK_ENGINE_NETLIST) $(BAD_BUDGETS)/max/engine.v u_tile_2 40 bc_valid input out_end output
	@if $(call budget_session,$(BAD_BUDGETS)/max,func-SS,$(BAD_BUDGETS)/max/engine.v); then \
	  echo "tile budget check passed two tile pins behind 40 buffers"; exit 1; fi
	@grep -E "^FAIL" $(BAD_BUDGETS)/max/func-SS.log; grep -A2 "^  u_tile_2 " $(BAD_BUDGETS)/max/func-SS.log
	@$(call budget_worst,$(BAD_BUDGETS)/max/func-SS.log,u_tile_2,input,over,bc_valid)
	@$(call budget_worst,$(BAD_BUDGETS)/max/func-SS.log,u_tile_2,output,over,out_end)
	@$(call budget_new,$(BAD_BUDGETS)/max,func-SS,u_tile_2/bc_valid u_tile_2/out_end)
	tclsh tests/cases/checks/tile_launch_early.tcl $(CHECK_ENGINE_NETLIST) $(BAD_BUDGETS)/min/early.v u_tile_5 ld_valid
	tclsh tests/cases/checks/tile_capture_late.tcl $(BAD_BUDGETS)/min/early.v $(BAD_BUDGETS)/min/engine.v u_tile_6 out_end 30
	@if $(call budget_session,$(BAD_BUDGETS)/min,func-FF,$(BAD_BUDGETS)/min/engine.v); then \
	  echo "tile budget check passed an input launched at the clock root and an output captured late"; exit 1; fi
	@grep -E "^FAIL" $(BAD_BUDGETS)/min/func-FF.log; grep -E "^  under: u_tile_(5/ld_valid|6/out_end) " $(BAD_BUDGETS)/min/func-FF.log
	@$(call budget_worst,$(BAD_BUDGETS)/min/func-FF.log,u_tile_5,input,under,ld_valid)
	@$(call budget_worst,$(BAD_BUDGETS)/min/func-FF.log,u_tile_6,output,under,out_end)
	@$(call budget_new,$(BAD_BUDGETS)/min,func-FF,u_tile_5/ld_valid u_tile_6/out_end)
	tclsh tests/cases/checks/tile_pin_detour.tcl $(CHECK_ENGINE_NETLIST) $(BAD_BUDGETS)/scan/engine.v u_tile_4 220 'scan_in[0]' input
	@if $(call budget_session,$(BAD_BUDGETS)/scan,shift-SS,$(BAD_BUDGETS)/scan/engine.v); then \
	  echo "tile budget check passed a scan input behind 220 buffers"; exit 1; fi
	@grep -E "^(FAIL|  over: )" $(BAD_BUDGETS)/scan/shift-SS.log
	@$(call budget_worst,$(BAD_BUDGETS)/scan/shift-SS.log,u_tile_4,input,over,scan_in\[0\])
	@$(call budget_new,$(BAD_BUDGETS)/scan,shift-SS,u_tile_4/scan_in[0])
	tclsh tests/cases/checks/tile_figures_damage.tcl $(TILE_TIMING) $(BAD_BUDGETS)/figures/timing func/FF ld_mem 'out_row[3]'
	@if export TILE_TIMING=$(BAD_BUDGETS)/figures/timing; $(call budget_session,$(BAD_BUDGETS)/figures,func-FF,$(CHECK_ENGINE_NETLIST)); then \
	  echo "tile budget check passed figures with an unreadable line and a port without its -min figure"; exit 1; fi
	@grep -E "^(FAIL|  (unreadable|figure missing))" $(BAD_BUDGETS)/figures/func-FF.log
	@grep -q -E "^  unreadable line [0-9]+: .*\{ld_mem\}" $(BAD_BUDGETS)/figures/func-FF.log \
	  || { echo "tile budget check did not name the unreadable line of ld_mem"; exit 1; }
	@grep -q -F "  figure missing: out_row[3], no -min figure" $(BAD_BUDGETS)/figures/func-FF.log \
	  || { echo "tile budget check did not name out_row[3] without its -min figure"; exit 1; }
	@echo "tile budget check: failed on every bad input as it must"

# pll keep-out and supply on the layout, interface timing from the flat run
pll_check = $(call layout_script,scripts/pll_keepout.tcl,$(2),PLATFORM_DIR=$(PLATFORM_DIR) \
  MACRO_LEFS='$(CHECK_MACRO_LEFS)' DESIGN_DEF=$(1))

check-pll:
	@$(call need,$(CHECK_ENGINE_DEF) $(foreach session,$(FLAT_SESSIONS),$(CHECK_OUT)/flat/$(session).log))
	@for session in $(FLAT_SESSIONS); do test $(CHECK_OUT)/flat/$$session.log -nt $(CHECK_ENGINE_NETLIST) \
	  || { echo "flat timing log $$session is older than the engine netlist: run check-flat-timing first"; exit 1; }; done
	@mkdir -p $(CHECK_OUT)/pll
	@status=0; \
	$(call pll_check,$(CHECK_ENGINE_DEF),$(CHECK_OUT)/pll/keepout.log) || status=1; \
	grep -E "^(PASS|FAIL|pll|  )" $(CHECK_OUT)/pll/keepout.log || tail -20 $(CHECK_OUT)/pll/keepout.log; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(CHECK_OUT)/flat/$$session.log; \
	  sed -n '/^pll /,/^\(PASS\|FAIL\) pll interface/p' $$log; \
	  grep -q "^PASS pll interface" $$log || status=1; \
	done; \
	exit $$status

check-pll-bad:
	@$(call need,$(CHECK_ENGINE_DEF))
	mkdir -p $(CHECK_OUT)/bad
	$(call run_on_layout,tests/cases/checks/pll_intrusion.tcl,$(CHECK_OUT)/bad/pll_intrusion.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(CHECK_MACRO_LEFS)' DESIGN_DEF=$(CHECK_ENGINE_DEF) \
	  DAMAGED_DEF=$(CHECK_OUT)/bad/engine_pll.def)
	@if $(call pll_check,$(CHECK_OUT)/bad/engine_pll.def,$(CHECK_OUT)/bad/pll_keepout.log); then \
	  echo "pll check passed a damaged layout"; exit 1; fi
	@grep -E "^(FAIL|PASS)" $(CHECK_OUT)/bad/pll_keepout.log
	@for item in cells wires grid "supply VSS_PLL"; do \
	  grep -q "^FAIL pll $$item" $(CHECK_OUT)/bad/pll_keepout.log || { echo "pll check missed the damage: $$item"; exit 1; }; \
	done
	@echo "pll check: failed on the bad input as it must"

# slvt share of both levels, tile utilization at the floorplan
utilization_check = $(call layout_script,scripts/utilization.tcl,$(2),PLATFORM_DIR=$(PLATFORM_DIR) \
  TILE_NETLIST=$(1) ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) TILE_FLOORPLAN_DEF=$(or $(3),$(CHECK_TILE_FLOORPLAN_DEF)))

check-utilization: $(STAGE_VIEWS)
	@$(call need,$(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST) $(CHECK_TILE_FLOORPLAN_DEF))
	@mkdir -p $(CHECK_OUT)/utilization
	@$(call utilization_check,$(CHECK_TILE_NETLIST),$(CHECK_OUT)/utilization/check.log); status=$$?; \
	grep -E "^(PASS|FAIL|utilization)" $(CHECK_OUT)/utilization/check.log || tail -20 $(CHECK_OUT)/utilization/check.log; \
	exit $$status

check-utilization-bad: $(STAGE_VIEWS)
	@$(call need,$(CHECK_TILE_NETLIST) $(CHECK_ENGINE_NETLIST) $(CHECK_TILE_FLOORPLAN_DEF))
	@mkdir -p $(CHECK_OUT)/bad
	@if $(call utilization_check,tests/cases/checks/slvt_heavy.v,$(CHECK_OUT)/bad/utilization.log); then \
	  echo "utilization check passed a netlist with 40% SLVT"; exit 1; fi
	@grep "^FAIL slvt tile" $(CHECK_OUT)/bad/utilization.log \
	  || { tail -10 $(CHECK_OUT)/bad/utilization.log; echo "utilization check failed, but not on SLVT"; exit 1; }
	@python3 tests/cases/checks/rows_cut.py $(CHECK_TILE_FLOORPLAN_DEF) $(CHECK_OUT)/bad/rows_cut.def
	@if $(call utilization_check,$(CHECK_TILE_NETLIST),$(CHECK_OUT)/bad/utilization_rows.log,$(CHECK_OUT)/bad/rows_cut.def); then \
	  echo "utilization check passed a floorplan three rows short"; exit 1; fi
	@grep "^FAIL utilization tile" $(CHECK_OUT)/bad/utilization_rows.log \
	  || { tail -10 $(CHECK_OUT)/bad/utilization_rows.log; echo "utilization check failed, but not on utilization"; exit 1; }
	@echo "utilization check: failed on both bad inputs as it must"

# Scan shift and capture through every chain of the engine. SCAN_LEVEL=tile
# runs the tile's four chains alone. Each capture is compared with the
# synthesized netlist, loaded with the same state and clocked once.
SCAN_LEVEL ?= engine
ASAP7_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CHECK_TILE_CHAINS ?= $(TILE_RESULTS)/scan_chains.txt
CHECK_ENGINE_CHAINS ?= $(ENGINE_RESULTS)/scan_chains.txt
CHECK_TILE_PLACED_NETLIST ?= $(TILE_RESULTS)/3_place.v
CHECK_TILE_REFERENCE ?= $(TILE_RESULTS)/1_2_yosys.v
CHECK_ENGINE_REFERENCE ?= $(ENGINE_RESULTS)/1_2_yosys.v
CHECK_TILE_SCAN_NETLIST = $(if $(filter final,$(CHECK_STAGE)),$(CHECK_TILE_NETLIST),$(CHECK_TILE_PLACED_NETLIST))
CHECK_ENGINE_SCAN_NETLIST = $(CHECK_ENGINE_NETLIST)
scan_engine = $(filter engine,$(SCAN_LEVEL))
scan_netlists = $(if $(scan_engine),$(CHECK_TILE_SCAN_NETLIST) $(CHECK_ENGINE_SCAN_NETLIST),$(CHECK_TILE_SCAN_NETLIST))
scan_references = $(if $(scan_engine),$(CHECK_TILE_REFERENCE) $(CHECK_ENGINE_REFERENCE),$(CHECK_TILE_REFERENCE))
scan_chains = $(if $(scan_engine),$(CHECK_ENGINE_CHAINS),$(CHECK_TILE_CHAINS))
scan_arguments = +chains=$(scan_chains) $(if $(scan_engine),+tile_chains=$(CHECK_TILE_CHAINS))
scan_inputs = $(scan_netlists) $(scan_references) $(scan_chains) $(if $(scan_engine),$(CHECK_TILE_CHAINS))
SCAN_REFERENCE = $(CHECK_OUT)/scan_reference/reference.v

# The kit has cell models for RVT alone. The LVT and SLVT cells behave the
# same, so run-time copies are renamed, without the primitives that the RVT
# models already define.
$(CHECKS)/cells/cells_%.v: $(ASAP7_CELL_MODELS)
	mkdir -p $(dir $@)
	cat $^ | sed '/^primitive/,/^endprimitive/d' | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# The reference is a copy of the synthesized netlists with its modules
# renamed, so that it can sit beside the netlist under test, and with a
# flop model whose state the testbench can set.
define scan_reference
mkdir -p $(dir $(SCAN_REFERENCE)) && sed -E \
  -e 's/^module (spmspv_[a-z_]+)/module reference_\1/' \
  -e 's/^( +)(spmspv_[a-z_]+) /\1reference_\2 /' \
  -e 's/^( +)DFFHQNx[0-9]_ASAP7_75t_(R|L|SL) /\1scan_reference_flop /' \
  $(scan_references) > $(SCAN_REFERENCE)
endef

# $(call scan_files,folder,netlists) writes the file lists of the shift
# run on the netlists and of the capture run on the reference
define scan_files
mkdir -p $(1) && { for model in $(ASAP7_CELL_MODELS) $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v; do echo "-v $$model"; done; \
  ls models/*.sv; $(if $(scan_engine),echo +define+SCAN_ENGINE;) } > $(1)/common.f && \
  { cat $(1)/common.f; echo $(2) tests/scan/scan_shift_tb.sv; } > $(1)/shift.f && \
  { cat $(1)/common.f; echo tests/scan/scan_reference_pkg.sv tests/scan/scan_reference_flop.sv; \
    echo $(SCAN_REFERENCE) tests/scan/scan_capture_tb.sv; } > $(1)/capture.f
endef

# $(call scan_run,folder) runs the shift and then the capture comparison,
# and fails if either fails
define scan_run
status=0; rm -f $(1)/captures.txt; \
$(call simulate_netlist,scan_shift_tb,$(1)/shift.f,$(1)/shift.log,$(scan_arguments) +captures=$(1)/captures.txt) || status=1; \
grep -E "^(scan:|ERROR|FATAL)" $(1)/shift.log || tail -20 $(1)/shift.log; \
if [ -s $(1)/captures.txt ]; then \
  $(call simulate_netlist,scan_capture_tb,$(1)/capture.f,$(1)/capture.log,+captures=$(1)/captures.txt) || status=1; \
  grep -E "^(scan:|ERROR|FATAL)" $(1)/capture.log || tail -20 $(1)/capture.log; \
else echo "scan: the shift run wrote no captures"; status=1; fi; \
test $$status -eq 0
endef

check-scan: $(STAGE_VIEWS) $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	@$(call need,$(scan_inputs))
	@$(scan_reference)
	@$(call scan_files,$(CHECK_OUT)/scan,$(scan_netlists))
	@$(call scan_run,$(CHECK_OUT)/scan); status=$$?; \
	echo "scan check: $(SCAN_LEVEL) level, $(CHECK_STAGE) netlist"; exit $$status

# Two bad netlists: chain 1 cut in the middle, and the core's first reset
# register loading 0 in every capture.
SCAN_RESET_REGISTER = $(if $(scan_engine),spine_rst_n$$_DFF_P_,reset_n$$_DFF_P_)
scan_bad_netlist = $(if $(scan_engine),$(CHECK_ENGINE_SCAN_NETLIST),$(CHECK_TILE_SCAN_NETLIST))
scan_bad_other = $(if $(scan_engine),$(CHECK_TILE_SCAN_NETLIST))

check-scan-bad: $(STAGE_VIEWS) $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
	@$(call need,$(scan_inputs))
	@rm -rf $(CHECK_OUT)/bad/scan $(CHECK_OUT)/bad/scan_reset
	@mkdir -p $(CHECK_OUT)/bad/scan $(CHECK_OUT)/bad/scan_reset
	@$(scan_reference)
	tclsh tests/cases/checks/scan_cut_link.tcl $(scan_bad_netlist) $(scan_chains) $(CHECK_OUT)/bad/scan/cut.v
	@$(call scan_files,$(CHECK_OUT)/bad/scan,$(scan_bad_other) $(CHECK_OUT)/bad/scan/cut.v)
	@if $(call scan_run,$(CHECK_OUT)/bad/scan); then echo "scan check passed a netlist with a cut chain"; exit 1; fi
	@grep -q -E "^scan: chain 1, .*, [1-9][0-9]* shift errors" $(CHECK_OUT)/bad/scan/shift.log \
	  || { echo "scan check failed, but not on chain 1"; exit 1; }
	tclsh tests/cases/checks/scan_reset_held.tcl $(scan_bad_netlist) '$(SCAN_RESET_REGISTER)' $(CHECK_OUT)/bad/scan_reset/held.v
	@$(call scan_files,$(CHECK_OUT)/bad/scan_reset,$(scan_bad_other) $(CHECK_OUT)/bad/scan_reset/held.v)
	@if $(call scan_run,$(CHECK_OUT)/bad/scan_reset); then \
	  echo "scan check passed a netlist whose core reset holds in capture"; exit 1; fi
	@grep -q -F 'scan: mismatch $(SCAN_RESET_REGISTER) captured 0 with rst_n released' $(CHECK_OUT)/bad/scan_reset/capture.log \
	  || { echo "scan check failed, but not on the held reset register"; exit 1; }
	@echo "scan check: failed on both bad inputs as it must"

# four-state run of the engine RTL from all unknown, through reset and traffic
XCHECK_RTL ?= rtl
XCHECK_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# $(call xcheck_files,folder,rtl folder)
define xcheck_files
mkdir -p $(1) && { for source in $(filter-out rtl/core_pll.sv,$(ENGINE_SOURCES)); do echo $$source; done | sed 's|^rtl/|$(2)/|'; \
  ls models/*.sv; for model in $(XCHECK_MODELS); do echo "-v $$model"; done; \
  echo tests/xcheck/xcheck_tb.sv; } > $(1)/files.f
endef

check-xcheck:
	@$(call xcheck_files,$(CHECK_OUT)/xcheck,$(XCHECK_RTL))
	@$(call simulate,xcheck_tb,$(CHECK_OUT)/xcheck/files.f,$(CHECK_OUT)/xcheck/sim.log); status=$$?; \
	grep -E "^(xcheck:|ERROR|FATAL)" $(CHECK_OUT)/xcheck/sim.log || tail -20 $(CHECK_OUT)/xcheck/sim.log; exit $$status

# the same run on a copy of the RTL with one reset removed
check-xcheck-bad:
	rm -rf $(CHECK_OUT)/bad/xcheck
	mkdir -p $(CHECK_OUT)/bad/xcheck
	cp -r $(XCHECK_RTL) $(CHECK_OUT)/bad/xcheck/rtl
	patch -s -p1 -d $(CHECK_OUT)/bad/xcheck < tests/cases/checks/xcheck_merge_no_reset.patch
	@$(call xcheck_files,$(CHECK_OUT)/bad/xcheck,$(CHECK_OUT)/bad/xcheck/rtl)
	@if $(call simulate,xcheck_tb,$(CHECK_OUT)/bad/xcheck/files.f,$(CHECK_OUT)/bad/xcheck/sim.log); then \
	  echo "four-state check passed the RTL without the res_valid reset"; exit 1; fi
	@grep -E "^(xcheck:|ERROR|FATAL)" $(CHECK_OUT)/bad/xcheck/sim.log | head -4
	@grep -q "unknown control output .*res_valid x" $(CHECK_OUT)/bad/xcheck/sim.log \
	  || { echo "four-state check failed, but not on res_valid"; exit 1; }
	@echo "four-state check: failed on the bad input as it must"

# proof by induction that the fetch never pushes its column queue while the
# queue is full
check-column-queue:
	@mkdir -p $(CHECKS)/column_queue
	@FORMAL_RTL=rtl sby -f -d $(CHECKS)/column_queue/proof tests/formal/column_queue_room.sby \
	  > $(CHECKS)/column_queue/proof.log 2>&1; status=$$?; \
	grep -E "failed assertion|summary: successful|DONE" $(CHECKS)/column_queue/proof.log; exit $$status

# the same proof on a copy of the RTL whose pointer read overfills the queue
check-column-queue-bad:
	rm -rf $(CHECK_OUT)/bad/column_queue
	mkdir -p $(CHECK_OUT)/bad/column_queue
	cp -r rtl $(CHECK_OUT)/bad/column_queue/rtl
	patch -s -p1 -d $(CHECK_OUT)/bad/column_queue < tests/cases/checks/column_queue_overfill.patch
	@if FORMAL_RTL=$(CHECK_OUT)/bad/column_queue/rtl sby -f -d $(CHECK_OUT)/bad/column_queue/proof \
	  tests/formal/column_queue_room.sby > $(CHECK_OUT)/bad/column_queue/proof.log 2>&1; then \
	  echo "column queue proof passed the RTL that overfills the queue"; exit 1; fi
	@grep -E "failed assertion|DONE" $(CHECK_OUT)/bad/column_queue/proof.log
	@grep -q "failed assertion.*column_queue_room" $(CHECK_OUT)/bad/column_queue/proof.log \
	  || { echo "column queue proof failed, but not on its assertion"; exit 1; }
	@echo "column queue proof: failed on the bad input as it must"

# Every shape of each level's final GDS inside the die area of its DEF, and
# every shape at an abutting edge, the memories' abstracts at their
# placements included, at half the rule deck's spacing from it. The tile
# abuts at its south edge and the engine at its north and south edges. The
# check runs at any check stage, since only the final layout has a GDS.
OUTLINE_PYTHON ?= python3
OUTLINE_DECK ?= $(PLATFORM_DIR)/drc/asap7.lydrc
CHECK_TILE_GDS ?= $(TILE_RESULTS)/6_final.gds
CHECK_TILE_FINAL_DEF ?= $(TILE_RESULTS)/6_final.def
CHECK_ENGINE_GDS ?= $(ENGINE_RESULTS)/6_final.gds
CHECK_ENGINE_FINAL_DEF ?= $(ENGINE_RESULTS)/6_final.def
OUTLINE_INPUTS = $(OUTLINE_DECK) $(SRAM_LEFS) $(CHECK_TILE_GDS) $(CHECK_TILE_FINAL_DEF) \
  $(CHECK_ENGINE_GDS) $(CHECK_ENGINE_FINAL_DEF)
# $(call outline_check,tile gds,tile def,engine gds,engine def,log)
outline_check = $(OUTLINE_PYTHON) scripts/check_outline.py --deck $(OUTLINE_DECK) $(addprefix --lef ,$(SRAM_LEFS)) \
  --level spmspv_tile $(1) $(2) south --level spmspv_engine $(3) $(4) north,south > $(5) 2>&1

check-outline:
	@$(call need,$(OUTLINE_INPUTS))
	@mkdir -p $(CHECK_OUT)/outline
	@$(call outline_check,$(CHECK_TILE_GDS),$(CHECK_TILE_FINAL_DEF),$(CHECK_ENGINE_GDS),$(CHECK_ENGINE_FINAL_DEF),\
	  $(CHECK_OUT)/outline/check.log); status=$$?; cat $(CHECK_OUT)/outline/check.log; exit $$status

# Four bad inputs, each of which must fail the level that it damages on that
# damage alone: the tile's GDS with one shape 1 nm past its north edge, the
# tile's M5 strap nearest the south edge moved onto it, the engine's M7 strap
# nearest the south edge moved onto it, and the tile's first accumulator
# bank flush on its south edge. The bank also stands flush in every tile of
# the engine, whose check reads its placement from the tile's DEF, so both
# levels fail on that one.
OUTLINE_BAD := $(CHECK_OUT)/bad/outline
# $(call outline_bad,name,tile gds,tile def,engine gds,engine def,failing level,finding)
define outline_bad
	@if $(call outline_check,$(2),$(3),$(4),$(5),$(OUTLINE_BAD)/$(1).log); then \
	  echo "outline check passed the bad input $(1)"; exit 1; fi
	@grep -E "^(FAIL|PASS)|^  ([MV][0-9]|[0-9]+/[0-9]+) [a-z]+: " $(OUTLINE_BAD)/$(1).log
	$(if $(filter both,$(6)),,@grep -q "^PASS outline $(if $(filter spmspv_tile,$(6)),spmspv_engine,spmspv_tile):" \
	  $(OUTLINE_BAD)/$(1).log || { echo "outline check: $(1) failed the undamaged level too"; exit 1; })
	@test "$$(grep -c -E '^  ([MV][0-9]|[0-9]+/[0-9]+) [a-z]+: ' $(OUTLINE_BAD)/$(1).log)" = \
	  "$$(grep -c -E '^  $(7)' $(OUTLINE_BAD)/$(1).log)" \
	  && grep -q -E '^  $(7)' $(OUTLINE_BAD)/$(1).log \
	  || { echo "outline check: $(1) failed, but not on the damage alone"; exit 1; }
	@echo "outline check: $(1) failed as it must"
endef

check-outline-bad:
	@$(call need,$(OUTLINE_INPUTS))
	@mkdir -p $(OUTLINE_BAD)
	$(OUTLINE_PYTHON) tests/cases/checks/outline_push.py $(CHECK_TILE_GDS) $(CHECK_TILE_FINAL_DEF) $(OUTLINE_BAD)/tile_pushed.gds
	$(call outline_bad,tile_pushed,$(OUTLINE_BAD)/tile_pushed.gds,$(CHECK_TILE_FINAL_DEF),$(CHECK_ENGINE_GDS),\
	  $(CHECK_ENGINE_FINAL_DEF),spmspv_tile,[0-9]+/[0-9]+ north: 1 shapes past the die. up to 1 nm)
	$(OUTLINE_PYTHON) tests/cases/checks/outline_strap_south.py $(CHECK_TILE_GDS) $(CHECK_TILE_FINAL_DEF) 50 \
	  $(OUTLINE_BAD)/tile_m5_south.gds
	$(call outline_bad,tile_m5_south,$(OUTLINE_BAD)/tile_m5_south.gds,$(CHECK_TILE_FINAL_DEF),$(CHECK_ENGINE_GDS),\
	  $(CHECK_ENGINE_FINAL_DEF),spmspv_tile,M5 south: 1 shapes inside 20.0 nm \(M5.S.2\). the nearest 0 nm)
	$(OUTLINE_PYTHON) tests/cases/checks/outline_strap_south.py $(CHECK_ENGINE_GDS) $(CHECK_ENGINE_FINAL_DEF) 70 \
	  $(OUTLINE_BAD)/engine_m7_south.gds
	$(call outline_bad,engine_m7_south,$(CHECK_TILE_GDS),$(CHECK_TILE_FINAL_DEF),$(OUTLINE_BAD)/engine_m7_south.gds,\
	  $(CHECK_ENGINE_FINAL_DEF),spmspv_engine,M7 south: 1 shapes inside 20.0 nm \(M7.S.2\). the nearest 0 nm)
	$(OUTLINE_PYTHON) tests/cases/checks/outline_memory_flush.py $(CHECK_TILE_FINAL_DEF) $(OUTLINE_BAD)/tile_bank_flush.def
	$(call outline_bad,tile_bank_flush,$(CHECK_TILE_GDS),$(OUTLINE_BAD)/tile_bank_flush.def,$(CHECK_ENGINE_GDS),\
	  $(CHECK_ENGINE_FINAL_DEF),both,M[1-4] (south|north): [0-9]+ memory pin or obstruction shapes inside .* on (u_tile_[0-9]/)?u_accumulate.gen_bank)

# Every signal pin of every tile faces one register on the top's side, in
# the engine's synthesized netlist. The check reads that netlist at any
# check stage.
.PHONY: check-tile-structure check-tile-structure-bad
CHECK_TARGETS += check-tile-structure
STRUCTURE_NETLIST ?= $(ENGINE_NETLIST)
structure_check = $(call layout_script,scripts/tile_structure.tcl,$(2),\
  STRUCTURE_LIBS='$(SS_CELL_LIBS) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB)' ENGINE_NETLIST=$(1) \
  TILE_SDC=constraints/spmspv_tile.sdc ENGINE_SDC=$(ENGINE_SDC))

check-tile-structure:
	@$(call need,$(STRUCTURE_NETLIST) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB))
	@mkdir -p $(CHECK_OUT)/structure
	@$(call structure_check,$(STRUCTURE_NETLIST),$(CHECK_OUT)/structure/check.log); status=$$?; \
	$(call show_verdict,$(CHECK_OUT)/structure/check.log,tile structure:); exit $$status

# seven damaged pins, one in each of seven tiles, and one unit reset
# register a stage early, and no other pin or reset may fail
STRUCTURE_DAMAGED := u_tile_1/out_valid u_tile_2/out_end u_tile_3/bc_valid u_tile_4/stat_busy u_tile_5/ld_valid \
  u_tile_6/out_valid u_tile_7/bc_swap
STRUCTURE_DAMAGED_RESETS := control_rst_n
structure_bad_log = $(CHECK_OUT)/bad/structure/check.log

check-tile-structure-bad:
	@$(call need,$(STRUCTURE_NETLIST) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB))
	mkdir -p $(CHECK_OUT)/bad/structure
	tclsh tests/cases/checks/tile_structure_damage.tcl $(STRUCTURE_NETLIST) $(CHECK_OUT)/bad/structure/engine.v
	@if $(call structure_check,$(CHECK_OUT)/bad/structure/engine.v,$(structure_bad_log)); then \
	  echo "tile structure check passed an engine with seven damaged tile pins and a misplaced reset"; exit 1; fi
	@grep -E "^FAIL" $(structure_bad_log) || tail -20 $(structure_bad_log)
	@test "$$(grep -o -E '^FAIL u_tile_[0-7]/[a-z_]+' $(structure_bad_log) | cut -d' ' -f2 | LC_ALL=C sort | tr '\n' ' ')" \
	  = "$(sort $(STRUCTURE_DAMAGED)) " || { echo "tile structure check failed, but not on exactly the damaged pins"; exit 1; }
	@test "$$(grep -o -E '^FAIL reset [a-z_]+' $(structure_bad_log) | cut -d' ' -f3 | LC_ALL=C sort | tr '\n' ' ')" \
	  = "$(sort $(STRUCTURE_DAMAGED_RESETS)) " || { echo "tile structure check failed, but not on exactly the damaged reset"; exit 1; }
	@grep -q "^FAIL u_tile_1/out_valid output: admitted, but .* (stale entry)" $(structure_bad_log) \
	  || { echo "tile structure check failed, but not on the stale entry of u_tile_1/out_valid"; exit 1; }
	@grep -q "^FAIL u_tile_4/stat_busy output: .* held by merge_rst_n, where u_core_control resets from control_rst_n" \
	  $(structure_bad_log) || { echo "tile structure check failed, but not on the reset of u_tile_4/stat_busy"; exit 1; }
	@grep -q "^FAIL u_tile_6/out_valid output: admitted, but 1 load outside its queue's load set: damage_out_valid_pclk/D .*clocked from port pclk" \
	  $(structure_bad_log) || { echo "tile structure check failed, but not on the pclk load of u_tile_6/out_valid"; exit 1; }
	@grep -q "^FAIL u_tile_3/bc_valid input: driven by damage_bc_valid_latch/Q .*, not an edge-triggered flop" \
	  $(structure_bad_log) || { echo "tile structure check failed, but not on the latch at u_tile_3/bc_valid"; exit 1; }
	@grep -q "^FAIL u_tile_7/bc_swap input: driven by u_apb_regs.apb_prdata\[0\] .*, clocked from port pclk" \
	  $(structure_bad_log) || { echo "tile structure check failed, but not on the clock of u_tile_7/bc_swap"; exit 1; }
	@grep -q "^FAIL reset control_rst_n: D from .*, where tile_rst_n take D from spine_rst_n" \
	  $(structure_bad_log) || { echo "tile structure check failed, but not on the stage of control_rst_n"; exit 1; }
	@echo "tile structure check: failed on the damaged pins as it must"

# Clock slew at every pin of the core tree at SS, from the PLL output through
# the trunk, taps and branches of the top and the tree inside each tile, down
# to every register, SRAM and clock gate. The limit is the kit's for clock
# pins. In shift clk_scan takes the same tree from the PLL output on, and
# both modes run so that any difference between them shows.
.PHONY: check-clock-slew check-clock-slew-bad
CHECK_TARGETS += check-clock-slew
SLEW_MODES := func shift

check-clock-slew: check-inputs
	@status=0; \
	$(foreach mode,$(SLEW_MODES),\
	  $(call flat_session,scripts/clock_slew.tcl,$(CHECK_OUT)/clock_slew,$(mode),SS,$(CHECK_TILE_NETLIST),$(CHECK_ENGINE_NETLIST)) || status=1; \
	  $(call show_verdict,$(CHECK_OUT)/clock_slew/$(mode)-SS.log,clock slew); )\
	exit $$status

# an engine netlist whose column 2 tap is driven by the weakest buffer
SLEW_BAD = $(CHECK_OUT)/bad/clock_slew

check-clock-slew-bad: check-inputs
	mkdir -p $(SLEW_BAD)
	tclsh tests/cases/checks/column_tap_weak.tcl $(CHECK_ENGINE_NETLIST) $(SLEW_BAD)/engine_weak_tap.v > $(SLEW_BAD)/damage.txt
	@cat $(SLEW_BAD)/damage.txt
	@if $(call flat_session,scripts/clock_slew.tcl,$(SLEW_BAD),func,SS,$(CHECK_TILE_NETLIST),$(SLEW_BAD)/engine_weak_tap.v); then \
	  echo "clock slew check passed a column tap driven by an HB1xp67"; exit 1; fi
	@net=$$(sed -n 's/.* on net //p' $(SLEW_BAD)/damage.txt); \
	grep -E "^(FAIL|  nets over|    over: $$net )" $(SLEW_BAD)/func-SS.log; \
	grep -q "^    over: $$net .*HB1xp67_ASAP7_75t_R" $(SLEW_BAD)/func-SS.log \
	  || { echo "clock slew check failed, but not on $$net"; exit 1; }
	@echo "clock slew check: failed on the bad input as it must"

# Measurements behind the tile's port figures: the wire RC of the boundary
# layers, the stages of the placement rule at SS and FF, and the tile's own
# side of each port group, read from its sign-off run.
DERIVE_OUT = $(BUILD)/derive
DERIVE_WIRE_RC = $(DERIVE_OUT)/wire_rc.txt

.PHONY: derive-budgets
derive-budgets:
	@$(call need,$(foreach session,func-SS func-FF,$(SIGNOFF_RUNS)/spmspv_tile/timing/$(subst -,/,$(session))/effective.sdc) \
	  $(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF_SS) $(CHECK_TILE_SPEF_FF))
	mkdir -p $(DERIVE_OUT)
	$(call layout_script,scripts/wire_rc.tcl,$(DERIVE_OUT)/wire_rc.log,WIRE_RC=$(DERIVE_WIRE_RC) \
	  ESTIMATE_RC=$(PLATFORM_DIR)/setRC.tcl EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TECH_LEF=$(TECH_LEF)) \
	  || { tail -20 $(DERIVE_OUT)/wire_rc.log; exit 1; }
	@sed -n '/^boundary stages: wire RC/,$$p' $(DERIVE_OUT)/wire_rc.log
	@$(foreach corner,SS FF,\
	  $(call layout_script,scripts/boundary_stages.tcl,$(DERIVE_OUT)/stages-$(corner).log,STAGE_OUT=$(DERIVE_OUT)/stages-$(corner) \
	    WIRE_RC=$(DERIVE_WIRE_RC) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' FLAT_LIBS='$(flat_libs_$(corner))' FLAT_CORNER=$(corner)) \
	    || { tail -20 $(DERIVE_OUT)/stages-$(corner).log; exit 1; }; \
	  sed -n '/^boundary stages at/,$$p' $(DERIVE_OUT)/stages-$(corner).log; )true
	@$(foreach session,func-SS func-FF,\
	  $(call layout_script,scripts/tile_side.tcl,$(DERIVE_OUT)/tile_side-$(session).log,FLAT_LIBS='$(flat_libs_$(lastword $(subst -, ,$(session))))' \
	    TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF_$(lastword $(subst -, ,$(session)))) TILE_SDC=constraints/spmspv_tile.sdc \
	    TILE_FIGURES=$(SIGNOFF_RUNS)/spmspv_tile/timing/$(subst -,/,$(session))/effective.sdc TIMER_SETTINGS=$(TIMER_SETTINGS) \
	    SIGNOFF_MODE=$(firstword $(subst -, ,$(session))) FLAT_CORNER=$(lastword $(subst -, ,$(session)))) \
	    || { tail -20 $(DERIVE_OUT)/tile_side-$(session).log; exit 1; }; \
	  sed -n '/^tile side/,$$p' $(DERIVE_OUT)/tile_side-$(session).log; )true

# The tile's output pin buffers, whose cell and wire the budgets put on the
# top's side: each a BUFx4 or stronger within 10 um of its pin, read from the
# routed tile.
.PHONY: check-pin-buffers check-pin-buffers-bad
CHECK_TARGETS += check-pin-buffers
CHECK_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
PIN_BUFFERS_BAD := $(CHECK_OUT)/bad/pin_buffers
pin_buffer_check = $(call layout_script,scripts/pin_buffers.tcl,$(2),TILE_ODB=$(1))

check-pin-buffers:
	@$(call need,$(CHECK_TILE_ODB))
	@mkdir -p $(CHECK_OUT)/pin_buffers
	@$(call pin_buffer_check,$(CHECK_TILE_ODB),$(CHECK_OUT)/pin_buffers/check.log); status=$$?; \
	$(call show_verdict,$(CHECK_OUT)/pin_buffers/check.log,tile pin buffers:); exit $$status

# out_row[4]'s buffer swapped to a BUFx2 and stat_grants[1]'s moved 30 um
check-pin-buffers-bad:
	@$(call need,$(CHECK_TILE_ODB))
	@mkdir -p $(PIN_BUFFERS_BAD)
	$(call layout_script,tests/cases/checks/pin_buffers_damage.tcl,$(PIN_BUFFERS_BAD)/damage.log,\
	  TILE_ODB=$(CHECK_TILE_ODB) DAMAGED_ODB=$(PIN_BUFFERS_BAD)/tile.odb)
	@if $(call pin_buffer_check,$(PIN_BUFFERS_BAD)/tile.odb,$(PIN_BUFFERS_BAD)/check.log); then \
	  echo "pin buffer check passed a BUFx2 and a buffer 30 um from its pin"; exit 1; fi
	@grep -E "^(FAIL|  over)" $(PIN_BUFFERS_BAD)/check.log
	@test "$$(grep -c '^  over: ' $(PIN_BUFFERS_BAD)/check.log)" = 2 \
	  && grep -q '^  over: out_row\[4\]: driven by .* BUFx2_ASAP7_75t_R, not a BUFx4 or stronger' $(PIN_BUFFERS_BAD)/check.log \
	  && grep -q '^  over: stat_grants\[1\]: pin buffer .* um from the pin, over 10 um' $(PIN_BUFFERS_BAD)/check.log \
	  || { echo "pin buffer check failed, but not on exactly the two damaged buffers"; exit 1; }
	@echo "pin buffer check: failed on the bad input as it must"

# The tile boundary rule on the engine's layout, with the rule's values from
# the engine flow's settings. Routed lengths are judged on the final layout.
.PHONY: check-boundary-rule check-boundary-rule-bad
CHECK_TARGETS += check-boundary-rule
BOUNDARY_BAD := $(CHECK_OUT)/bad/boundary_rule
boundary_check = $(call layout_script,scripts/check_boundary_rule.tcl,$(2),PLATFORM_DIR=$(PLATFORM_DIR) \
  MACRO_LEFS='$(CHECK_MACRO_LEFS)' DESIGN_DEF=$(1) BOUNDARY_SETTINGS=flow/spmspv_engine/config.mk \
  BOUNDARY_SCRIPT=flow/spmspv_engine/boundary.tcl BOUNDARY_ROUTED=$(if $(filter final,$(CHECK_STAGE)),1,0))

check-boundary-rule:
	@$(call need,$(CHECK_ENGINE_DEF))
	@mkdir -p $(CHECK_OUT)/boundary_rule
	@$(call boundary_check,$(CHECK_ENGINE_DEF),$(CHECK_OUT)/boundary_rule/check.log); status=$$?; \
	grep -E "^(PASS|FAIL|boundary rule|engine boundary)" $(CHECK_OUT)/boundary_rule/check.log || tail -20 $(CHECK_OUT)/boundary_rule/check.log; \
	exit $$status

# u_tile_0's ld_valid register moved 200 um west and u_tile_3's out_end net
# given a 100 um spur
check-boundary-rule-bad:
	@$(call need,$(CHECK_ENGINE_DEF))
	@mkdir -p $(BOUNDARY_BAD)
	$(call run_on_layout,tests/cases/checks/boundary_damage.tcl,$(BOUNDARY_BAD)/damage.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(CHECK_MACRO_LEFS)' DESIGN_DEF=$(CHECK_ENGINE_DEF) \
	  DAMAGED_DEF=$(BOUNDARY_BAD)/engine.def)
	@if $(call boundary_check,$(BOUNDARY_BAD)/engine.def,$(BOUNDARY_BAD)/check.log); then \
	  echo "boundary rule check passed a register 200 um from its place and a net with a 100 um spur"; exit 1; fi
	@grep -E "^(FAIL|engine boundary check: (input|output|[0-9]+ routed))" $(BOUNDARY_BAD)/check.log
	@register=$$(grep "^moved " $(BOUNDARY_BAD)/damage.log | cut -d' ' -f2); \
	spur=$$(grep "^gave " $(BOUNDARY_BAD)/damage.log | cut -d' ' -f2); \
	test -n "$$register" -a -n "$$spur" || { echo "damage log names no register or net"; exit 1; }; \
	grep -F "$$register" $(BOUNDARY_BAD)/check.log | grep -q "outside its tile's east half" \
	  || { echo "boundary rule check did not find $$register outside its half"; exit 1; }; \
	grep -q -F "net $$spur routed" $(BOUNDARY_BAD)/check.log \
	  || { echo "boundary rule check did not find the spur on $$spur"; exit 1; }
	@$(call boundary_check,$(CHECK_ENGINE_DEF),$(BOUNDARY_BAD)/good.log) || true
	@counts() { sed -n 's/^FAIL boundary rule: \([0-9]*\) nets outside the rule, \([0-9]*\) routed.*/\1 \2/p; s/^PASS boundary rule.*/0 0/p' $$1; }; \
	set -- $$(counts $(BOUNDARY_BAD)/good.log) $$(counts $(BOUNDARY_BAD)/check.log); \
	test $$# = 4 -a "$$3" = $$(($$1 + 1)) -a "$$4" = $$(($$2 + 1)) \
	  || { echo "boundary rule check found other misses than the two damaged nets: $$*"; exit 1; }
	@echo "boundary rule check: failed on the bad input as it must"

# Where the asserted core reset goes in the engine's synthesized netlist:
# from the reset request and the outputs of the core reset synchronizer,
# through every gate, it may end only at asynchronous clears and sets, at D
# of the synchronizer's own next stage, of spine_rst_n and of the first
# stage of the APB domain's synchronizer of CORE_RESET, and at no output.
# The outputs of every other register that it clears (the port gates) are
# followed by the same rule, which there also admits mat_ready, vec_ready,
# res_valid and D of the same gate's registers.
.PHONY: check-reset-reach check-reset-reach-bad
CHECK_TARGETS += check-reset-reach
REACH_NETLIST ?= $(ENGINE_NETLIST)
REACH_BAD := $(CHECK_OUT)/bad/reset_reach
reach_check = $(call layout_script,scripts/reset_reach.tcl,$(2),\
  REACH_LIBS='$(SS_CELL_LIBS) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB)' ENGINE_NETLIST=$(1))

check-reset-reach:
	@$(call need,$(REACH_NETLIST) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB))
	@mkdir -p $(CHECK_OUT)/reset_reach
	@$(call reach_check,$(REACH_NETLIST),$(CHECK_OUT)/reset_reach/check.log); status=$$?; \
	$(call show_verdict,$(CHECK_OUT)/reset_reach/check.log,reset reach: start nets); exit $$status

# $(call reach_damage,damage,damaged pins,what the damage does)
# runs the check on one damage and requires it to fail on exactly its pins
define reach_damage
mkdir -p $(REACH_BAD)/$(1)
tclsh tests/cases/checks/reset_reach_damage.tcl $(1) $(REACH_NETLIST) $(REACH_BAD)/$(1)/engine.v
@if $(call reach_check,$(REACH_BAD)/$(1)/engine.v,$(REACH_BAD)/$(1)/check.log); then \
  echo "reset reach check passed an engine whose $(3)"; exit 1; fi
@grep -E "^(FAIL|  [0-9]+ )" $(REACH_BAD)/$(1)/check.log || tail -20 $(REACH_BAD)/$(1)/check.log
@test "$$(sed -n 's/^FAIL \([^ ]*\) (.*/\1/p' $(REACH_BAD)/$(1)/check.log | sed 's/\$$_[A-Z0-9_]*//' | LC_ALL=C sort | tr '\n' ' ')" \
  = "$(sort $(2)) " || { echo "reset reach check failed on $(1), but not on exactly the damaged pins"; exit 1; }
endef

# core_reset: the beat clock gate's enable of the load demux and D of the
# merge's result valid register each behind an AND with core_rst_n.
# port_gate: D of the vector broadcast's head_valid behind an AND with
# vec_ready and the merge's data clock gate enable behind one with
# res_valid, each of which must be reported on its way through its own
# unit's port gate.
REACH_CORE_RESET_PINS := u_load_demux.u_beat_gate.u_icg/ENA u_merge.res_valid_reg/D
REACH_PORT_GATE_PINS := u_vector_broadcast.head_valid/D u_merge.u_data_gate.u_icg/ENA

check-reset-reach-bad:
	@$(call need,$(REACH_NETLIST) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB))
	$(call reach_damage,core_reset,$(REACH_CORE_RESET_PINS),beat clock gate and result valid register see the core reset)
	$(call reach_damage,port_gate,$(REACH_PORT_GATE_PINS),head_valid and data clock gate take the gated pins)
	@grep -q "^FAIL u_vector_broadcast\.head_valid.*: register D pin, .* u_vector_broadcast\.u_port_gate\.open[^ ]*/QN " $(REACH_BAD)/port_gate/check.log \
	  && grep -q "^FAIL u_merge\.u_data_gate\.u_icg/ENA .*: clock gate enable (ENA), .* u_merge\.u_port_gate\.open[^ ]*/QN " $(REACH_BAD)/port_gate/check.log \
	  || { echo "reset reach check failed on port_gate, but not through each unit's own port gate"; exit 1; }
	@echo "reset reach check: failed on both bad inputs as it must"

# The order of SWAP_PENDING and ACTIVE_BUFFER at the APB: the load demux and
# the APB registers, with one crossing delayed by up to its 1,111 ps bound,
# through swaps and core resets at every pclk phase in 25 ps steps.
.PHONY: check-status-order check-status-order-bad
CHECK_TARGETS += check-status-order
STATUS_ORDER_UNITS := spmspv_pkg spmspv_sync spmspv_apb_regs spmspv_clock_gate spmspv_port_gate
STATUS_ORDER_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
STATUS_ORDER_BAD := $(CHECK_OUT)/bad/status_order

# $(call status_order_files,folder,load demux source,more lines)
define status_order_files
mkdir -p $(1) && { for unit in $(STATUS_ORDER_UNITS); do echo rtl/$$unit.sv; done; echo $(2); \
  for model in $(STATUS_ORDER_MODELS); do echo "-v $$model"; done; $(3) echo tests/status_order/status_order_tb.sv; } > $(1)/files.f
endef

# the bench's summary, without the lines of single observations
status_order_summary = grep -E "^(status order:|PASS|ERROR|FATAL)" $(1) | grep -v -E "^status order: .* at [0-9]+ ps, swap" || tail -20 $(1)

check-status-order:
	@$(call status_order_files,$(CHECK_OUT)/status_order,rtl/spmspv_load_demux.sv)
	@$(call simulate,status_order_tb,$(CHECK_OUT)/status_order/files.f,$(CHECK_OUT)/status_order/sim.log); status=$$?; \
	$(call status_order_summary,$(CHECK_OUT)/status_order/sim.log); \
	grep -q "^PASS status order" $(CHECK_OUT)/status_order/sim.log || status=1; exit $$status

# $(call status_order_bad,name,patch,more lines of the file list)
# simulates the load demux patched by one bad input, which must fail
define status_order_bad
rm -rf $(STATUS_ORDER_BAD)/$(1)
mkdir -p $(STATUS_ORDER_BAD)/$(1)/rtl
cp rtl/spmspv_load_demux.sv $(STATUS_ORDER_BAD)/$(1)/rtl/
patch -s -p1 -d $(STATUS_ORDER_BAD)/$(1) < tests/cases/checks/$(2)
@$(call status_order_files,$(STATUS_ORDER_BAD)/$(1),$(STATUS_ORDER_BAD)/$(1)/rtl/spmspv_load_demux.sv,$(3))
@if $(call simulate,status_order_tb,$(STATUS_ORDER_BAD)/$(1)/files.f,$(STATUS_ORDER_BAD)/$(1)/sim.log); then \
  echo "status order check passed the load demux of $(2)"; exit 1; fi
@$(call status_order_summary,$(STATUS_ORDER_BAD)/$(1)/sim.log)
endef

# Three bad inputs, each of which must fail on exactly its judgment.
# together: the load demux as it was before the status copy, which names
# its output swap_pending. SWAP_PENDING low with the old ACTIVE_BUFFER on
# the twelve pairs that delay the buffer path and on none that delay the
# status path, after dropped swaps too.
# lead_one: the copy one cycle ahead of the buffer instead of two. Arrivals
# out of order on the pair with the buffer path at 1,111 ps alone, and
# neither other judgment.
# late_rise: the copy rising with the acknowledge. CMD_BUSY low ahead of
# SWAP_PENDING on the twelve pairs that delay the status path, in
# synchronizer edges and STATUS reads, and on none that delay the buffer
# path.
check-status-order-bad:
	$(call status_order_bad,together,status_order_together.patch,echo +define+STATUS_PORT=swap_pending;)
	@log=$(STATUS_ORDER_BAD)/together/sim.log; \
	test "$$(grep -c '^status order: status delay    0 ps, buffer delay' $$log)" = 12 \
	  && ! grep -q '^status order: status delay *[1-9]' $$log \
	  || { echo "status order check failed on together, but not on exactly the pairs that delay the buffer path"; exit 1; }; \
	grep -q -E "^status order: [0-9]+ synchronizer edges .*, [1-9][0-9]* of these after a dropped swap" $$log \
	  || { echo "status order check failed on together, but not after a dropped swap"; exit 1; }
	$(call status_order_bad,lead_one,status_order_lead_one.patch)
	@log=$(STATUS_ORDER_BAD)/lead_one/sim.log; \
	test "$$(grep -c '^status order: acknowledge and arrivals with' $$log)" = 1 \
	  && grep -q -E '^status order: acknowledge and arrivals with status delay    0 ps, buffer delay 1111 ps: 0 observations .*, [1-9][0-9]* swaps with arrivals out of order' $$log \
	  && grep -q '^status order: 0 synchronizer edges and 0 STATUS reads out of order' $$log \
	  && grep -q -E '^status order: 0 synchronizer edges and 0 STATUS reads with the acknowledge ahead of SWAP_PENDING, [1-9][0-9]* swaps' $$log \
	  || { echo "status order check failed on lead_one, but not on the arrivals of the pair with the buffer path at 1111 ps alone"; exit 1; }
	$(call status_order_bad,late_rise,status_order_late_rise.patch)
	@log=$(STATUS_ORDER_BAD)/late_rise/sim.log; \
	test "$$(grep -c -E '^status order: acknowledge and arrivals with status delay *[1-9][0-9]* ps, buffer delay    0 ps: [1-9][0-9]* observations' $$log)" = 12 \
	  && ! grep -q -E '^status order: acknowledge and arrivals with status delay .* buffer delay *[1-9][0-9]* ps: [1-9]' $$log \
	  && grep -q -E '^status order: [1-9][0-9]* synchronizer edges and [1-9][0-9]* STATUS reads with the acknowledge ahead of SWAP_PENDING' $$log \
	  || { echo "status order check failed on late_rise, but not on the acknowledge in exactly the pairs that delay the status path"; exit 1; }
	@echo "status order check: failed on all three bad inputs as it must"
