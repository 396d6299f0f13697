# Matsumoto-MSU build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/synthesis.mk
include tools/layout.mk
include tools/equivalence.mk
include tools/simulation.mk
include test.mk
include signoff.mk
include handoff.mk
include integration.mk
include eco.mk
include tools/eco.mk

TILE_NETLIST ?= build/synth/msu_tile/msu_tile.v
UNIT_NETLIST ?= build/synth/msu/msu.v
TILE_VIEWS = build/msu_tile/msu_tile.lef build/msu_tile/msu_tile_SS.lib \
  build/msu_tile/msu_tile_TT.lib build/msu_tile/msu_tile_FF.lib
UNIT_VIEWS = build/msu/msu.lef build/msu/msu_SS.lib build/msu/msu_TT.lib build/msu/msu_FF.lib

.SECONDARY: $(foreach corner,SS TT FF,build/msu_tile/port_checks_$(corner).tsv build/msu/port_checks_$(corner).tsv)
.SECONDARY: $(foreach corner,SS TT FF,build/msu_tile/port_drives_$(corner).tsv build/msu/port_drives_$(corner).tsv)
.SECONDARY: $(foreach corner,SS TT FF,build/msu_tile/msu_tile_$(corner).ports.lib build/msu_tile/hops_netlist_$(corner).tsv \
  build/msu_tile/hops_view_$(corner).tsv)

.PHONY: tile unit layout tile-views unit-views tile-report unit-report images
.PHONY: tile-routed unit-routed routed gds

layout: tile unit

tile: build/msu_tile/7_place.odb build/msu_tile/report.log
unit: build/msu/7_place.odb build/msu/report.log
tile-views: $(TILE_VIEWS)
unit-views: $(UNIT_VIEWS)
tile-report: build/msu_tile/report.log
unit-report: build/msu/report.log
images: doc/images/msu_tile.png doc/images/msu.png

tile-routed: build/msu_tile/msu_tile.gds $(TILE_VIEWS)
unit-routed: build/msu/msu.gds $(UNIT_VIEWS)
routed: tile-routed unit-routed
gds: build/msu_tile/msu_tile.gds build/msu/msu.gds

PLATFORM = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# Run a stage and add its wall time to build/LEVEL/times.txt: $(call timed,LEVEL,COMMAND,NAME)
timed = @start=$$(date +%s%N); $(2) && echo "$(3) $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee -a build/$(1)/times.txt

# Stages of one level, each reading the database of the one before
define level_stages
FLOW_$(1) = flow/setup.tcl flow/scan.tcl flow/edge_pins.tcl flow/$(1).tcl $(PNR_SETTINGS)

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

# Clock tree, repair, routing and fill, on the slow and fast corners
FLOW_ROUTE_$(1) = $$(FLOW_$(1)) flow/corners.tcl

build/$(1)/8_cts.odb: build/$(1)/7_place.odb flow/$(2)_cts.tcl $$(FLOW_ROUTE_$(1))
	$$(call timed,$(1),$$(call pnr_run,$(1),$(2)_cts,8_cts),8_cts)

build/$(1)/9_repair.odb: build/$(1)/8_cts.odb flow/repair.tcl $$(FLOW_ROUTE_$(1))
	$$(call timed,$(1),$$(call pnr_run,$(1),repair,9_repair),9_repair)

build/$(1)/10_global_route.odb: build/$(1)/9_repair.odb flow/global_route.tcl $$(FLOW_ROUTE_$(1))
	$$(call timed,$(1),$$(call pnr_run,$(1),global_route,10_global_route),10_global_route)

build/$(1)/11_route.odb build/$(1)/11_route.def &: build/$(1)/10_global_route.odb flow/route.tcl $$(FLOW_ROUTE_$(1))
	$$(call timed,$(1),$$(call pnr_run,$(1),route,11_route),11_route)

# Power recovery and the last timing fixes, each timed on the open extractor's parasitics of the
# stage before
FLOW_RECOVER_$(1) = $$(FLOW_ROUTE_$(1)) flow/recovery.tcl

build/$(1)/11_recover.odb build/$(1)/11_recover.def &: build/$(1)/11_route.odb build/$(1)/11_route.spef flow/recover.tcl \
  $$(FLOW_RECOVER_$(1))
	$$(call timed,$(1),$$(call pnr_run,$(1),recover,11_recover),11_recover)

build/$(1)/11_eco.odb: build/$(1)/11_recover.odb build/$(1)/11_recover.spef flow/eco.tcl $$(FLOW_RECOVER_$(1))
	$$(call timed,$(1),$$(call pnr_run,$(1),eco,11_eco),11_eco)

$(foreach stage,11_route 11_recover,
build/$(1)/$(stage).spef: build/$(1)/$(stage).def flow/extract.tcl $(6)
	DEF=$$< SPEF=$$@ MACRO_LEFS="$(6)" openroad -exit -no_splash -threads 4 flow/extract.tcl > build/$(1)/$(stage)_extract.log 2>&1 \
	  || { tail -5 build/$(1)/$(stage)_extract.log; exit 1; }
)

build/$(1)/12_finish.odb build/$(1)/12_finish.def build/$(1)/12_finish.v build/$(1)/12_finish.spef &: \
  build/$(1)/11_eco.odb flow/finish.tcl $$(FLOW_ROUTE_$(1))
	$$(call timed,$(1),$$(call pnr_run,$(1),finish,12_finish),12_finish)

build/$(1)/$(1).gds: build/$(1)/12_finish.def flow/gds.py $(5)
	$$(call timed,$(1),DESIGN=$(1) DEF=$$< GDS=$$@ LEFS="$$(CELL_LEFS) $(6)" CELL_GDS="$$(CELL_GDS)" BLOCK_GDS="$(5)" \
	  klayout -zz -r flow/gds.py > build/$(1)/gds.log 2>&1 || { tail -5 build/$(1)/gds.log; exit 1; },gds)
	@tail -1 build/$(1)/gds.log
endef

$(eval $(call level_stages,msu_tile,tile,$(TILE_NETLIST),,,))
$(eval $(call level_stages,msu,unit,$(UNIT_NETLIST),$(TILE_VIEWS),build/msu_tile/msu_tile.gds,build/msu_tile/msu_tile.lef))

# Final parasitics of each level, with the open extractor and rules that sign-off uses
build/msu_tile/final.spef: build/msu_tile/12_finish.def flow/extract.tcl
	DEF=$< SPEF=$@ MACRO_LEFS="" openroad -exit -no_splash -threads 4 flow/extract.tcl > build/msu_tile/extract.log 2>&1 \
	  || { tail -5 build/msu_tile/extract.log; exit 1; }

build/msu/final.spef: build/msu/12_finish.def build/msu_tile/msu_tile.lef flow/extract.tcl
	DEF=$< SPEF=$@ MACRO_LEFS=build/msu_tile/msu_tile.lef openroad -exit -no_splash -threads 4 flow/extract.tcl > build/msu/extract.log 2>&1 \
	  || { tail -5 build/msu/extract.log; exit 1; }

# Drivers that the views' input capacitance is set for: the feed-through buffer of a neighbouring
# tile, and the fabric's driver of the unit's ports
TILE_DRIVER = BUFx6f_ASAP7_75t_SL
UNIT_DRIVER = BUFx4f_ASAP7_75t_L
driver_lib = $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz

# Tile views from the routed tile, one corner a session
build/msu_tile/msu_tile.lef build/msu_tile/msu_tile_SS.raw.lib &: build/msu_tile/12_finish.odb build/msu_tile/final.spef \
  flow/abstract.tcl $(FLOW_msu_tile)
	$(call pnr_run,msu_tile,abstract,abstract_SS,CORNER=SS)

build/msu_tile/msu_tile_TT.raw.lib build/msu_tile/msu_tile_FF.raw.lib: build/msu_tile/msu_tile_%.raw.lib: \
  build/msu_tile/12_finish.odb build/msu_tile/final.spef flow/abstract.tcl $(FLOW_msu_tile)
	$(call pnr_run,msu_tile,abstract,abstract_$*,CORNER=$*)

# Unit views from the routed unit, one corner a session
build/msu/msu.lef build/msu/msu_SS.raw.lib &: build/msu/12_finish.odb build/msu/final.spef $(TILE_VIEWS) \
  flow/abstract.tcl $(FLOW_msu)
	$(call pnr_run,msu,abstract,abstract_SS,CORNER=SS MACRO_LIB=build/msu_tile/msu_tile_SS.lib)

build/msu/msu_TT.raw.lib build/msu/msu_FF.raw.lib: build/msu/msu_%.raw.lib: \
  build/msu/12_finish.odb build/msu/final.spef $(TILE_VIEWS) flow/abstract.tcl $(FLOW_msu)
	$(call pnr_run,msu,abstract,abstract_$*,CORNER=$* MACRO_LIB=build/msu_tile/msu_tile_$*.lib)

# Port checks of the routed tile at each corner, in a timing session of its own
build/msu_tile/port_checks_%.tsv: build/msu_tile/12_finish.v build/msu_tile/final.spef scripts/port_checks.tcl \
  constraints/msu_tile.sdc constraints/msu_tile_func.sdc
	CORNER=$* OUT=$@ CLOCK_SLEW=20 DATA_SLEW=20 NETLIST=build/msu_tile/12_finish.v SPEF=build/msu_tile/final.spef \
	  DRIVER=$(TILE_DRIVER) DRIVE_OUT=build/msu_tile/port_drives_$*.tsv \
	  SDC=constraints/msu_tile_func.sdc DESIGN=msu_tile BLOCK_VIEWS="" sta -no_init -threads 4 -exit scripts/port_checks.tcl > build/msu_tile/port_checks_$*.log 2>&1 \
	  || { tail -5 build/msu_tile/port_checks_$*.log; exit 1; }
	@tail -1 build/msu_tile/port_checks_$*.log

# Tile views with their setup and hold tables set from those checks, each input's capacitance set
# to what the feed-through buffer of the neighbouring tile sees through the input's wire, and the
# tile's power from the last sign-off runs
VIEW_POWER = flow/view_power.tsv

build/msu_tile/msu_tile_%.ports.lib: build/msu_tile/msu_tile_%.raw.lib build/msu_tile/port_checks_%.tsv scripts/correct_view.py \
  $(VIEW_POWER)
	python3 scripts/correct_view.py --view $< --checks build/msu_tile/port_checks_$*.tsv --clock-slew 20 --data-slew 20 \
	  --drives build/msu_tile/port_drives_$*.tsv --driver $(TILE_DRIVER) --driver-lib $(call driver_lib,SLVT,$*) \
	  --power $(VIEW_POWER) --corner $* --out $@ --report build/msu_tile/view_shifts_$*.tsv

# Feed-through arcs of the tile views, set to the hop between abutted tiles that flat timing gives.
# Sixteen tiles pass the broadcasts on, so that a hop read 0.7 ps slow on the view put the unit's
# views 11.8 ps behind flat timing at the last tile. A chain of four tiles is timed flat and on
# the views, and each arc moves by the difference at the hop from the second tile to the third.
CHAIN = build/msu_tile/chain.v build/msu_tile/chain.spef build/msu_tile/chain_arcs.tsv
CHAIN_RUN = CELL=msu_tile CHAIN_VERILOG=build/msu_tile/chain.v CHAIN_SPEF=build/msu_tile/chain.spef \
  ARCS=build/msu_tile/chain_arcs.tsv DRIVER=$(TILE_DRIVER) DATA_SLEW=20 LOAD=4

$(CHAIN) &: build/msu_tile/msu_tile_SS.raw.lib scripts/feedthrough_chain.py
	python3 scripts/feedthrough_chain.py --view $< --cell msu_tile --copies 4 \
	  --verilog build/msu_tile/chain.v --spef build/msu_tile/chain.spef --arcs build/msu_tile/chain_arcs.tsv

build/msu_tile/hops_netlist_%.tsv: $(CHAIN) build/msu_tile/12_finish.v build/msu_tile/final.spef scripts/feedthrough_hops.tcl
	CORNER=$* $(CHAIN_RUN) TILE_VIEW=netlist TILE_NETLIST=build/msu_tile/12_finish.v TILE_SPEF=build/msu_tile/final.spef \
	  OUT=$@ sta -no_init -threads 4 -exit scripts/feedthrough_hops.tcl > build/msu_tile/hops_netlist_$*.log 2>&1 \
	  || { tail -5 build/msu_tile/hops_netlist_$*.log; exit 1; }
	@tail -1 build/msu_tile/hops_netlist_$*.log

build/msu_tile/hops_view_%.tsv: $(CHAIN) build/msu_tile/msu_tile_%.ports.lib scripts/feedthrough_hops.tcl
	CORNER=$* $(CHAIN_RUN) TILE_VIEW=liberty TILE_LIB=build/msu_tile/msu_tile_$*.ports.lib \
	  OUT=$@ sta -no_init -threads 4 -exit scripts/feedthrough_hops.tcl > build/msu_tile/hops_view_$*.log 2>&1 \
	  || { tail -5 build/msu_tile/hops_view_$*.log; exit 1; }
	@tail -1 build/msu_tile/hops_view_$*.log

build/msu_tile/msu_tile_%.lib: build/msu_tile/msu_tile_%.ports.lib build/msu_tile/hops_netlist_%.tsv \
  build/msu_tile/hops_view_%.tsv scripts/feedthrough_arcs.py
	python3 scripts/feedthrough_arcs.py --view $< --flat-hops build/msu_tile/hops_netlist_$*.tsv \
	  --view-hops build/msu_tile/hops_view_$*.tsv --out $@ --report build/msu_tile/arc_shifts_$*.tsv

# The same for the unit, timed on the tile views
build/msu/port_checks_%.tsv: build/msu/12_finish.v build/msu/final.spef build/msu_tile/msu_tile_%.lib scripts/port_checks.tcl \
  constraints/msu.sdc constraints/msu_func.sdc
	CORNER=$* OUT=$@ CLOCK_SLEW=20 DATA_SLEW=20 NETLIST=build/msu/12_finish.v SPEF=build/msu/final.spef \
	  SDC=constraints/msu_func.sdc DESIGN=msu BLOCK_VIEWS=build/msu_tile/msu_tile_$*.lib \
	  DRIVER=$(UNIT_DRIVER) DRIVE_OUT=build/msu/port_drives_$*.tsv \
	  sta -no_init -threads 4 -exit scripts/port_checks.tcl > build/msu/port_checks_$*.log 2>&1 \
	  || { tail -5 build/msu/port_checks_$*.log; exit 1; }
	@tail -1 build/msu/port_checks_$*.log

build/msu/msu_%.lib: build/msu/msu_%.raw.lib build/msu/port_checks_%.tsv scripts/correct_view.py $(VIEW_POWER)
	python3 scripts/correct_view.py --view $< --checks build/msu/port_checks_$*.tsv --clock-slew 20 --data-slew 20 \
	  --drives build/msu/port_drives_$*.tsv --driver $(UNIT_DRIVER) --driver-lib $(call driver_lib,LVT,$*) \
	  --power $(VIEW_POWER) --corner $* --out $@ --report build/msu/view_shifts_$*.tsv

# Layout pictures from the routed DEF: the tile with every layer that it routes on, the unit
# without its M8 and M9 straps, which would cover the rest
doc/images/msu_tile.png: build/msu_tile/12_finish.def flow/image.tcl
	@mkdir -p doc/images
	DEF=$< IMAGE=$@ WIDTH=1200 HIDDEN_LAYERS="M7 M8 M9" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl

doc/images/msu.png: build/msu/12_finish.def build/msu_tile/msu_tile.lef flow/image.tcl
	@mkdir -p doc/images
	DEF=$< IMAGE=$@ WIDTH=400 HIDDEN_LAYERS="M8 M9" MACRO_LEFS=build/msu_tile/msu_tile.lef QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/image.tcl

# Endpoint slack of each finished level as the flow times it, in every mode, on the open
# extractor's parasitics
ENDPOINT_MODES = func shift capture
define level_endpoints
build/$(1)/endpoints/done: build/$(1)/12_finish.odb build/$(1)/final.spef flow/endpoint_slack.tcl $$(FLOW_ROUTE_$(1)) \
  $(foreach mode,$(ENDPOINT_MODES),constraints/$(1)_$(mode).sdc)
	@mkdir -p $$(@D)
	for mode in $(ENDPOINT_MODES); do \
	  $(call pnr_run,$(1),endpoint_slack,endpoints_$$$$mode,MODE=$$$$mode SPEF=build/$(1)/final.spef) > /dev/null || exit 1; \
	done
	touch $$@
endef
$(eval $(call level_endpoints,msu_tile))
$(eval $(call level_endpoints,msu))

# Release 1.3: the power ECO on release 1.2's layouts
include eco_levels.mk

# Release 1.4: the tile implemented again with the power change behind release 1.2's abstract
include respin.mk
include tools/respin.mk
include respin_checks.mk

# Release 1.5: release 1.4's tile and unit netlist in a smaller outline
include compact.mk
include tools/compact.mk
