SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQCHECK_EXE ?= eqcheck
SIM_EXE ?= poppy

# helper files that the sign-off constraints source
SDC_HELPER_DIR ?= /opt/signoff

# the layout flow runs on the place-and-route tool
ORFS_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE) ENGINE_ROUTE_FIRST=$(CURDIR)/tools/route_first.tcl

# $(call synthesize,top,folder,sources,black boxes,sdc,more libs)
# writes folder/top.v, folder/stages and folder/synth.log
define synthesize
	rm -rf $(2)/stages
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_BLACKBOXES='$(4)' \
	SYNTH_SDC='$(5)' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	SYNTH_LIBS='$(SS_CELL_LIBS) $(SRAM_LIBS) $(6)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -40 $(2)/synth.log; exit 1; }
	tools/synth_summary.sh $(2)/synth.log
endef

# $(call run_on_layout,script,log,environment)
# runs an OpenROAD Tcl script in the place-and-route tool
define run_on_layout
	$(3) $(PNR_EXE) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# $(call prove_equal,top,rtl sources,netlist,stages,folder,constant inputs,removed outputs)
# folder must be a real path: the equivalence checker refuses symbolic links,
# and wants its inputs one level below its working folder. Removed outputs,
# such as scan chain outputs, leave both the reference and the netlist copy.
define prove_equal
	rm -rf $(5)
	mkdir -p $(5)/in
	tools/remove_outputs.sh '$(7)' < $(3) > $(5)/in/netlist.v
	cp -r $(4) $(5)/in/stages
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(SS_CELL_LIBS) $(SRAM_LIBS)) $(addprefix --remove-port ,$(7)) \
	  -o $(5)/in/ref.v --findings $(5)/in/findings.txt $(2) > $(5)/ref.log 2>&1 \
	  || { tail -20 $(5)/ref.log; exit 1; }
	tools/eqcheck_job.sh $(1) '$(SS_CELL_LIBS) $(SRAM_LIBS)' '$(6)' > $(5)/job.yaml
	cd $(5) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"
endef

# the four tools must be on this machine before any step runs
.PHONY: check-tools
check-tools:
	@status=0; for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQCHECK_EXE) $(SIM_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing from the machine image: $$tool"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi
	@echo "tools: all present"
