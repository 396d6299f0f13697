# Release 1.5: release 1.4's tile and unit netlist in a smaller unit outline

UNIT_COMPACT := build/msu_compact
COMPACT_NETLIST := $(RESPIN_DIR)/synth/msu/msu.v
COMPACT_CONFIG ?= flow/msu_compact.tcl
COMPACT_SETTINGS = SETTINGS=$(COMPACT_CONFIG) $(TILE_RESPIN_FILES)
FLOW_COMPACT = $(FLOW_msu) flow/msu_respin.tcl $(COMPACT_CONFIG)
FLOW_ROUTE_COMPACT = $(FLOW_COMPACT) flow/corners.tcl
FLOW_RECOVER_COMPACT = $(FLOW_ROUTE_COMPACT) flow/recovery.tcl
compact_run = $(call pnr_run_at,msu,$(UNIT_COMPACT),$(1),$(2),$(COMPACT_SETTINGS) $(3))
compact_timed = $(call timed,$(notdir $(UNIT_COMPACT)),$(call compact_run,$(1),$(2),$(3)),$(2))
UNIT_COMPACT_VIEWS = $(UNIT_COMPACT)/msu.lef $(foreach corner,SS TT FF,$(UNIT_COMPACT)/msu_$(corner).lib)

.PHONY: compact-placed compact-routed compact-gds
compact-placed: $(UNIT_COMPACT)/7_place.odb
compact-routed: $(UNIT_COMPACT)/msu.gds $(UNIT_COMPACT_VIEWS)
compact-gds: $(UNIT_COMPACT)/msu.gds

# Placement, release 1.2's unit stages with the derivative's settings
$(UNIT_COMPACT)/1_floorplan.odb: $(COMPACT_NETLIST) $(TILE_RESPIN_VIEWS) flow/unit_floorplan.tcl $(FLOW_COMPACT)
	@mkdir -p $(@D)
	$(call compact_run,unit_floorplan,1_floorplan,NETLIST=$(COMPACT_NETLIST))

$(UNIT_COMPACT)/2_pins.odb: $(UNIT_COMPACT)/1_floorplan.odb flow/unit_pins.tcl $(FLOW_COMPACT)
	$(call compact_run,unit_pins,2_pins)

$(UNIT_COMPACT)/3_pdn.odb: $(UNIT_COMPACT)/2_pins.odb flow/unit_pdn.tcl $(FLOW_COMPACT)
	$(call compact_run,unit_pdn,3_pdn)

$(UNIT_COMPACT)/4_scan_swap.odb: $(UNIT_COMPACT)/3_pdn.odb flow/scan_swap.tcl $(FLOW_COMPACT)
	$(call compact_run,scan_swap,4_scan_swap)

$(UNIT_COMPACT)/5_global_place.odb: $(UNIT_COMPACT)/4_scan_swap.odb flow/global_place.tcl $(FLOW_COMPACT)
	$(call compact_run,global_place,5_global_place)

$(UNIT_COMPACT)/6_scan_stitch.odb: $(UNIT_COMPACT)/5_global_place.odb flow/unit_stitch.tcl $(FLOW_COMPACT)
	$(call compact_run,unit_stitch,6_scan_stitch)

$(UNIT_COMPACT)/7_place.odb $(UNIT_COMPACT)/7_place.def &: $(UNIT_COMPACT)/6_scan_stitch.odb flow/place.tcl $(FLOW_COMPACT)
	$(call compact_run,place,7_place)

# Trunk and tree, repair and routing
$(UNIT_COMPACT)/8_cts.odb: $(UNIT_COMPACT)/7_place.odb flow/unit_cts.tcl $(FLOW_ROUTE_COMPACT)
	$(call compact_timed,unit_cts,8_cts)

$(UNIT_COMPACT)/9_repair.odb: $(UNIT_COMPACT)/8_cts.odb flow/repair.tcl $(FLOW_ROUTE_COMPACT)
	$(call compact_timed,repair,9_repair)

$(UNIT_COMPACT)/10_global_route.odb: $(UNIT_COMPACT)/9_repair.odb flow/global_route.tcl $(FLOW_ROUTE_COMPACT)
	$(call compact_timed,global_route,10_global_route)

$(UNIT_COMPACT)/11_route.odb $(UNIT_COMPACT)/11_route.def &: $(UNIT_COMPACT)/10_global_route.odb flow/route.tcl \
  $(FLOW_ROUTE_COMPACT)
	$(call compact_timed,route,11_route)

# Power recovery and the last timing fixes, each timed on the parasitics of the stage before
$(UNIT_COMPACT)/11_recover.odb $(UNIT_COMPACT)/11_recover.def &: $(UNIT_COMPACT)/11_route.odb $(UNIT_COMPACT)/11_route.spef \
  flow/recover.tcl $(FLOW_RECOVER_COMPACT)
	$(call compact_timed,recover,11_recover)

$(UNIT_COMPACT)/11_eco.odb: $(UNIT_COMPACT)/11_recover.odb $(UNIT_COMPACT)/11_recover.spef flow/eco.tcl $(FLOW_RECOVER_COMPACT)
	$(call compact_timed,eco,11_eco)

$(UNIT_COMPACT)/11_route.spef $(UNIT_COMPACT)/11_recover.spef: $(UNIT_COMPACT)/%.spef: $(UNIT_COMPACT)/%.def \
  $(TILE_RESPIN)/msu_tile.lef flow/extract.tcl
	DEF=$< SPEF=$@ MACRO_LEFS=$(TILE_RESPIN)/msu_tile.lef openroad -exit -no_splash -threads 4 flow/extract.tcl \
	  > $(UNIT_COMPACT)/$*_extract.log 2>&1 || { tail -5 $(UNIT_COMPACT)/$*_extract.log; exit 1; }

# Fill, final files, parasitics, GDS and endpoint slack
$(eval $(call eco_level,msu,$(UNIT_COMPACT),$(COMPACT_SETTINGS),$(TILE_RESPIN)/msu_tile.lef,$(TILE_RESPIN)/msu_tile.gds,\
  $(FLOW_COMPACT) $(TILE_RESPIN_VIEWS)))

# Unit views, one corner a session, timed on release 1.4's tile views. The views' power comes from
# the derivative's last sign-off runs once make compact-view-power-table has written them.
COMPACT_VIEW_POWER = $(firstword $(wildcard flow/view_power_compact.tsv) $(RESPIN_VIEW_POWER))

.SECONDARY: $(foreach corner,SS TT FF,$(UNIT_COMPACT)/port_checks_$(corner).tsv $(UNIT_COMPACT)/port_drives_$(corner).tsv)

$(UNIT_COMPACT)/msu.lef $(UNIT_COMPACT)/msu_SS.raw.lib &: $(UNIT_COMPACT)/12_finish.odb $(UNIT_COMPACT)/final.spef \
  $(TILE_RESPIN_VIEWS) flow/abstract.tcl $(FLOW_COMPACT)
	$(call compact_run,abstract,abstract_SS,CORNER=SS MACRO_LIB=$(TILE_RESPIN)/msu_tile_SS.lib)

$(UNIT_COMPACT)/msu_TT.raw.lib $(UNIT_COMPACT)/msu_FF.raw.lib: $(UNIT_COMPACT)/msu_%.raw.lib: \
  $(UNIT_COMPACT)/12_finish.odb $(UNIT_COMPACT)/final.spef $(TILE_RESPIN_VIEWS) flow/abstract.tcl $(FLOW_COMPACT)
	$(call compact_run,abstract,abstract_$*,CORNER=$* MACRO_LIB=$(TILE_RESPIN)/msu_tile_$*.lib)

$(UNIT_COMPACT)/port_checks_%.tsv: $(UNIT_COMPACT)/12_finish.v $(UNIT_COMPACT)/final.spef $(TILE_RESPIN)/msu_tile_%.lib \
  scripts/port_checks.tcl constraints/msu.sdc constraints/msu_func.sdc
	CORNER=$* OUT=$@ CLOCK_SLEW=20 DATA_SLEW=20 NETLIST=$(UNIT_COMPACT)/12_finish.v SPEF=$(UNIT_COMPACT)/final.spef \
	  SDC=constraints/msu_func.sdc DESIGN=msu BLOCK_VIEWS=$(TILE_RESPIN)/msu_tile_$*.lib \
	  DRIVER=$(UNIT_DRIVER) DRIVE_OUT=$(UNIT_COMPACT)/port_drives_$*.tsv \
	  sta -no_init -threads 4 -exit scripts/port_checks.tcl > $(UNIT_COMPACT)/port_checks_$*.log 2>&1 \
	  || { tail -5 $(UNIT_COMPACT)/port_checks_$*.log; exit 1; }
	@tail -1 $(UNIT_COMPACT)/port_checks_$*.log

$(UNIT_COMPACT)/msu_%.lib: $(UNIT_COMPACT)/msu_%.raw.lib $(UNIT_COMPACT)/port_checks_%.tsv scripts/correct_view.py \
  $(COMPACT_VIEW_POWER)
	python3 scripts/correct_view.py --view $< --checks $(UNIT_COMPACT)/port_checks_$*.tsv --clock-slew 20 --data-slew 20 \
	  --drives $(UNIT_COMPACT)/port_drives_$*.tsv --driver $(UNIT_DRIVER) --driver-lib $(call driver_lib,LVT,$*) \
	  --power $(COMPACT_VIEW_POWER) --corner $* --out $@ --report $(UNIT_COMPACT)/view_shifts_$*.tsv

# Census of the top's cells and wires by region, on release 1.4's routed unit and on the derivative
CENSUS_DIR = build/census
CENSUS_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(TILE_RESPIN)/msu_tile.lef
.PHONY: unit-census compact-census

$(CENSUS_DIR)/%.tsv: scripts/unit_census.py $(CENSUS_LEFS)
	@mkdir -p $(@D)
	python3 scripts/unit_census.py --def $(CENSUS_DEF) --lef $(CENSUS_LEFS) --label $* --out $@

$(CENSUS_DIR)/1.4.tsv: CENSUS_DEF = $(UNIT_RESPIN)/12_finish.def
$(CENSUS_DIR)/1.4.tsv: $(UNIT_RESPIN)/12_finish.def
$(CENSUS_DIR)/1.5.tsv: CENSUS_DEF = $(UNIT_COMPACT)/12_finish.def
$(CENSUS_DIR)/1.5.tsv: $(UNIT_COMPACT)/12_finish.def

unit-census: $(CENSUS_DIR)/1.4.tsv
compact-census: $(CENSUS_DIR)/1.4.tsv $(CENSUS_DIR)/1.5.tsv

# Clock skew between neighbouring tiles' clock pins, on the routed unit with the tile's views, at
# every corner. Hold between tiles rests on it: the budgets allow 8 ps.
NEIGHBOUR_SKEW_DIR = $(TARGETS_DIR)/neighbour_skew
.PHONY: neighbour-skew neighbour-skew-fails

$(NEIGHBOUR_SKEW_DIR)/%.tsv: $(UNIT_FINAL) $(TARGET_VIEWS)/msu_tile_%.lib $(TARGET_SIGNOFF)/msu/parasitics/%.spef \
  scripts/tile_clock_pins.tcl $(UNIT_CONSTRAINTS)
	@mkdir -p $(@D)
	CORNER=$* OUT=$@ TILE_LIB=$(TARGET_VIEWS)/msu_tile_$*.lib UNIT_NETLIST=$(UNIT_FINAL) \
	  UNIT_SPEF=$(TARGET_SIGNOFF)/msu/parasitics/$*.spef \
	  $(TARGET_STA) scripts/tile_clock_pins.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	@tail -1 $(@D)/$*.log

NEIGHBOUR_SKEW_FILES = $(foreach corner,SS TT FF,$(NEIGHBOUR_SKEW_DIR)/$(corner).tsv)
neighbour_corners = $(foreach corner,SS TT FF,--corner $(corner) $(1)/$(corner).tsv)

neighbour-skew: $(NEIGHBOUR_SKEW_FILES) scripts/check_neighbour_skew.py
	python3 scripts/check_neighbour_skew.py $(call neighbour_corners,$(NEIGHBOUR_SKEW_DIR)) \
	  --table $(NEIGHBOUR_SKEW_DIR)/pairs.tsv

# The check must fail once tile 8's clock pin is 9 ps later at TT, on a file without tile 15, and on a
# corner whose file is missing
neighbour-skew-fails: $(NEIGHBOUR_SKEW_FILES) scripts/check_neighbour_skew.py
	rm -rf $(NEIGHBOUR_SKEW_DIR)/doctored && mkdir -p $(NEIGHBOUR_SKEW_DIR)/doctored/late $(NEIGHBOUR_SKEW_DIR)/doctored/short
	cp $(NEIGHBOUR_SKEW_FILES) $(NEIGHBOUR_SKEW_DIR)/doctored/late/
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == 8 { $$3 += 9; $$4 += 9 } 1' $(NEIGHBOUR_SKEW_DIR)/TT.tsv \
	  > $(NEIGHBOUR_SKEW_DIR)/doctored/late/TT.tsv
	cp $(NEIGHBOUR_SKEW_FILES) $(NEIGHBOUR_SKEW_DIR)/doctored/short/
	awk -F'\t' '$$1 != 15' $(NEIGHBOUR_SKEW_DIR)/SS.tsv > $(NEIGHBOUR_SKEW_DIR)/doctored/short/SS.tsv
	! python3 scripts/check_neighbour_skew.py $(call neighbour_corners,$(NEIGHBOUR_SKEW_DIR)/doctored/late)
	! python3 scripts/check_neighbour_skew.py $(call neighbour_corners,$(NEIGHBOUR_SKEW_DIR)/doctored/short)
	! python3 scripts/check_neighbour_skew.py $(call neighbour_corners,$(NEIGHBOUR_SKEW_DIR)) \
	  --corner SS $(NEIGHBOUR_SKEW_DIR)/doctored/missing.tsv
	@echo "neighbour-skew-fails: the check failed on the late tile, the short file and the missing one, as it must"

# Sign-off of the derivative, against release 1.4's unit netlist, as build/signoff/msu_compact
.PHONY: compact-signoff compact-target-links compact-view-power-table compact-floorplan-check-fails compact-images

compact-signoff: $(COMPACT_NETLIST)
	signoff run signoff/msu_compact.toml -j $(SIGNOFF_JOBS)

# The project's own targets and checks on the derivative, each the release 1.2 target of the same
# name run on release 1.4's tile and the derivative's unit, with results in build/targets_compact.
# A miss that stays open is listed in signoff/pending under the target's name here (compact-ir-drop,
# for example).
COMPACT_TARGETS_DIR = build/targets_compact
COMPACT_AREA_LIMIT = 54381.3
COMPACT_CHECKS = targets scan-flush scan-flush-fails floorplan-check timing-agreement timing-agreement-fails \
  power-breakdown power-breakdown-fails neighbour-skew neighbour-skew-fails
COMPACT_TARGET_VARIABLES = TARGETS_DIR=$(COMPACT_TARGETS_DIR) TARGET_SIGNOFF=$(COMPACT_TARGETS_DIR)/signoff \
  TARGET_PLACED_TILE=$(TILE_RESPIN)/7_place.def \
  TARGET_TILE=$(TILE_RESPIN) TARGET_UNIT=$(UNIT_COMPACT) STAGE_DATABASES=$(COMPACT_TARGETS_DIR)/stages \
  SCAN_TILE_NETLIST=$(TILE_RESPIN)/12_finish.v SCAN_UNIT_NETLIST=$(UNIT_COMPACT)/12_finish.v \
  SHIFT_POWER_DIR=$(COMPACT_TARGETS_DIR)/shift_power SHIFT_ACTIVITY=$(COMPACT_TARGETS_DIR)/shift_power/shift.saif \
  FLOORPLAN_FAILS=$(COMPACT_TARGETS_DIR)/floorplan_fails PENDING_PREFIX=compact- \
  UNIT_FLOORPLAN_LIMITS="--most-area $(COMPACT_AREA_LIMIT) --width 123.984"

.PHONY: $(addprefix compact-,$(COMPACT_CHECKS))
$(addprefix compact-,$(COMPACT_CHECKS)): compact-%: compact-target-links
	$(MAKE) --no-print-directory $* $(COMPACT_TARGET_VARIABLES)

# The floorplan check must fail on the derivative against a smaller area and release 1.2's width,
# and on the odd inverter pair broken into release 1.2's finished tile
compact-floorplan-check-fails: $(UNIT_COMPACT)/12_finish.def $(TILE_RESPIN)/msu_tile.lef
	$(MAKE) --no-print-directory floorplan-check-fails $(COMPACT_TARGET_VARIABLES) TARGET_TILE=build/msu_tile
	! python3 scripts/check_floorplan.py --level msu --def $(UNIT_COMPACT)/12_finish.def \
	  --lef $(TILE_LEFS) $(TILE_RESPIN)/msu_tile.lef --most-height-over-width 6 --tiles 16 --most-channel 10 \
	  --settings flow/msu.tcl --top-layer M7 --most-area 50000 --width 124.0 > $(COMPACT_TARGETS_DIR)/floorplan_area.log
	grep "^check_floorplan: FAIL die area" $(COMPACT_TARGETS_DIR)/floorplan_area.log
	grep "^check_floorplan: FAIL die width" $(COMPACT_TARGETS_DIR)/floorplan_area.log
	@echo "compact-floorplan-check-fails: the check failed on the smaller area and the other width, as it must"

# Link the sign-off runs and stage databases under release 1.2's level names, which the power
# scripts look for: release 1.4's tile, and the derivative's unit, whose stages are all its own
compact-target-links:
	@mkdir -p $(COMPACT_TARGETS_DIR)/signoff $(COMPACT_TARGETS_DIR)/stages/msu_tile $(COMPACT_TARGETS_DIR)/stages/msu
	@ln -sfn $(CURDIR)/build/signoff/msu_tile_respin $(COMPACT_TARGETS_DIR)/signoff/msu_tile
	@ln -sfn $(CURDIR)/build/signoff/msu_compact $(COMPACT_TARGETS_DIR)/signoff/msu
	@for stage in $(POWER_STAGES); do \
	  ln -sf $(CURDIR)/$(TILE_RESPIN)/$$stage.odb $(COMPACT_TARGETS_DIR)/stages/msu_tile/$$stage.odb; \
	  ln -sf $(CURDIR)/$(UNIT_COMPACT)/$$stage.odb $(COMPACT_TARGETS_DIR)/stages/msu/$$stage.odb; \
	done

# Write the derivative's views' power table from its sign-off runs, as in
#   make compact-view-power-table LAYOUT_COMMITS="msu_tile=COMMIT msu=COMMIT"
compact-view-power-table: compact-target-links
	$(MAKE) --no-print-directory view-power-table $(COMPACT_TARGET_VARIABLES) VIEW_POWER_TABLE=flow/view_power_compact.tsv

# Layout picture of the derivative, as for release 1.2's unit
compact-images: doc/images/msu_compact.png

doc/images/msu_compact.png: $(UNIT_COMPACT)/12_finish.def $(TILE_RESPIN)/msu_tile.lef flow/image.tcl
	@mkdir -p doc/images
	DEF=$< IMAGE=$@ WIDTH=400 HIDDEN_LAYERS="M8 M9" MACRO_LEFS=$(TILE_RESPIN)/msu_tile.lef QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/image.tcl
