# Release 1.1 is an ECO on the routed 1.0 engine. The patches in eco/ apply
# to a copy of the frozen sources, which the ECO's synthesis, bench and
# sign-off read. A planted fault of 1.0 patches rtl/ and reaches the copy
# when make eco-source runs again.
ECO := spmspv_engine_eco
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model models tests
ECO_DESIGN := designs/$(ECO).json

.PHONY: eco-source synth-eco

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

# the patched RTL, synthesized as the 1.0 engine was
ECO_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(ENGINE).v

synth-eco: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCE)/applied $(ENGINE_SDC) $(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB) tools/synth.tcl flow/common/asap7.mk
	$(call synthesize,$(ENGINE),$(ECO_SYNTH),$(ECO_SOURCES),$(ENGINE_BLACKBOXES),$(ENGINE_SDC),$(ENGINE_TILE_LIB) $(ENGINE_PLL_LIB))

# The ECO runs on the routed 1.0 database as a variant of the engine's
# layout flow, which then writes the final database, netlist, parasitics
# and GDS as it did for 1.0.
ECO_RESULTS := $(ENGINE_WORK)/results/asap7/$(ENGINE)/eco
ECO_LOGS := $(ENGINE_WORK)/logs/asap7/$(ENGINE)/eco
ECO_ORFS = $(ENGINE_ORFS) FLOW_VARIANT=eco

.PHONY: eco gds-eco
eco: $(ECO_RESULTS)/6_1_fill.odb
gds-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ENGINE_RESULTS)/6_final.gds $(ECO_NETLIST) flow/spmspv_engine_eco/sum_exception.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(ENGINE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(ENGINE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spmspv_engine_eco/sum_exception.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_CHAINS=$(ENGINE_RESULTS)/scan_chains.txt > /dev/null || { tail -40 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep "eco:" $(ECO_LOGS)/6_0_eco.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(ENGINE_TILE_GDS) flow/spmspv_engine/final_layers.tcl
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	status=0; $(ECO_ORFS) do-6_report || status=$$?; \
	  $(ECO_ORFS) do-gds TILE_GDS=$(abspath $(ENGINE_TILE_GDS)) && exit $$status

# the ECO'd engine's sign-off reads the tile's views and sign-off report too
ECO_SIGNOFF := $(BUILD)/signoff/spmspv_engine-eco

.PHONY: signoff-eco checks-eco checks-bad-eco ci-eco

signoff-eco: $(ECO_RESULTS)/6_final.gds views-tile
	@test -s $(BUILD)/signoff/spmspv_tile/report.json || { echo "missing input: the tile's sign-off report"; exit 1; }
	signoff run signoff/$(ECO).toml -j $(THREADS) --record $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# the own checks on the ECO'd engine, against its synthesized netlist and
# its patched RTL
ECO_CHECKS = CHECK_STAGE=final CHECK_ENGINE_RUN=spmspv_engine-eco CHECK_OUT=$(CHECKS)/eco \
  ENGINE_RESULTS=$(ECO_RESULTS) CHECK_ENGINE_REFERENCE=$(ECO_NETLIST) XCHECK_RTL=$(ECO_SOURCE)/rtl

checks-eco: eco-source
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

checks-bad-eco: eco-source
	$(MAKE) --no-print-directory checks-bad $(ECO_CHECKS)

# continuous integration: the patched copy's lock, design and bench
ci-eco: eco-source
	signoff run signoff/$(ECO).toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/eco-function

# Slack at the ECO's endpoints, before and after, in each mode and corner,
# from the sign-off runs' extraction of both engines
ECO_ENDPOINTS := $(ECO_BUILD)/endpoints
ECO_CORNERS := SS TT FF
ECO_MODES := func shift
eco_libs = $($(1)_CELL_LIBS) $(SRAM_LIBS) $(BUILD)/spmspv_tile/views/spmspv_tile_$(1).lib views/core_pll_$(1).lib

# $(call eco_endpoints,design,layout results,sign-off folder,mode,corner,list,from)
define eco_endpoints
$(call run_on_layout,flow/spmspv_engine_eco/endpoints.tcl,$(ECO_ENDPOINTS)/$(1)_$(4)_$(5).log,\
  LIB_FILES='$(call eco_libs,$(5))' DESIGN_ODB=$(2)/6_final.odb DESIGN_SPEF=$(SIGNOFF_RUNS)/$(3)/parasitics/$(5).spef \
  DESIGN_SDC=$(abspath $(ENGINE_SDC)) SIGNOFF_MODE=$(4) ENDPOINT_DESIGN=$(1) ENDPOINT_CORNER=$(5) \
  ENDPOINT_LIST=$(6) ENDPOINT_FROM=$(7) ENDPOINT_OUT=$(ECO_ENDPOINTS)/endpoints.txt)

endef

.PHONY: eco-endpoints
eco-endpoints:
	@$(call need,$(ECO_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_nets.txt \
	  $(foreach run,spmspv_engine spmspv_engine-eco,$(foreach corner,$(ECO_CORNERS),$(SIGNOFF_RUNS)/$(run)/parasitics/$(corner).spef)))
	rm -rf $(ECO_ENDPOINTS)
	mkdir -p $(ECO_ENDPOINTS)
	$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
	  $(call eco_endpoints,eco,$(ECO_RESULTS),spmspv_engine-eco,$(mode),$(corner),$(ECO_RESULTS)/eco_nets.txt,nets)\
	  $(call eco_endpoints,base,$(ENGINE_RESULTS),spmspv_engine,$(mode),$(corner),$(ECO_ENDPOINTS)/endpoints.txt,pins)))
	@grep -h "^\(endpoints\|setup\|hold\) " $(ECO_ENDPOINTS)/*.log
