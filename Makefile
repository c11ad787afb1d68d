BUILD := build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# every stage target per level, filled in by the flow fragments
SYNTH_TARGETS :=
FLOORPLAN_TARGETS :=
PLACE_TARGETS :=

.PHONY: all synth floorplan place

all: place

include flow/common/asap7.mk
include tools/tools.mk
# stage fragments; config.mk files belong to the layout flow itself
include $(sort $(filter-out %/config.mk flow/common/asap7.mk,$(wildcard flow/*/*.mk)))

synth: $(SYNTH_TARGETS)
floorplan: $(FLOORPLAN_TARGETS)
place: $(PLACE_TARGETS)

# continuous integration: function, the tile through placement with its
# checks and equivalence, the early constraint checks of both levels, and
# the spine's reset and status crossings on the synthesized engine and the
# RTL
CI := $(BUILD)/ci

.PHONY: ci ci-function ci-early

ci: check-tools ci-function ci-tile equivalence-tile ci-early check-xcheck check-column-queue check-reset-reach \
  check-status-order

ci-function:
	signoff run signoff/spmspv_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/engine-function
	signoff run signoff/spmspv_tile.toml --only lock,design,bench,coverage -j $(THREADS) --out $(CI)/tile-function

ci-early: place-tile views-tile synth-engine
	signoff run signoff/spmspv_tile.toml --early $(TILE_RESULTS)/3_place.def -j $(THREADS) --out $(CI)/tile-early
	signoff run signoff/spmspv_engine.toml --early $(ENGINE_NETLIST) -j $(THREADS) --out $(CI)/engine-early

# the README's pictures, generated from the engine's placed and final layouts
doc/images/engine_placed.png: $(ENGINE_REPORTS)/3_place.png
	convert $< -resize 760x $@

doc/images/engine_final.png: $(ENGINE_RESULTS)/6_final.gds
	convert $(ENGINE_REPORTS)/6_final.png -resize 760x $@

# The tile's picture and the close-up of one engine column are drawn from the
# final DEF of each level, after make gds-tile and gds-engine, or from another
# build through TILE_RESULTS, ENGINE_RESULTS and ENGINE_TILE_LEF.
IMAGES := $(BUILD)/images
IMAGE_COLUMN ?= 1

# $(call layout_picture,script,def,picture,environment)
define layout_picture
	mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(2) IMAGE_FILE=$(IMAGES)/$(3) $(4) \
	  openroad -no_init -exit $(1) > $(IMAGES)/$(3).log 2>&1 \
	  || { tail -20 $(IMAGES)/$(3).log; exit 1; }
	test -s $(IMAGES)/$(3) || { tail -20 $(IMAGES)/$(3).log; exit 1; }
	convert $(IMAGES)/$(3) -resize 760x -colors 256 PNG8:$@
endef

doc/images/tile_final.png: $(TILE_RESULTS)/6_final.def flow/spmspv_tile/image.tcl
	$(call layout_picture,flow/spmspv_tile/image.tcl,$<,tile_final.png,IMAGE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)')

# OpenROAD without the GUI draws no highlights, so the column's clock tree,
# broadcast stages and result queues are chosen from the database there and
# drawn over the layout by KLayout.
column_lefs = $(TECH_LEF) $(CELL_LEFS) $(abspath $(ENGINE_TILE_LEF) $(ENGINE_PLL_LEF))
column_log = $(IMAGES)/engine_column.png.log

doc/images/engine_column.png: $(ENGINE_RESULTS)/6_final.def flow/spmspv_engine/column_highlights.tcl flow/spmspv_engine/column_image.py
	mkdir -p $(IMAGES)
	rm -f $(IMAGES)/engine_column.png $(IMAGES)/engine_column.txt
	IMAGE_DEF=$< IMAGE_LEFS='$(column_lefs)' IMAGE_COLUMN=$(IMAGE_COLUMN) IMAGE_HIGHLIGHTS=$(IMAGES)/engine_column.txt \
	  openroad -no_init -exit flow/spmspv_engine/column_highlights.tcl > $(column_log) 2>&1 \
	  || { tail -20 $(column_log); exit 1; }
	klayout -zz -rd lefs='$(column_lefs)' -rd design=$(abspath $<) -rd highlights=$(IMAGES)/engine_column.txt \
	  -rd image=$(IMAGES)/engine_column.png -r flow/spmspv_engine/column_image.py >> $(column_log) 2>&1 \
	  || { tail -20 $(column_log); exit 1; }
	test -s $(IMAGES)/engine_column.png || { tail -20 $(column_log); exit 1; }
	convert $(IMAGES)/engine_column.png -resize 760x -colors 256 PNG8:$@
