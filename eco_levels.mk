# ECO'd levels

# Release 1.3 carries a power ECO into the routed layouts of release 1.2. Each ECO'd level has a
# folder of its own, and its files keep release 1.2's names, so that the sign-off, the targets and
# the hand-off read them as they read release 1.2's.
TILE_ECO = build/msu_tile_eco
UNIT_ECO = build/msu_eco
TILE_ECO_VIEWS = $(TILE_ECO)/msu_tile.lef $(foreach corner,SS TT FF,$(TILE_ECO)/msu_tile_$(corner).lib)
UNIT_ECO_VIEWS = $(UNIT_ECO)/msu.lef $(foreach corner,SS TT FF,$(UNIT_ECO)/msu_$(corner).lib)

# The ECO'd unit's runs take the ECO'd tile's views by these names
TILE_ECO_FILES = TILE_LEF=$(TILE_ECO)/msu_tile.lef \
  $(foreach corner,SS TT FF,TILE_LIB_$(corner)=$(TILE_ECO)/msu_tile_$(corner).lib)
UNIT_ECO_SETTINGS = SETTINGS=flow/msu_eco.tcl $(TILE_ECO_FILES)

# The views' power comes from the last sign-off runs of the ECO'd levels once make
# eco-view-power-table has written them, and from release 1.2's until then
ECO_VIEW_POWER = $(firstword $(wildcard flow/view_power_eco.tsv) $(VIEW_POWER))

.SECONDARY: $(foreach corner,SS TT FF,$(TILE_ECO)/port_checks_$(corner).tsv $(UNIT_ECO)/port_checks_$(corner).tsv \
  $(TILE_ECO)/port_drives_$(corner).tsv $(UNIT_ECO)/port_drives_$(corner).tsv $(TILE_ECO)/msu_tile_$(corner).ports.lib \
  $(TILE_ECO)/hops_netlist_$(corner).tsv $(TILE_ECO)/hops_view_$(corner).tsv)

.PHONY: eco-tile-routed eco-unit-routed eco-routed eco-gds

eco-tile-routed: $(TILE_ECO)/msu_tile.gds $(TILE_ECO_VIEWS)
eco-unit-routed: $(UNIT_ECO)/msu.gds $(UNIT_ECO_VIEWS)
eco-routed: eco-tile-routed eco-unit-routed
eco-gds: $(TILE_ECO)/msu_tile.gds $(UNIT_ECO)/msu.gds

# Tile ECO on the routed release 1.2 tile and its final parasitics
TILE_ECO_START = START=build/msu_tile/11_eco.odb SPEF=build/msu_tile/final.spef

$(TILE_ECO)/11_eco.odb: build/msu_tile/11_eco.odb build/msu_tile/final.spef flow/tile_power_eco.tcl flow/tile_power_repair.tcl \
  flow/tile_eco_steps.tcl flow/tile_power_eco.sh flow/extract.tcl $(FLOW_RECOVER_msu_tile)
	@mkdir -p $(@D)
	$(call timed,$(notdir $(TILE_ECO)),PNR="$(PNR)" ROUTER_SETTINGS=$(PNR_SETTINGS) $(TILE_ECO_START) BUILD=$(TILE_ECO) \
	  flow/tile_power_eco.sh > $(TILE_ECO)/11_eco.log,11_eco)
	@grep "^tile_eco:\|short of the margins" $(TILE_ECO)/11_eco.log

# Unit ECO on the routed release 1.2 unit, timed on the ECO'd tile's views, round by round on
# extracted wires
$(UNIT_ECO)/11_eco.odb: build/msu/11_eco.odb build/msu/final.spef $(TILE_ECO_VIEWS) flow/unit_power_eco.tcl \
  flow/unit_power_eco.sh flow/extract.tcl $(FLOW_RECOVER_msu)
	@mkdir -p $(@D)
	$(call timed,$(notdir $(UNIT_ECO)),PNR="$(PNR)" ROUTER_SETTINGS=$(PNR_SETTINGS) START=build/msu/11_eco.odb \
	  SPEF=build/msu/final.spef TILE_LEF=$(TILE_ECO)/msu_tile.lef TILE_VIEWS=$(TILE_ECO) BUILD=$(UNIT_ECO) \
	  flow/unit_power_eco.sh > $(UNIT_ECO)/11_eco.log,11_eco)
	@grep "^unit_eco: .*added" $(UNIT_ECO)/11_eco.log

# Fill, final files, parasitics, GDS and endpoint slack of an ECO'd level, as for release 1.2:
# $(call eco_level,LEVEL,FOLDER,VARIABLES,MACRO_LEFS,BLOCK_GDS,PREREQUISITES)
define eco_level
$(2)/12_finish.odb $(2)/12_finish.def $(2)/12_finish.v $(2)/12_finish.spef &: \
  $(2)/11_eco.odb flow/finish.tcl $$(FLOW_ROUTE_$(1)) $(6)
	$$(call timed,$(notdir $(2)),$$(call pnr_run_at,$(1),$(2),finish,12_finish,$(3)),12_finish)

$(2)/final.spef: $(2)/12_finish.def flow/extract.tcl $(4)
	DEF=$$< SPEF=$$@ MACRO_LEFS="$(4)" openroad -exit -no_splash -threads 4 flow/extract.tcl > $(2)/extract.log 2>&1 \
	  || { tail -5 $(2)/extract.log; exit 1; }

$(2)/$(1).gds: $(2)/12_finish.def flow/gds.py $(4) $(5)
	$$(call timed,$(notdir $(2)),DESIGN=$(1) DEF=$$< GDS=$$@ LEFS="$$(CELL_LEFS) $(4)" CELL_GDS="$$(CELL_GDS)" BLOCK_GDS="$(5)" \
	  klayout -zz -r flow/gds.py > $(2)/gds.log 2>&1 || { tail -5 $(2)/gds.log; exit 1; },gds)
	@tail -1 $(2)/gds.log

$(2)/endpoints/done: $(2)/12_finish.odb $(2)/final.spef flow/endpoint_slack.tcl $$(FLOW_ROUTE_$(1)) $(6) \
  $(foreach mode,$(ENDPOINT_MODES),constraints/$(1)_$(mode).sdc)
	@mkdir -p $$(@D)
	for mode in $(ENDPOINT_MODES); do \
	  $(call pnr_run_at,$(1),$(2),endpoint_slack,endpoints_$$$$mode,MODE=$$$$mode SPEF=$(2)/final.spef $(3)) > /dev/null \
	    || exit 1; \
	done
	touch $$@
endef

$(eval $(call eco_level,msu_tile,$(TILE_ECO),,,,))
$(eval $(call eco_level,msu,$(UNIT_ECO),$(UNIT_ECO_SETTINGS),$(TILE_ECO)/msu_tile.lef,$(TILE_ECO)/msu_tile.gds,\
  flow/msu_eco.tcl $(TILE_ECO_VIEWS)))

# Tile views, one corner a session
$(TILE_ECO)/msu_tile.lef $(TILE_ECO)/msu_tile_SS.raw.lib &: $(TILE_ECO)/12_finish.odb $(TILE_ECO)/final.spef \
  flow/abstract.tcl $(FLOW_msu_tile)
	$(call pnr_run_at,msu_tile,$(TILE_ECO),abstract,abstract_SS,CORNER=SS)

$(TILE_ECO)/msu_tile_TT.raw.lib $(TILE_ECO)/msu_tile_FF.raw.lib: $(TILE_ECO)/msu_tile_%.raw.lib: \
  $(TILE_ECO)/12_finish.odb $(TILE_ECO)/final.spef flow/abstract.tcl $(FLOW_msu_tile)
	$(call pnr_run_at,msu_tile,$(TILE_ECO),abstract,abstract_$*,CORNER=$*)

# Port checks, and the views' setup and hold tables, input capacitance and power set from them
$(TILE_ECO)/port_checks_%.tsv: $(TILE_ECO)/12_finish.v $(TILE_ECO)/final.spef scripts/port_checks.tcl \
  constraints/msu_tile.sdc constraints/msu_tile_func.sdc
	CORNER=$* OUT=$@ CLOCK_SLEW=20 DATA_SLEW=20 NETLIST=$(TILE_ECO)/12_finish.v SPEF=$(TILE_ECO)/final.spef \
	  DRIVER=$(TILE_DRIVER) DRIVE_OUT=$(TILE_ECO)/port_drives_$*.tsv \
	  SDC=constraints/msu_tile_func.sdc DESIGN=msu_tile BLOCK_VIEWS="" sta -no_init -threads 4 -exit scripts/port_checks.tcl \
	  > $(TILE_ECO)/port_checks_$*.log 2>&1 || { tail -5 $(TILE_ECO)/port_checks_$*.log; exit 1; }
	@tail -1 $(TILE_ECO)/port_checks_$*.log

$(TILE_ECO)/msu_tile_%.ports.lib: $(TILE_ECO)/msu_tile_%.raw.lib $(TILE_ECO)/port_checks_%.tsv scripts/correct_view.py \
  $(ECO_VIEW_POWER)
	python3 scripts/correct_view.py --view $< --checks $(TILE_ECO)/port_checks_$*.tsv --clock-slew 20 --data-slew 20 \
	  --drives $(TILE_ECO)/port_drives_$*.tsv --driver $(TILE_DRIVER) --driver-lib $(call driver_lib,SLVT,$*) \
	  --power $(ECO_VIEW_POWER) --corner $* --out $@ --report $(TILE_ECO)/view_shifts_$*.tsv

# Feed-through arcs from a chain of four tiles, flat and on the views
TILE_ECO_CHAIN = $(TILE_ECO)/chain.v $(TILE_ECO)/chain.spef $(TILE_ECO)/chain_arcs.tsv
TILE_ECO_CHAIN_RUN = CELL=msu_tile CHAIN_VERILOG=$(TILE_ECO)/chain.v CHAIN_SPEF=$(TILE_ECO)/chain.spef \
  ARCS=$(TILE_ECO)/chain_arcs.tsv DRIVER=$(TILE_DRIVER) DATA_SLEW=20 LOAD=4

$(TILE_ECO_CHAIN) &: $(TILE_ECO)/msu_tile_SS.raw.lib scripts/feedthrough_chain.py
	python3 scripts/feedthrough_chain.py --view $< --cell msu_tile --copies 4 \
	  --verilog $(TILE_ECO)/chain.v --spef $(TILE_ECO)/chain.spef --arcs $(TILE_ECO)/chain_arcs.tsv

$(TILE_ECO)/hops_netlist_%.tsv: $(TILE_ECO_CHAIN) $(TILE_ECO)/12_finish.v $(TILE_ECO)/final.spef scripts/feedthrough_hops.tcl
	CORNER=$* $(TILE_ECO_CHAIN_RUN) TILE_VIEW=netlist TILE_NETLIST=$(TILE_ECO)/12_finish.v TILE_SPEF=$(TILE_ECO)/final.spef \
	  OUT=$@ sta -no_init -threads 4 -exit scripts/feedthrough_hops.tcl > $(TILE_ECO)/hops_netlist_$*.log 2>&1 \
	  || { tail -5 $(TILE_ECO)/hops_netlist_$*.log; exit 1; }
	@tail -1 $(TILE_ECO)/hops_netlist_$*.log

$(TILE_ECO)/hops_view_%.tsv: $(TILE_ECO_CHAIN) $(TILE_ECO)/msu_tile_%.ports.lib scripts/feedthrough_hops.tcl
	CORNER=$* $(TILE_ECO_CHAIN_RUN) TILE_VIEW=liberty TILE_LIB=$(TILE_ECO)/msu_tile_$*.ports.lib \
	  OUT=$@ sta -no_init -threads 4 -exit scripts/feedthrough_hops.tcl > $(TILE_ECO)/hops_view_$*.log 2>&1 \
	  || { tail -5 $(TILE_ECO)/hops_view_$*.log; exit 1; }
	@tail -1 $(TILE_ECO)/hops_view_$*.log

$(TILE_ECO)/msu_tile_%.lib: $(TILE_ECO)/msu_tile_%.ports.lib $(TILE_ECO)/hops_netlist_%.tsv \
  $(TILE_ECO)/hops_view_%.tsv scripts/feedthrough_arcs.py
	python3 scripts/feedthrough_arcs.py --view $< --flat-hops $(TILE_ECO)/hops_netlist_$*.tsv \
	  --view-hops $(TILE_ECO)/hops_view_$*.tsv --out $@ --report $(TILE_ECO)/arc_shifts_$*.tsv

# Unit views, timed on the ECO'd tile's views
$(UNIT_ECO)/msu.lef $(UNIT_ECO)/msu_SS.raw.lib &: $(UNIT_ECO)/12_finish.odb $(UNIT_ECO)/final.spef $(TILE_ECO_VIEWS) \
  flow/abstract.tcl flow/msu_eco.tcl $(FLOW_msu)
	$(call pnr_run_at,msu,$(UNIT_ECO),abstract,abstract_SS,CORNER=SS MACRO_LIB=$(TILE_ECO)/msu_tile_SS.lib $(UNIT_ECO_SETTINGS))

$(UNIT_ECO)/msu_TT.raw.lib $(UNIT_ECO)/msu_FF.raw.lib: $(UNIT_ECO)/msu_%.raw.lib: \
  $(UNIT_ECO)/12_finish.odb $(UNIT_ECO)/final.spef $(TILE_ECO_VIEWS) flow/abstract.tcl flow/msu_eco.tcl $(FLOW_msu)
	$(call pnr_run_at,msu,$(UNIT_ECO),abstract,abstract_$*,CORNER=$* MACRO_LIB=$(TILE_ECO)/msu_tile_$*.lib $(UNIT_ECO_SETTINGS))

$(UNIT_ECO)/port_checks_%.tsv: $(UNIT_ECO)/12_finish.v $(UNIT_ECO)/final.spef $(TILE_ECO)/msu_tile_%.lib \
  scripts/port_checks.tcl constraints/msu.sdc constraints/msu_func.sdc
	CORNER=$* OUT=$@ CLOCK_SLEW=20 DATA_SLEW=20 NETLIST=$(UNIT_ECO)/12_finish.v SPEF=$(UNIT_ECO)/final.spef \
	  SDC=constraints/msu_func.sdc DESIGN=msu BLOCK_VIEWS=$(TILE_ECO)/msu_tile_$*.lib \
	  DRIVER=$(UNIT_DRIVER) DRIVE_OUT=$(UNIT_ECO)/port_drives_$*.tsv \
	  sta -no_init -threads 4 -exit scripts/port_checks.tcl > $(UNIT_ECO)/port_checks_$*.log 2>&1 \
	  || { tail -5 $(UNIT_ECO)/port_checks_$*.log; exit 1; }
	@tail -1 $(UNIT_ECO)/port_checks_$*.log

$(UNIT_ECO)/msu_%.lib: $(UNIT_ECO)/msu_%.raw.lib $(UNIT_ECO)/port_checks_%.tsv scripts/correct_view.py $(ECO_VIEW_POWER)
	python3 scripts/correct_view.py --view $< --checks $(UNIT_ECO)/port_checks_$*.tsv --clock-slew 20 --data-slew 20 \
	  --drives $(UNIT_ECO)/port_drives_$*.tsv --driver $(UNIT_DRIVER) --driver-lib $(call driver_lib,LVT,$*) \
	  --power $(ECO_VIEW_POWER) --corner $* --out $@ --report $(UNIT_ECO)/view_shifts_$*.tsv

# Sign-off of the ECO'd levels, against the netlists synthesized from the patched RTL. Each run is
# named by its configuration's file, as build/signoff/msu_tile_eco and build/signoff/msu_eco.
.PHONY: eco-signoff-tile eco-signoff-unit eco-target-links eco-view-power-table

eco-signoff-tile: eco-synth
	signoff run signoff/msu_tile_eco.toml -j $(SIGNOFF_JOBS)

eco-signoff-unit: eco-synth
	signoff run signoff/msu_eco.toml -j $(SIGNOFF_JOBS)

# The project's own targets and checks on the ECO'd levels, each the release 1.2 target of the same
# name run on the ECO'd folders, with results in build/targets_eco. A miss that stays open is listed
# in signoff/pending under the target's name here (eco-flat-timing, for example).
ECO_TARGETS_DIR = build/targets_eco
ECO_CHECKS = targets scan-flush scan-flush-fails floorplan-check floorplan-check-fails timing-agreement \
  timing-agreement-fails power-breakdown power-breakdown-fails
ECO_TARGET_VARIABLES = TARGETS_DIR=$(ECO_TARGETS_DIR) TARGET_SIGNOFF=$(ECO_TARGETS_DIR)/signoff \
  TARGET_TILE=$(TILE_ECO) TARGET_UNIT=$(UNIT_ECO) STAGE_DATABASES=$(ECO_TARGETS_DIR)/stages \
  SCAN_TILE_NETLIST=$(TILE_ECO)/12_finish.v SCAN_UNIT_NETLIST=$(UNIT_ECO)/12_finish.v \
  SHIFT_POWER_DIR=$(ECO_TARGETS_DIR)/shift_power SHIFT_ACTIVITY=$(ECO_TARGETS_DIR)/shift_power/shift.saif \
  FLOORPLAN_FAILS=$(ECO_TARGETS_DIR)/floorplan_fails PENDING_PREFIX=eco-

.PHONY: $(addprefix eco-,$(ECO_CHECKS))
$(addprefix eco-,$(ECO_CHECKS)): eco-%: eco-target-links
	$(MAKE) --no-print-directory $* $(ECO_TARGET_VARIABLES)

# Link the ECO'd sign-off runs and stage databases under release 1.2's level names, which the power
# scripts look for. The stage lists take the release 1.2 databases up to recovery and the ECO'd
# ones after it, so that the cells of both ECO stages count under 11_eco.
eco-target-links:
	@mkdir -p $(ECO_TARGETS_DIR)/signoff $(ECO_TARGETS_DIR)/stages/msu_tile $(ECO_TARGETS_DIR)/stages/msu
	@ln -sfn $(CURDIR)/build/signoff/msu_tile_eco $(ECO_TARGETS_DIR)/signoff/msu_tile
	@ln -sfn $(CURDIR)/build/signoff/msu_eco $(ECO_TARGETS_DIR)/signoff/msu
	@for stage in $(POWER_STAGES); do \
	  case $$stage in 11_eco|12_finish) tile=$(TILE_ECO); unit=$(UNIT_ECO) ;; *) tile=build/msu_tile; unit=build/msu ;; esac; \
	  ln -sf $(CURDIR)/$$tile/$$stage.odb $(ECO_TARGETS_DIR)/stages/msu_tile/$$stage.odb; \
	  ln -sf $(CURDIR)/$$unit/$$stage.odb $(ECO_TARGETS_DIR)/stages/msu/$$stage.odb; \
	done

# Write the ECO'd views' power table from the ECO'd sign-off runs, as in
#   make eco-view-power-table LAYOUT_COMMITS="msu_tile=COMMIT msu=COMMIT"
eco-view-power-table: eco-target-links
	$(MAKE) --no-print-directory view-power-table $(ECO_TARGET_VARIABLES) VIEW_POWER_TABLE=flow/view_power_eco.tsv

# Table registers' clock arrival of the ECO'd tile against release 1.2's, at every corner
TABLE_CLOCK = build/targets_eco/table_clock
TABLE_CLOCK_RUN = sta -no_init -threads 4 -exit scripts/table_clock.tcl
.PHONY: table-clock table-clock-fails

$(TABLE_CLOCK)/before/%.tsv: build/msu_tile/12_finish.v build/msu_tile/final.spef scripts/table_clock.tcl constraints/msu_tile_func.sdc
	@mkdir -p $(@D)
	CORNER=$* OUT=$@ NETLIST=$< SPEF=build/msu_tile/final.spef SDC=constraints/msu_tile_func.sdc \
	  $(TABLE_CLOCK_RUN) > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

$(TABLE_CLOCK)/after/%.tsv: $(TILE_ECO)/12_finish.v $(TILE_ECO)/final.spef scripts/table_clock.tcl constraints/msu_tile_func.sdc
	@mkdir -p $(@D)
	CORNER=$* OUT=$@ NETLIST=$< SPEF=$(TILE_ECO)/final.spef SDC=constraints/msu_tile_func.sdc \
	  $(TABLE_CLOCK_RUN) > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

table-clock: $(foreach side,before after,$(foreach corner,SS TT FF,$(TABLE_CLOCK)/$(side)/$(corner).tsv))
	python3 scripts/check_table_clock.py --before $(TABLE_CLOCK)/before --after $(TABLE_CLOCK)/after \
	  --table $(TABLE_CLOCK)/table_clock.tsv

# The check must fail on arrivals moved by 6 ps, and on a file that lost its header
table-clock-fails: $(foreach corner,SS TT FF,$(TABLE_CLOCK)/before/$(corner).tsv)
	rm -rf $(TABLE_CLOCK)/doctored && mkdir -p $(TABLE_CLOCK)/doctored/late $(TABLE_CLOCK)/doctored/bare
	for corner in SS TT FF; do \
	  awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == "table" { $$3 += 6 } 1' $(TABLE_CLOCK)/before/$$corner.tsv \
	    > $(TABLE_CLOCK)/doctored/late/$$corner.tsv; \
	  tail -n +2 $(TABLE_CLOCK)/before/$$corner.tsv > $(TABLE_CLOCK)/doctored/bare/$$corner.tsv; \
	done
	python3 scripts/check_table_clock.py --before $(TABLE_CLOCK)/before --after $(TABLE_CLOCK)/before
	! python3 scripts/check_table_clock.py --before $(TABLE_CLOCK)/before --after $(TABLE_CLOCK)/doctored/late
	! python3 scripts/check_table_clock.py --before $(TABLE_CLOCK)/before --after $(TABLE_CLOCK)/doctored/bare
	@echo "table-clock-fails: the check failed on the late arrivals and the broken file, as it must"

# Layout pictures of the ECO'd levels, as for release 1.2
.PHONY: eco-images
eco-images: doc/images/msu_tile_eco.png doc/images/msu_eco.png

doc/images/msu_tile_eco.png: $(TILE_ECO)/12_finish.def flow/image.tcl
	@mkdir -p doc/images
	DEF=$< IMAGE=$@ WIDTH=1200 HIDDEN_LAYERS="M7 M8 M9" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl

doc/images/msu_eco.png: $(UNIT_ECO)/12_finish.def $(TILE_ECO)/msu_tile.lef flow/image.tcl
	@mkdir -p doc/images
	DEF=$< IMAGE=$@ WIDTH=400 HIDDEN_LAYERS="M8 M9" MACRO_LEFS=$(TILE_ECO)/msu_tile.lef QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/image.tcl

# Release 1.3 again from the same commit, outside make test and make signoff: its ECO'd levels, their
# hand-off into build/handoff_1.3, the proof of the ECO'd tile's netlist and the checks of its patch.
# The ECO'd levels' sign-off runs stay with eco-signoff-tile and eco-signoff-unit.
.PHONY: release-1.3
release-1.3:
	$(MAKE) --no-print-directory eco-routed
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.3
	$(MAKE) --no-print-directory equivalence-tile-eco
	$(MAKE) --no-print-directory eco-rtl-checks
	@echo "release-1.3: the ECO'd levels, their hand-off and their proofs passed"
