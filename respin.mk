# Release 1.4: the tile implemented again from the power patch behind release 1.2's abstract, and
# release 1.2's unit re-timed on its views

RESPIN_DIR := build/respin
RESPIN_PATCH := eco/respin.patch
RESPIN_TILE_RTL := $(patsubst rtl/%,$(RESPIN_DIR)/rtl/%,$(SYNTH_TILE_RTL))
RESPIN_UNIT_RTL := $(patsubst rtl/%,$(RESPIN_DIR)/rtl/%,$(SYNTH_UNIT_RTL))
RESPIN_TILE_NETLIST := $(RESPIN_DIR)/synth/msu_tile/msu_tile.v

.PHONY: respin-rtl respin-synth

# Apply the patch to a copy of the frozen RTL
respin-rtl: $(RESPIN_DIR)/rtl.done

$(RESPIN_DIR)/rtl.done: $(wildcard rtl/*.sv) $(RESPIN_PATCH)
	rm -rf $(RESPIN_DIR)/rtl && mkdir -p $(RESPIN_DIR)
	cp -r rtl $(RESPIN_DIR)/rtl
	patch -p1 -d $(RESPIN_DIR) < $(RESPIN_PATCH)
	touch $@

# Synthesize the patched RTL with the frozen rules and settings. The unit's netlist is the
# reference of the re-timed unit's sign-off.
respin-synth: $(RESPIN_TILE_NETLIST) $(RESPIN_DIR)/synth/msu/msu.v

# (the sub-make's own rules build the netlist there)
ifneq ($(SYNTH_DIR),$(RESPIN_DIR)/synth)
$(RESPIN_TILE_NETLIST): $(RESPIN_DIR)/rtl.done constraints/msu_tile.sdc constraints/msu_tile_func.sdc $(SYNTH_SCRIPT)
	$(MAKE) --no-print-directory SYNTH_DIR=$(RESPIN_DIR)/synth SYNTH_TILE_RTL="$(RESPIN_TILE_RTL)" synth-tile

$(RESPIN_DIR)/synth/msu/msu.v: $(RESPIN_TILE_NETLIST) constraints/msu.sdc constraints/msu_func.sdc
	$(MAKE) --no-print-directory SYNTH_DIR=$(RESPIN_DIR)/synth SYNTH_TILE_RTL="$(RESPIN_TILE_RTL)" \
	  SYNTH_UNIT_RTL="$(RESPIN_UNIT_RTL)" synth-unit
endif

# Tile stages, release 1.2's flow on the patched netlist, with release 1.2's outline and pins and
# the branch gates sized ahead of the tree
TILE_RESPIN := build/msu_tile_respin
RESPIN_SETTINGS := SETTINGS=flow/msu_tile_respin.tcl
FLOW_RESPIN := $(FLOW_msu_tile) flow/msu_tile_respin.tcl
FLOW_ROUTE_RESPIN := $(FLOW_RESPIN) flow/corners.tcl flow/respin_steps.tcl
FLOW_RECOVER_RESPIN := $(FLOW_ROUTE_RESPIN) flow/recovery.tcl
respin_run = $(call pnr_run_at,msu_tile,$(TILE_RESPIN),$(1),$(2),$(RESPIN_SETTINGS) $(3))
respin_timed = $(call timed,$(notdir $(TILE_RESPIN)),$(call respin_run,$(1),$(2),$(3)),$(2))

$(TILE_RESPIN)/1_floorplan.odb: $(RESPIN_TILE_NETLIST) build/msu_tile/12_finish.def flow/respin_floorplan.tcl $(FLOW_RESPIN)
	@mkdir -p $(@D)
	$(call respin_run,respin_floorplan,1_floorplan,NETLIST=$(RESPIN_TILE_NETLIST))

$(TILE_RESPIN)/2_pins.odb: $(TILE_RESPIN)/1_floorplan.odb build/msu_tile/12_finish.def flow/respin_pins.tcl $(FLOW_RESPIN)
	$(call respin_run,respin_pins,2_pins)

$(TILE_RESPIN)/3_pdn.odb: $(TILE_RESPIN)/2_pins.odb flow/tile_pdn.tcl $(FLOW_RESPIN)
	$(call respin_run,tile_pdn,3_pdn)

$(TILE_RESPIN)/4_scan_swap.odb: $(TILE_RESPIN)/3_pdn.odb flow/scan_swap.tcl $(FLOW_RESPIN)
	$(call respin_run,scan_swap,4_scan_swap)

$(TILE_RESPIN)/5_global_place.odb: $(TILE_RESPIN)/4_scan_swap.odb flow/global_place.tcl $(FLOW_RESPIN)
	$(call respin_run,global_place,5_global_place)

$(TILE_RESPIN)/6_scan_stitch.odb: $(TILE_RESPIN)/5_global_place.odb flow/tile_stitch.tcl $(FLOW_RESPIN)
	$(call respin_run,tile_stitch,6_scan_stitch)

$(TILE_RESPIN)/7_place.odb $(TILE_RESPIN)/7_place.def &: $(TILE_RESPIN)/6_scan_stitch.odb flow/place.tcl $(FLOW_RESPIN)
	$(call respin_run,place,7_place)

$(TILE_RESPIN)/8_cts.odb: $(TILE_RESPIN)/7_place.odb flow/respin_cts.tcl $(FLOW_ROUTE_RESPIN)
	$(call respin_timed,respin_cts,8_cts)

$(TILE_RESPIN)/9_repair.odb: $(TILE_RESPIN)/8_cts.odb flow/repair.tcl $(FLOW_ROUTE_RESPIN)
	$(call respin_timed,repair,9_repair)

$(TILE_RESPIN)/10_global_route.odb: $(TILE_RESPIN)/9_repair.odb flow/global_route.tcl $(FLOW_ROUTE_RESPIN)
	$(call respin_timed,global_route,10_global_route)

$(TILE_RESPIN)/11_route.odb $(TILE_RESPIN)/11_route.def &: $(TILE_RESPIN)/10_global_route.odb flow/route.tcl $(FLOW_ROUTE_RESPIN)
	$(call respin_timed,route,11_route)

# Power recovery and the last timing fixes, each timed on the open extractor's parasitics of the
# stage before
$(TILE_RESPIN)/11_recover.odb $(TILE_RESPIN)/11_recover.def &: $(TILE_RESPIN)/11_route.odb $(TILE_RESPIN)/11_route.spef \
  flow/recover.tcl $(FLOW_RECOVER_RESPIN)
	$(call respin_timed,recover,11_recover)

$(TILE_RESPIN)/11_eco.odb: $(TILE_RESPIN)/11_recover.odb $(TILE_RESPIN)/11_recover.spef flow/eco.tcl $(FLOW_RECOVER_RESPIN)
	$(call respin_timed,eco,11_eco)

$(TILE_RESPIN)/11_route.spef $(TILE_RESPIN)/11_recover.spef: $(TILE_RESPIN)/%.spef: $(TILE_RESPIN)/%.def flow/extract.tcl
	DEF=$< SPEF=$@ MACRO_LEFS="" openroad -exit -no_splash -threads 4 flow/extract.tcl > $(TILE_RESPIN)/$*_extract.log 2>&1 \
	  || { tail -5 $(TILE_RESPIN)/$*_extract.log; exit 1; }

# Unit and views
UNIT_RESPIN := build/msu_respin

.PHONY: respin-tile-routed respin-unit-routed respin-routed respin-gds
respin-tile-routed: $(TILE_RESPIN)/msu_tile.gds $(TILE_RESPIN_VIEWS)
respin-unit-routed: $(UNIT_RESPIN)/msu.gds $(UNIT_RESPIN_VIEWS)
respin-routed: respin-tile-routed respin-unit-routed
respin-gds: $(TILE_RESPIN)/msu_tile.gds $(UNIT_RESPIN)/msu.gds
TILE_RESPIN_VIEWS = $(TILE_RESPIN)/msu_tile.lef $(foreach corner,SS TT FF,$(TILE_RESPIN)/msu_tile_$(corner).lib)
UNIT_RESPIN_VIEWS = $(UNIT_RESPIN)/msu.lef $(foreach corner,SS TT FF,$(UNIT_RESPIN)/msu_$(corner).lib)

# The re-timed unit's runs take the new tile's views by these names
TILE_RESPIN_FILES = TILE_LEF=$(TILE_RESPIN)/msu_tile.lef \
  $(foreach corner,SS TT FF,TILE_LIB_$(corner)=$(TILE_RESPIN)/msu_tile_$(corner).lib)
UNIT_RESPIN_SETTINGS = SETTINGS=flow/msu_respin.tcl $(TILE_RESPIN_FILES)

# The views' power comes from the last sign-off runs of release 1.4's levels once make
# respin-view-power-table has written them, and from release 1.2's until then
RESPIN_VIEW_POWER = $(firstword $(wildcard flow/view_power_respin.tsv) $(VIEW_POWER))

.SECONDARY: $(foreach corner,SS TT FF,$(TILE_RESPIN)/port_checks_$(corner).tsv $(UNIT_RESPIN)/port_checks_$(corner).tsv \
  $(TILE_RESPIN)/port_drives_$(corner).tsv $(UNIT_RESPIN)/port_drives_$(corner).tsv $(TILE_RESPIN)/msu_tile_$(corner).ports.lib \
  $(TILE_RESPIN)/hops_netlist_$(corner).tsv $(TILE_RESPIN)/hops_view_$(corner).tsv)

.PHONY: respin-tile-routed respin-unit-routed respin-routed respin-gds
respin-tile-routed: $(TILE_RESPIN)/msu_tile.gds $(TILE_RESPIN_VIEWS)
respin-unit-routed: $(UNIT_RESPIN)/msu.gds $(UNIT_RESPIN_VIEWS)
respin-routed: respin-tile-routed respin-unit-routed
respin-gds: $(TILE_RESPIN)/msu_tile.gds $(UNIT_RESPIN)/msu.gds

# Release 1.2's routed unit re-timed on the new tile's views by release 1.3's unit ECO stage, round
# by round on extracted wires
$(UNIT_RESPIN)/11_eco.odb: build/msu/11_eco.odb build/msu/final.spef $(TILE_RESPIN_VIEWS) flow/unit_power_eco.tcl \
  flow/unit_power_eco.sh flow/extract.tcl $(FLOW_RECOVER_msu)
	@mkdir -p $(@D)
	$(call timed,$(notdir $(UNIT_RESPIN)),PNR="$(PNR)" ROUTER_SETTINGS=$(PNR_SETTINGS) START=build/msu/11_eco.odb \
	  SPEF=build/msu/final.spef TILE_LEF=$(TILE_RESPIN)/msu_tile.lef TILE_VIEWS=$(TILE_RESPIN) BUILD=$(UNIT_RESPIN) \
	  flow/unit_power_eco.sh > $(UNIT_RESPIN)/11_eco.log,11_eco)
	@grep "^unit_eco: .*added" $(UNIT_RESPIN)/11_eco.log

# Fill, final files, parasitics, GDS and endpoint slack, with release 1.3's rules
$(eval $(call eco_level,msu_tile,$(TILE_RESPIN),$(RESPIN_SETTINGS),,,flow/msu_tile_respin.tcl))
$(eval $(call eco_level,msu,$(UNIT_RESPIN),$(UNIT_RESPIN_SETTINGS),$(TILE_RESPIN)/msu_tile.lef,$(TILE_RESPIN)/msu_tile.gds,\
  flow/msu_respin.tcl $(TILE_RESPIN_VIEWS)))

# Tile views, one corner a session
$(TILE_RESPIN)/msu_tile.lef $(TILE_RESPIN)/msu_tile_SS.raw.lib &: $(TILE_RESPIN)/12_finish.odb $(TILE_RESPIN)/final.spef \
  flow/abstract.tcl $(FLOW_msu_tile)
	$(call pnr_run_at,msu_tile,$(TILE_RESPIN),abstract,abstract_SS,CORNER=SS)

$(TILE_RESPIN)/msu_tile_TT.raw.lib $(TILE_RESPIN)/msu_tile_FF.raw.lib: $(TILE_RESPIN)/msu_tile_%.raw.lib: \
  $(TILE_RESPIN)/12_finish.odb $(TILE_RESPIN)/final.spef flow/abstract.tcl $(FLOW_msu_tile)
	$(call pnr_run_at,msu_tile,$(TILE_RESPIN),abstract,abstract_$*,CORNER=$*)

# Port checks, and the views' setup and hold tables, input capacitance and power set from them
$(TILE_RESPIN)/port_checks_%.tsv: $(TILE_RESPIN)/12_finish.v $(TILE_RESPIN)/final.spef scripts/port_checks.tcl \
  constraints/msu_tile.sdc constraints/msu_tile_func.sdc
	CORNER=$* OUT=$@ CLOCK_SLEW=20 DATA_SLEW=20 NETLIST=$(TILE_RESPIN)/12_finish.v SPEF=$(TILE_RESPIN)/final.spef \
	  DRIVER=$(TILE_DRIVER) DRIVE_OUT=$(TILE_RESPIN)/port_drives_$*.tsv \
	  SDC=constraints/msu_tile_func.sdc DESIGN=msu_tile BLOCK_VIEWS="" sta -no_init -threads 4 -exit scripts/port_checks.tcl \
	  > $(TILE_RESPIN)/port_checks_$*.log 2>&1 || { tail -5 $(TILE_RESPIN)/port_checks_$*.log; exit 1; }
	@tail -1 $(TILE_RESPIN)/port_checks_$*.log

$(TILE_RESPIN)/msu_tile_%.ports.lib: $(TILE_RESPIN)/msu_tile_%.raw.lib $(TILE_RESPIN)/port_checks_%.tsv scripts/correct_view.py \
  $(RESPIN_VIEW_POWER)
	python3 scripts/correct_view.py --view $< --checks $(TILE_RESPIN)/port_checks_$*.tsv --clock-slew 20 --data-slew 20 \
	  --drives $(TILE_RESPIN)/port_drives_$*.tsv --driver $(TILE_DRIVER) --driver-lib $(call driver_lib,SLVT,$*) \
	  --power $(RESPIN_VIEW_POWER) --corner $* --out $@ --report $(TILE_RESPIN)/view_shifts_$*.tsv

# Feed-through arcs from a chain of four tiles, flat and on the views
TILE_RESPIN_CHAIN = $(TILE_RESPIN)/chain.v $(TILE_RESPIN)/chain.spef $(TILE_RESPIN)/chain_arcs.tsv
TILE_RESPIN_CHAIN_RUN = CELL=msu_tile CHAIN_VERILOG=$(TILE_RESPIN)/chain.v CHAIN_SPEF=$(TILE_RESPIN)/chain.spef \
  ARCS=$(TILE_RESPIN)/chain_arcs.tsv DRIVER=$(TILE_DRIVER) DATA_SLEW=20 LOAD=4

$(TILE_RESPIN_CHAIN) &: $(TILE_RESPIN)/msu_tile_SS.raw.lib scripts/feedthrough_chain.py
	python3 scripts/feedthrough_chain.py --view $< --cell msu_tile --copies 4 \
	  --verilog $(TILE_RESPIN)/chain.v --spef $(TILE_RESPIN)/chain.spef --arcs $(TILE_RESPIN)/chain_arcs.tsv

$(TILE_RESPIN)/hops_netlist_%.tsv: $(TILE_RESPIN_CHAIN) $(TILE_RESPIN)/12_finish.v $(TILE_RESPIN)/final.spef scripts/feedthrough_hops.tcl
	CORNER=$* $(TILE_RESPIN_CHAIN_RUN) TILE_VIEW=netlist TILE_NETLIST=$(TILE_RESPIN)/12_finish.v TILE_SPEF=$(TILE_RESPIN)/final.spef \
	  OUT=$@ sta -no_init -threads 4 -exit scripts/feedthrough_hops.tcl > $(TILE_RESPIN)/hops_netlist_$*.log 2>&1 \
	  || { tail -5 $(TILE_RESPIN)/hops_netlist_$*.log; exit 1; }
	@tail -1 $(TILE_RESPIN)/hops_netlist_$*.log

$(TILE_RESPIN)/hops_view_%.tsv: $(TILE_RESPIN_CHAIN) $(TILE_RESPIN)/msu_tile_%.ports.lib scripts/feedthrough_hops.tcl
	CORNER=$* $(TILE_RESPIN_CHAIN_RUN) TILE_VIEW=liberty TILE_LIB=$(TILE_RESPIN)/msu_tile_$*.ports.lib \
	  OUT=$@ sta -no_init -threads 4 -exit scripts/feedthrough_hops.tcl > $(TILE_RESPIN)/hops_view_$*.log 2>&1 \
	  || { tail -5 $(TILE_RESPIN)/hops_view_$*.log; exit 1; }
	@tail -1 $(TILE_RESPIN)/hops_view_$*.log

$(TILE_RESPIN)/msu_tile_%.lib: $(TILE_RESPIN)/msu_tile_%.ports.lib $(TILE_RESPIN)/hops_netlist_%.tsv \
  $(TILE_RESPIN)/hops_view_%.tsv scripts/feedthrough_arcs.py
	python3 scripts/feedthrough_arcs.py --view $< --flat-hops $(TILE_RESPIN)/hops_netlist_$*.tsv \
	  --view-hops $(TILE_RESPIN)/hops_view_$*.tsv --out $@ --report $(TILE_RESPIN)/arc_shifts_$*.tsv

# Unit views, timed on the new tile's views
$(UNIT_RESPIN)/msu.lef $(UNIT_RESPIN)/msu_SS.raw.lib &: $(UNIT_RESPIN)/12_finish.odb $(UNIT_RESPIN)/final.spef $(TILE_RESPIN_VIEWS) \
  flow/abstract.tcl flow/msu_respin.tcl $(FLOW_msu)
	$(call pnr_run_at,msu,$(UNIT_RESPIN),abstract,abstract_SS,CORNER=SS MACRO_LIB=$(TILE_RESPIN)/msu_tile_SS.lib $(UNIT_RESPIN_SETTINGS))

$(UNIT_RESPIN)/msu_TT.raw.lib $(UNIT_RESPIN)/msu_FF.raw.lib: $(UNIT_RESPIN)/msu_%.raw.lib: \
  $(UNIT_RESPIN)/12_finish.odb $(UNIT_RESPIN)/final.spef $(TILE_RESPIN_VIEWS) flow/abstract.tcl flow/msu_respin.tcl $(FLOW_msu)
	$(call pnr_run_at,msu,$(UNIT_RESPIN),abstract,abstract_$*,CORNER=$* MACRO_LIB=$(TILE_RESPIN)/msu_tile_$*.lib $(UNIT_RESPIN_SETTINGS))

$(UNIT_RESPIN)/port_checks_%.tsv: $(UNIT_RESPIN)/12_finish.v $(UNIT_RESPIN)/final.spef $(TILE_RESPIN)/msu_tile_%.lib \
  scripts/port_checks.tcl constraints/msu.sdc constraints/msu_func.sdc
	CORNER=$* OUT=$@ CLOCK_SLEW=20 DATA_SLEW=20 NETLIST=$(UNIT_RESPIN)/12_finish.v SPEF=$(UNIT_RESPIN)/final.spef \
	  SDC=constraints/msu_func.sdc DESIGN=msu BLOCK_VIEWS=$(TILE_RESPIN)/msu_tile_$*.lib \
	  DRIVER=$(UNIT_DRIVER) DRIVE_OUT=$(UNIT_RESPIN)/port_drives_$*.tsv \
	  sta -no_init -threads 4 -exit scripts/port_checks.tcl > $(UNIT_RESPIN)/port_checks_$*.log 2>&1 \
	  || { tail -5 $(UNIT_RESPIN)/port_checks_$*.log; exit 1; }
	@tail -1 $(UNIT_RESPIN)/port_checks_$*.log

$(UNIT_RESPIN)/msu_%.lib: $(UNIT_RESPIN)/msu_%.raw.lib $(UNIT_RESPIN)/port_checks_%.tsv scripts/correct_view.py $(RESPIN_VIEW_POWER)
	python3 scripts/correct_view.py --view $< --checks $(UNIT_RESPIN)/port_checks_$*.tsv --clock-slew 20 --data-slew 20 \
	  --drives $(UNIT_RESPIN)/port_drives_$*.tsv --driver $(UNIT_DRIVER) --driver-lib $(call driver_lib,LVT,$*) \
	  --power $(RESPIN_VIEW_POWER) --corner $* --out $@ --report $(UNIT_RESPIN)/view_shifts_$*.tsv

# Sign-off of release 1.4's levels, against the tile netlist synthesized from the patched RTL. Each run is
# named by its configuration's file, as build/signoff/msu_tile_respin and build/signoff/msu_respin.
.PHONY: respin-signoff-tile respin-signoff-unit respin-target-links respin-view-power-table

respin-signoff-tile: $(RESPIN_TILE_NETLIST)
	signoff run signoff/msu_tile_respin.toml -j $(SIGNOFF_JOBS)

respin-signoff-unit: $(RESPIN_DIR)/synth/msu/msu.v
	signoff run signoff/msu_respin.toml -j $(SIGNOFF_JOBS)

# The project's own targets and checks on release 1.4's levels, each the release 1.2 target of the
# same name run on release 1.4's folders, with results in build/targets_respin. A miss that stays
# open is listed in signoff/pending under the target's name here (respin-flat-timing, for example).
RESPIN_TARGETS_DIR = build/targets_respin
RESPIN_CHECKS = targets scan-flush scan-flush-fails floorplan-check timing-agreement \
  timing-agreement-fails power-breakdown power-breakdown-fails
RESPIN_TARGET_VARIABLES = TARGETS_DIR=$(RESPIN_TARGETS_DIR) TARGET_SIGNOFF=$(RESPIN_TARGETS_DIR)/signoff \
  TARGET_PLACED_TILE=$(TILE_RESPIN)/7_place.def \
  TARGET_TILE=$(TILE_RESPIN) TARGET_UNIT=$(UNIT_RESPIN) STAGE_DATABASES=$(RESPIN_TARGETS_DIR)/stages \
  SCAN_TILE_NETLIST=$(TILE_RESPIN)/12_finish.v SCAN_UNIT_NETLIST=$(UNIT_RESPIN)/12_finish.v \
  SHIFT_POWER_DIR=$(RESPIN_TARGETS_DIR)/shift_power SHIFT_ACTIVITY=$(RESPIN_TARGETS_DIR)/shift_power/shift.saif \
  FLOORPLAN_FAILS=$(RESPIN_TARGETS_DIR)/floorplan_fails PENDING_PREFIX=respin-

.PHONY: $(addprefix respin-,$(RESPIN_CHECKS))
$(addprefix respin-,$(RESPIN_CHECKS)): respin-%: respin-target-links
	$(MAKE) --no-print-directory $* $(RESPIN_TARGET_VARIABLES)

# The floorplan check's failing cases. The odd inverter pair is broken into release 1.2's finished
# tile, since no scan path of release 1.4's tile runs through a pair of inverters.
.PHONY: respin-floorplan-check-fails
respin-floorplan-check-fails:
	$(MAKE) --no-print-directory floorplan-check-fails $(RESPIN_TARGET_VARIABLES) TARGET_TILE=build/msu_tile

# Link release 1.4's sign-off runs and stage databases under release 1.2's level names, which the
# power scripts look for. The tile's stages are all its own; the unit's are release 1.2's up to
# recovery and the re-timed unit's after it.
respin-target-links:
	@mkdir -p $(RESPIN_TARGETS_DIR)/signoff $(RESPIN_TARGETS_DIR)/stages/msu_tile $(RESPIN_TARGETS_DIR)/stages/msu
	@ln -sfn $(CURDIR)/build/signoff/msu_tile_respin $(RESPIN_TARGETS_DIR)/signoff/msu_tile
	@ln -sfn $(CURDIR)/build/signoff/msu_respin $(RESPIN_TARGETS_DIR)/signoff/msu
	@for stage in $(POWER_STAGES); do \
	  case $$stage in 11_eco|12_finish) unit=$(UNIT_RESPIN) ;; *) unit=build/msu ;; esac; tile=$(TILE_RESPIN); \
	  ln -sf $(CURDIR)/$$tile/$$stage.odb $(RESPIN_TARGETS_DIR)/stages/msu_tile/$$stage.odb; \
	  ln -sf $(CURDIR)/$$unit/$$stage.odb $(RESPIN_TARGETS_DIR)/stages/msu/$$stage.odb; \
	done

# Write release 1.4's views' power table from its sign-off runs, as in
#   make respin-view-power-table LAYOUT_COMMITS="msu_tile=COMMIT msu=COMMIT"
respin-view-power-table: respin-target-links
	$(MAKE) --no-print-directory view-power-table $(RESPIN_TARGET_VARIABLES) VIEW_POWER_TABLE=flow/view_power_respin.tsv


# Clock arrival at the registers against release 1.2's, the table's mean and all registers' mean at
# every corner: on the placed tree before routing, and on the routed tiles as sign-off times them
RESPIN_ARRIVALS = build/targets_respin/arrivals
ARRIVAL_RUN = sta -no_init -threads 4 -exit scripts/clock_arrival.tcl
.PHONY: respin-tree-arrivals respin-clock-arrival respin-clock-arrival-fails

$(RESPIN_ARRIVALS)/tree_before/%.tsv: build/msu_tile/8_cts.odb flow/register_arrivals.tcl flow/respin_steps.tcl
	@mkdir -p $(@D)
	DESIGN=msu_tile ROUTER_SETTINGS=$(PNR_SETTINGS) STAGE=8_cts CORNER=$* OUT=$@ \
	  $(PNR) -log $(@D)/$*.log flow/register_arrivals.tcl > /dev/null

$(RESPIN_ARRIVALS)/tree_after/%.tsv: $(TILE_RESPIN)/8_cts.odb flow/register_arrivals.tcl flow/respin_steps.tcl
	@mkdir -p $(@D)
	$(call pnr_run_at,msu_tile,$(TILE_RESPIN),register_arrivals,tree_arrivals_$*,$(RESPIN_SETTINGS) STAGE=8_cts CORNER=$* OUT=$@) \
	  > /dev/null

respin-tree-arrivals: $(foreach side,before after,$(foreach corner,SS TT FF,$(RESPIN_ARRIVALS)/tree_$(side)/$(corner).tsv))
	python3 scripts/check_clock_arrival.py --before $(RESPIN_ARRIVALS)/tree_before --after $(RESPIN_ARRIVALS)/tree_after \
	  --table $(RESPIN_ARRIVALS)/tree.tsv

$(RESPIN_ARRIVALS)/before/%.tsv: build/msu_tile/12_finish.v build/msu_tile/final.spef scripts/clock_arrival.tcl \
  constraints/msu_tile_func.sdc
	@mkdir -p $(@D)
	CORNER=$* OUT=$@ NETLIST=$< SPEF=build/msu_tile/final.spef SDC=constraints/msu_tile_func.sdc \
	  $(ARRIVAL_RUN) > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

$(RESPIN_ARRIVALS)/after/%.tsv: $(TILE_RESPIN)/12_finish.v $(TILE_RESPIN)/final.spef scripts/clock_arrival.tcl \
  constraints/msu_tile_func.sdc
	@mkdir -p $(@D)
	CORNER=$* OUT=$@ NETLIST=$< SPEF=$(TILE_RESPIN)/final.spef SDC=constraints/msu_tile_func.sdc \
	  $(ARRIVAL_RUN) > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

respin-clock-arrival: $(foreach side,before after,$(foreach corner,SS TT FF,$(RESPIN_ARRIVALS)/$(side)/$(corner).tsv))
	python3 scripts/check_clock_arrival.py --before $(RESPIN_ARRIVALS)/before --after $(RESPIN_ARRIVALS)/after \
	  --table $(RESPIN_ARRIVALS)/routed.tsv

# The check must fail on table registers made 6 ps later, on the other registers made 21 ps later
# (which moves all registers' mean by 6 ps and the table's not at all), and on a file that lost
# its header
respin-clock-arrival-fails: $(foreach corner,SS TT FF,$(RESPIN_ARRIVALS)/before/$(corner).tsv)
	rm -rf $(RESPIN_ARRIVALS)/doctored && mkdir -p $(RESPIN_ARRIVALS)/doctored/table $(RESPIN_ARRIVALS)/doctored/other \
	  $(RESPIN_ARRIVALS)/doctored/bare
	for corner in SS TT FF; do \
	  awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == "table" { $$3 += 6 } 1' $(RESPIN_ARRIVALS)/before/$$corner.tsv \
	    > $(RESPIN_ARRIVALS)/doctored/table/$$corner.tsv; \
	  awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == "other" { $$3 += 21 } 1' $(RESPIN_ARRIVALS)/before/$$corner.tsv \
	    > $(RESPIN_ARRIVALS)/doctored/other/$$corner.tsv; \
	  tail -n +2 $(RESPIN_ARRIVALS)/before/$$corner.tsv > $(RESPIN_ARRIVALS)/doctored/bare/$$corner.tsv; \
	done
	python3 scripts/check_clock_arrival.py --before $(RESPIN_ARRIVALS)/before --after $(RESPIN_ARRIVALS)/before
	! python3 scripts/check_clock_arrival.py --before $(RESPIN_ARRIVALS)/before --after $(RESPIN_ARRIVALS)/doctored/table
	! python3 scripts/check_clock_arrival.py --before $(RESPIN_ARRIVALS)/before --after $(RESPIN_ARRIVALS)/doctored/other
	! python3 scripts/check_clock_arrival.py --before $(RESPIN_ARRIVALS)/before --after $(RESPIN_ARRIVALS)/doctored/bare
	@echo "respin-clock-arrival-fails: the check failed on the late table, the late rest and the broken file, as it must"

# Cells by threshold and hold buffers of the routed tiles of releases 1.2 and 1.4, and of release
# 1.3's ECO'd tile once make release-1.3 has built it
.PHONY: respin-tile-census
respin-tile-census: build/msu_tile/12_finish.def $(TILE_RESPIN)/12_finish.def scripts/tile_census.py
	python3 scripts/tile_census.py 1.2=build/msu_tile/12_finish.def \
	  $(if $(wildcard $(TILE_ECO)/12_finish.def),1.3=$(TILE_ECO)/12_finish.def) 1.4=$(TILE_RESPIN)/12_finish.def \
	  --out build/targets_respin/tile_census.tsv

# Layout pictures of release 1.4's levels, as for release 1.2
.PHONY: respin-images
respin-images: doc/images/msu_tile_respin.png doc/images/msu_respin.png

doc/images/msu_tile_respin.png: $(TILE_RESPIN)/12_finish.def flow/image.tcl
	@mkdir -p doc/images
	DEF=$< IMAGE=$@ WIDTH=1200 HIDDEN_LAYERS="M7 M8 M9" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl

doc/images/msu_respin.png: $(UNIT_RESPIN)/12_finish.def $(TILE_RESPIN)/msu_tile.lef flow/image.tcl
	@mkdir -p doc/images
	DEF=$< IMAGE=$@ WIDTH=400 HIDDEN_LAYERS="M8 M9" MACRO_LEFS=$(TILE_RESPIN)/msu_tile.lef QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/image.tcl
