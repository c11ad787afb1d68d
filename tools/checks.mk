# The project's own checks call the simulator through these functions.

# $(call simulate,top,file list,log,more arguments)
# compiles and runs a bench in four states; the exit status is the bench's
define simulate
$(SIM_EXE) sim -f $(2) --top $(1) --seed 1 $(4) > $(3) 2>&1
endef

# $(call simulate_netlist,top,file list,log,more arguments)
# the same on a netlist with the kit's cell models, without their timing
define simulate_netlist
$(SIM_EXE) sim -f $(2) --top $(1) --seed 1 -nospecify $(4) > $(3) 2>&1
endef

# settings that the own timing sessions source before they read the design,
# so that the place-and-route tool times as the sign-off timer does
TIMER_SETTINGS := tools/timer.tcl

# $(call layout_script,script,log,environment)
# runs an OpenROAD Tcl script in the place-and-route tool; the exit status is
# the script's
define layout_script
$(3) $(PNR_EXE) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1
endef

# $(call elaborate,top,sources,log)
# elaborates a model without running it; the exit status is the tool's
define elaborate
$(SIM_EXE) elab --top $(1) $(2) > $(3) 2>&1
endef
