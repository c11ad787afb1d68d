# Release 1.1 is an ECO on the routed 1.0 engine. The patches in eco/ apply
# to a copy of the frozen sources, which the ECO's synthesis, bench and
# sign-off read.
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
