# Matsumoto-MSU build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/synthesis.mk
include tools/layout.mk
include tools/equivalence.mk
include test.mk

TILE_NETLIST ?= build/synth/msu_tile/msu_tile.v
UNIT_NETLIST ?= build/synth/msu/msu.v
TILE_VIEWS = build/msu_tile/msu_tile.lef build/msu_tile/msu_tile_SS.lib \
  build/msu_tile/msu_tile_TT.lib build/msu_tile/msu_tile_FF.lib

.PHONY: tile unit layout tile-views tile-report unit-report images

layout: tile unit

tile: build/msu_tile/7_place.odb build/msu_tile/report.log
unit: build/msu/7_place.odb build/msu/report.log
tile-views: $(TILE_VIEWS)
tile-report: build/msu_tile/report.log
unit-report: build/msu/report.log
images: doc/images/msu_tile.png doc/images/msu.png

# Stages of one level, each reading the database of the one before
define level_stages
FLOW_$(1) = flow/setup.tcl flow/scan.tcl flow/edge_pins.tcl flow/$(1).tcl

build/$(1)/1_floorplan.odb: $(3) flow/$(2)_floorplan.tcl $$(FLOW_$(1)) $(4)
	@mkdir -p build/$(1)
	$$(call pnr_run,$(1),$(2)_floorplan,1_floorplan,NETLIST=$(3))

build/$(1)/2_pins.odb: build/$(1)/1_floorplan.odb flow/$(2)_pins.tcl $$(FLOW_$(1))
	$$(call pnr_run,$(1),$(2)_pins,2_pins)

build/$(1)/3_pdn.odb: build/$(1)/2_pins.odb flow/$(2)_pdn.tcl $$(FLOW_$(1))
	$$(call pnr_run,$(1),$(2)_pdn,3_pdn)

build/$(1)/4_scan_swap.odb: build/$(1)/3_pdn.odb flow/scan_swap.tcl $$(FLOW_$(1))
	$$(call pnr_run,$(1),scan_swap,4_scan_swap)

build/$(1)/5_global_place.odb: build/$(1)/4_scan_swap.odb flow/global_place.tcl $$(FLOW_$(1))
	$$(call pnr_run,$(1),global_place,5_global_place)

build/$(1)/6_scan_stitch.odb: build/$(1)/5_global_place.odb flow/$(2)_stitch.tcl $$(FLOW_$(1))
	$$(call pnr_run,$(1),$(2)_stitch,6_scan_stitch)

build/$(1)/7_place.odb build/$(1)/7_place.def &: build/$(1)/6_scan_stitch.odb flow/place.tcl $$(FLOW_$(1))
	$$(call pnr_run,$(1),place,7_place)

build/$(1)/report.log: build/$(1)/7_place.odb flow/report.tcl $$(FLOW_$(1))
	$$(call pnr_run,$(1),report,report)
endef

$(eval $(call level_stages,msu_tile,tile,$(TILE_NETLIST),))
$(eval $(call level_stages,msu,unit,$(UNIT_NETLIST),$(TILE_VIEWS)))

# Tile views, one corner a session
build/msu_tile/msu_tile.lef build/msu_tile/msu_tile_SS.lib &: build/msu_tile/7_place.odb flow/abstract.tcl $(FLOW_msu_tile)
	$(call pnr_run,msu_tile,abstract,abstract_SS,CORNER=SS)

build/msu_tile/msu_tile_TT.lib build/msu_tile/msu_tile_FF.lib: build/msu_tile/msu_tile_%.lib: \
  build/msu_tile/7_place.odb flow/abstract.tcl $(FLOW_msu_tile)
	$(call pnr_run,msu_tile,abstract,abstract_$*,CORNER=$*)

# Layout pictures from the placed DEF
doc/images/msu_tile.png: build/msu_tile/7_place.def flow/image.tcl
	@mkdir -p doc/images
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl

doc/images/msu.png: build/msu/7_place.def build/msu_tile/msu_tile.lef flow/image.tcl
	@mkdir -p doc/images
	DEF=$< IMAGE=$@ MACRO_LEFS=build/msu_tile/msu_tile.lef QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
