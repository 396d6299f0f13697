# Sign-off and the targets that the sign-off command does not measure

TARGETS_DIR ?= build/targets
TARGET_SIGNOFF ?= build/signoff
TARGET_VIEWS ?= $(TARGET_TILE)
TARGET_STA = sta -no_init -threads 4 -exit
TILE_FINAL = $(TARGET_SIGNOFF)/msu_tile/layout/final.v
UNIT_FINAL = $(TARGET_SIGNOFF)/msu/layout/final.v
UNIT_CONSTRAINTS = constraints/msu_func.sdc constraints/msu.sdc

.PHONY: signoff signoff-tile signoff-unit targets
.PHONY: flat-timing flat-timing-fails boundary-slack boundary-slack-fails
.PHONY: slvt-share slvt-share-fails clock-tree clock-tree-fails ir-drop ir-drop-fails
.PHONY: unit-views-slack unit-views-slack-fails wire-guard-fails view-power view-power-fails view-power-table
.PHONY: shift-power shift-power-fails timing-agreement timing-agreement-fails power-breakdown power-breakdown-fails

# Rebuild release 1.2's levels, sign them off, then run every check of the project's own. Then build
# release 1.4's levels and release 1.5's unit and do the same on them, unless they fail to build.
# Release 1.3's ECO'd levels have a target of their own, make release-1.3.
# A level's OPEN verdict passes here, FAIL and ERROR do not.
SIGNOFF_STEPS = signoff-tile signoff-unit targets reset-x reset-x-fails scan-flush scan-flush-fails \
  floorplan-check floorplan-check-fails
RESPIN_SIGNOFF_STEPS = respin-signoff-tile respin-signoff-unit respin-targets respin-scan-flush respin-scan-flush-fails \
  respin-floorplan-check respin-floorplan-check-fails respin-tree-arrivals respin-clock-arrival respin-clock-arrival-fails
COMPACT_SIGNOFF_STEPS = compact-signoff compact-targets compact-scan-flush compact-scan-flush-fails compact-floorplan-check \
  compact-floorplan-check-fails compact-neighbour-skew compact-neighbour-skew-fails compact-census
signoff_steps = for step in $(1); do echo "signoff: $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done

signoff:
	$(MAKE) --no-print-directory routed
	@failed=""; \
	$(call signoff_steps,$(SIGNOFF_STEPS)); \
	echo "signoff: respin-routed"; \
	if $(MAKE) --no-print-directory respin-routed; then \
	  $(call signoff_steps,$(RESPIN_SIGNOFF_STEPS)); \
	else \
	  failed="$$failed respin-routed"; \
	fi; \
	echo "signoff: compact-routed"; \
	if $(MAKE) --no-print-directory compact-routed; then \
	  $(call signoff_steps,$(COMPACT_SIGNOFF_STEPS)); \
	else \
	  failed="$$failed compact-routed"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-tile:
	signoff run signoff/msu_tile.toml -j $(SIGNOFF_JOBS)

signoff-unit:
	signoff run signoff/msu.toml -j $(SIGNOFF_JOBS)

# The five targets and their failing cases, on the last sign-off run of each level, and the unit's
# power in scan shift on the finished netlists. A miss that signoff/pending lists under the step's
# own name, after PENDING_PREFIX, is reported and does not fail the run.
PENDING_PREFIX ?=
targets:
	@failed=""; listed=""; \
	for step in flat-timing flat-timing-fails boundary-slack boundary-slack-fails unit-views-slack unit-views-slack-fails \
	  wire-guard-fails slvt-share slvt-share-fails \
	  clock-tree clock-tree-fails ir-drop ir-drop-fails view-power view-power-fails shift-power shift-power-fails \
	  timing-agreement timing-agreement-fails; do \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    if grep -q "^$(PENDING_PREFIX)$$step[[:space:]]" signoff/pending; then listed="$$listed $$step"; else failed="$$failed $$step"; fi; \
	  fi; \
	done; \
	if [ -n "$$listed" ]; then echo "targets: not met, listed in signoff/pending:$$listed"; fi; \
	if [ -n "$$failed" ]; then echo "targets: FAIL in$$failed"; exit 1; fi; \
	echo "targets: every check passed but those listed in signoff/pending"

# Flat unit at one corner, each tile annotated under its instance
$(TARGETS_DIR)/flat_%/summary.tsv: $(TILE_FINAL) $(UNIT_FINAL) $(TARGET_SIGNOFF)/msu_tile/parasitics/%.spef \
  $(TARGET_SIGNOFF)/msu/parasitics/%.spef scripts/flat_timing.tcl $(UNIT_CONSTRAINTS) $(TARGETS_DIR)/view_%/summary.tsv
	@mkdir -p $(@D)
	CORNER=$* OUT=$(@D) PORT_REFERENCE=$(TARGETS_DIR)/view_$*/summary.tsv TILE_VIEW=netlist TILE_NETLIST=$(TILE_FINAL) UNIT_NETLIST=$(UNIT_FINAL) \
	  TILE_SPEF=$(TARGET_SIGNOFF)/msu_tile/parasitics/$*.spef UNIT_SPEF=$(TARGET_SIGNOFF)/msu/parasitics/$*.spef \
	  $(TARGET_STA) scripts/flat_timing.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@grep "^flat_timing:" $(@D).log

# The unit at one corner on the tile's views, as the sign-off command times it
$(TARGETS_DIR)/view_%/summary.tsv: $(UNIT_FINAL) $(TARGET_VIEWS)/msu_tile_%.lib $(TARGET_SIGNOFF)/msu/parasitics/%.spef \
  scripts/flat_timing.tcl $(UNIT_CONSTRAINTS)
	@mkdir -p $(@D)
	CORNER=$* OUT=$(@D) TILE_VIEW=liberty TILE_LIB=$(TARGET_VIEWS)/msu_tile_$*.lib UNIT_NETLIST=$(UNIT_FINAL) \
	  UNIT_SPEF=$(TARGET_SIGNOFF)/msu/parasitics/$*.spef \
	  $(TARGET_STA) scripts/flat_timing.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@grep "^flat_timing:" $(@D).log

# Setup at SS and hold at FF, flat
flat-timing: $(TARGETS_DIR)/flat_SS/summary.tsv $(TARGETS_DIR)/flat_FF/summary.tsv
	python3 scripts/check_flat_timing.py --setup $(TARGETS_DIR)/flat_SS --hold $(TARGETS_DIR)/flat_FF

# The session must stop on a unit SPEF cut short, and the check must fail on a session that lost
# its hold figure and on a setup limit of a whole cycle
flat-timing-fails: $(TARGETS_DIR)/flat_SS/summary.tsv $(TARGETS_DIR)/flat_FF/summary.tsv
	rm -rf $(TARGETS_DIR)/broken && mkdir -p $(TARGETS_DIR)/broken/flat_FF
	awk '/^\*D_NET/ { nets++ } nets <= 3000' $(TARGET_SIGNOFF)/msu/parasitics/SS.spef > $(TARGETS_DIR)/broken/msu_SS.spef
	! CORNER=SS OUT=$(TARGETS_DIR)/broken/view_SS TILE_VIEW=liberty TILE_LIB=$(TARGET_VIEWS)/msu_tile_SS.lib \
	  UNIT_NETLIST=$(UNIT_FINAL) UNIT_SPEF=$(TARGETS_DIR)/broken/msu_SS.spef \
	  $(TARGET_STA) scripts/flat_timing.tcl > $(TARGETS_DIR)/broken/view_SS.log 2>&1
	grep "^flat_timing: FAIL" $(TARGETS_DIR)/broken/view_SS.log
	grep -v "^hold_slack_ps" $(TARGETS_DIR)/flat_FF/summary.tsv > $(TARGETS_DIR)/broken/flat_FF/summary.tsv
	! python3 scripts/check_flat_timing.py --setup $(TARGETS_DIR)/flat_SS --hold $(TARGETS_DIR)/broken/flat_FF
	! python3 scripts/check_flat_timing.py --setup $(TARGETS_DIR)/flat_SS --hold $(TARGETS_DIR)/flat_FF --least-setup 900
	@echo "flat-timing-fails: the session and the check failed on the broken inputs and the tighter limit, as they must"

# Tile port slack on the views against flat, at every corner
BOUNDARY_CORNERS = SS TT FF
boundary-slack: $(foreach corner,$(BOUNDARY_CORNERS),$(TARGETS_DIR)/view_$(corner)/summary.tsv $(TARGETS_DIR)/flat_$(corner)/summary.tsv)
	python3 scripts/check_boundary.py $(foreach corner,$(BOUNDARY_CORNERS),--compare $(TARGETS_DIR)/view_$(corner) $(TARGETS_DIR)/flat_$(corner))

# The views against a copy of themselves must pass, and fail once one port's slack moves by 11 ps
boundary-slack-fails: $(TARGETS_DIR)/view_SS/summary.tsv
	rm -rf $(TARGETS_DIR)/doctored/view_SS && mkdir -p $(TARGETS_DIR)/doctored/view_SS
	sed 's/^tiles\tliberty$$/tiles\tnetlist/' $(TARGETS_DIR)/view_SS/summary.tsv > $(TARGETS_DIR)/doctored/view_SS/summary.tsv
	cp $(TARGETS_DIR)/view_SS/boundary.tsv $(TARGETS_DIR)/doctored/view_SS/boundary.tsv
	python3 scripts/check_boundary.py --compare $(TARGETS_DIR)/view_SS $(TARGETS_DIR)/doctored/view_SS
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$3 != "Inf" && !moved { $$3 += 11; moved = 1 } 1' \
	  $(TARGETS_DIR)/view_SS/boundary.tsv > $(TARGETS_DIR)/doctored/view_SS/boundary.tsv
	! python3 scripts/check_boundary.py --compare $(TARGETS_DIR)/view_SS $(TARGETS_DIR)/doctored/view_SS
	@echo "boundary-slack-fails: the check failed on the moved port, as it must"

# One unit on a chip at one corner, flat or on the unit's views
UNIT_CHIP = scripts/unit_timing.tcl scripts/wire_guard.tcl tests/cases/views/one_unit.v tests/cases/views/one_unit.sdc
$(TARGETS_DIR)/unit_flat_%/summary.tsv: $(TILE_FINAL) $(UNIT_FINAL) $(TARGET_SIGNOFF)/msu_tile/parasitics/%.spef \
  $(TARGET_SIGNOFF)/msu/parasitics/%.spef $(UNIT_CHIP)
	@mkdir -p $(@D)
	CORNER=$* OUT=$(@D) UNIT_VIEW=netlist TILE_NETLIST=$(TILE_FINAL) UNIT_NETLIST=$(UNIT_FINAL) \
	  TILE_SPEF=$(TARGET_SIGNOFF)/msu_tile/parasitics/$*.spef UNIT_SPEF=$(TARGET_SIGNOFF)/msu/parasitics/$*.spef \
	  $(TARGET_STA) scripts/unit_timing.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@grep "^unit_timing: wrote" $(@D).log

$(TARGETS_DIR)/unit_view_%/summary.tsv: $(TARGET_UNIT)/msu_%.lib $(UNIT_CHIP)
	@mkdir -p $(@D)
	CORNER=$* OUT=$(@D) UNIT_VIEW=liberty UNIT_LIB=$(TARGET_UNIT)/msu_$*.lib \
	  $(TARGET_STA) scripts/unit_timing.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@grep "^unit_timing: wrote" $(@D).log

# Unit port slack on the unit's views against flat, at every corner
unit-views-slack: $(foreach corner,$(BOUNDARY_CORNERS),$(TARGETS_DIR)/unit_view_$(corner)/summary.tsv $(TARGETS_DIR)/unit_flat_$(corner)/summary.tsv)
	python3 scripts/check_boundary.py $(foreach corner,$(BOUNDARY_CORNERS),--compare $(TARGETS_DIR)/unit_view_$(corner) $(TARGETS_DIR)/unit_flat_$(corner))

# The check must fail once one unit port's slack moves by 11 ps
unit-views-slack-fails: $(TARGETS_DIR)/unit_view_SS/summary.tsv $(TARGETS_DIR)/unit_flat_SS/summary.tsv
	rm -rf $(TARGETS_DIR)/doctored/unit_flat_SS && mkdir -p $(TARGETS_DIR)/doctored/unit_flat_SS
	cp $(TARGETS_DIR)/unit_flat_SS/summary.tsv $(TARGETS_DIR)/doctored/unit_flat_SS/
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$3 != "Inf" && !moved { $$3 += 11; moved = 1 } 1' \
	  $(TARGETS_DIR)/unit_flat_SS/boundary.tsv > $(TARGETS_DIR)/doctored/unit_flat_SS/boundary.tsv
	! python3 scripts/check_boundary.py --compare $(TARGETS_DIR)/unit_view_SS $(TARGETS_DIR)/doctored/unit_flat_SS
	@echo "unit-views-slack-fails: the check failed on the moved port, as it must"

# The wire guard of the flat sessions must fail on a tile net whose file gives twice its wire
wire-guard-fails: $(TARGET_TILE)/12_finish.v $(TARGET_TILE)/final.spef scripts/wire_guard.tcl scripts/wire_guard_case.tcl
	mkdir -p $(TARGETS_DIR)/doctored
	awk '$$2 == "clknet_0_clk" && !id { id = $$1 } $$1 == "*D_NET" && $$2 == id { $$3 = $$3 * 2 } 1' \
	  $(TARGET_TILE)/final.spef > $(TARGETS_DIR)/doctored/msu_tile_doubled.spef
	NETLIST=$(TARGET_TILE)/12_finish.v SPEF=$(TARGET_TILE)/final.spef DOUBLED=$(TARGETS_DIR)/doctored/msu_tile_doubled.spef \
	  $(TARGET_STA) scripts/wire_guard_case.tcl > $(TARGETS_DIR)/wire_guard_case.log 2>&1 || { tail -5 $(TARGETS_DIR)/wire_guard_case.log; exit 1; }
	@grep "^wire_guard" $(TARGETS_DIR)/wire_guard_case.log

# SLVT share of the tile, the unit and the unit with its tiles
slvt-share: $(TILE_FINAL) $(UNIT_FINAL)
	python3 scripts/check_slvt.py --netlist msu_tile $(TILE_FINAL) --netlist msu $(UNIT_FINAL)

# The check must fail on a tile netlist with every LVT cell swapped for its SLVT twin
slvt-share-fails: $(TILE_FINAL) $(UNIT_FINAL)
	mkdir -p $(TARGETS_DIR)/doctored
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $(TILE_FINAL) > $(TARGETS_DIR)/doctored/msu_tile_all_slvt.v
	! python3 scripts/check_slvt.py --netlist msu_tile $(TARGETS_DIR)/doctored/msu_tile_all_slvt.v --netlist msu $(UNIT_FINAL)
	@echo "slvt-share-fails: the check failed on the swapped netlist, as it must"

# Clock insertion and skew at SS, flat
clock-tree: $(TARGETS_DIR)/flat_SS/summary.tsv
	python3 scripts/check_clock_tree.py --session $(TARGETS_DIR)/flat_SS

# The check must fail once one flop of tile 3 is clocked 400 ps late
clock-tree-fails: $(TARGETS_DIR)/flat_SS/summary.tsv
	rm -rf $(TARGETS_DIR)/doctored/flat_SS && mkdir -p $(TARGETS_DIR)/doctored/flat_SS
	cp $(TARGETS_DIR)/flat_SS/summary.tsv $(TARGETS_DIR)/doctored/flat_SS/
	awk -F'\t' -v OFS='\t' '$$1 == "flop" && $$2 ~ /^tile\[3\]\./ && !moved { $$3 += 400; moved = 1 } 1' \
	  $(TARGETS_DIR)/flat_SS/clock.tsv > $(TARGETS_DIR)/doctored/flat_SS/clock.tsv
	! python3 scripts/check_clock_tree.py --session $(TARGETS_DIR)/doctored/flat_SS
	@echo "clock-tree-fails: the check failed on the late flop, as it must"

# Static IR drop of the tile and the unit, added up for each rail
IR_REPORTS = --report msu_tile $(TARGET_SIGNOFF)/msu_tile/report.json --report msu $(TARGET_SIGNOFF)/msu/report.json
ir-drop:
	python3 scripts/check_ir_drop.py $(IR_REPORTS)

# The check must fail on a unit report without its VSS drop, and on a limit of 0.1%
ir-drop-fails:
	mkdir -p $(TARGETS_DIR)/doctored
	sed 's|"drop/VSS"|"lost/VSS"|' $(TARGET_SIGNOFF)/msu/report.json > $(TARGETS_DIR)/doctored/msu_report.json
	! python3 scripts/check_ir_drop.py --report msu_tile $(TARGET_SIGNOFF)/msu_tile/report.json \
	  --report msu $(TARGETS_DIR)/doctored/msu_report.json
	! python3 scripts/check_ir_drop.py $(IR_REPORTS) --most 0.1
	@echo "ir-drop-fails: the check failed on the doctored report and the tighter limit, as it must"

# Power of both levels from their sign-off runs, the unit as sixteen tiles and the top
POWER_RUNS = $(foreach level,msu_tile msu,$(TARGET_SIGNOFF)/$(level)/report.json $(TARGET_SIGNOFF)/$(level)/activity/activity.tcl \
  $(foreach corner,SS TT FF,$(TARGET_SIGNOFF)/$(level)/parasitics/$(corner).spef))
$(TARGETS_DIR)/unit_power/summary.tsv: $(TILE_FINAL) $(UNIT_FINAL) $(POWER_RUNS) scripts/unit_power.py \
  $(foreach corner,SS TT FF,$(TARGET_VIEWS)/msu_tile_$(corner).lib)
	@mkdir -p $(@D)
	python3 scripts/unit_power.py --signoff $(TARGET_SIGNOFF) --views $(TARGET_VIEWS) --out $(@D) > $(@D).log 2>&1 \
	  || { tail -5 $(@D).log; exit 1; }
	@grep "^unit_power: .* apart$$" $(@D).log

# One unit on a chip at one corner, on the unit's view alone
$(TARGETS_DIR)/view_power_%/power.tsv: $(TARGET_UNIT)/msu_%.lib scripts/view_power.tcl tests/cases/views/one_unit.v
	@mkdir -p $(@D)
	CORNER=$* UNIT_LIB=$< OUT=$@ $(TARGET_STA) scripts/view_power.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@grep "^view_power: .* dynamic" $(@D).log

# The unit's power on its views against the power script, at every corner
VIEW_POWER_SESSIONS = $(foreach corner,SS TT FF,$(TARGETS_DIR)/view_power_$(corner)/power.tsv)
view-power: $(VIEW_POWER_SESSIONS) $(TARGETS_DIR)/unit_power/summary.tsv
	python3 scripts/check_view_power.py --summary $(TARGETS_DIR)/unit_power/summary.tsv $(addprefix --session ,$(VIEW_POWER_SESSIONS))

# The check must fail on a copy of the TT view whose clock pin has lost its internal power
view-power-fails: $(TARGET_UNIT)/msu_TT.lib $(TARGETS_DIR)/unit_power/summary.tsv scripts/view_power.tcl scripts/check_view_power.py
	rm -rf $(TARGETS_DIR)/doctored/view_power_TT && mkdir -p $(TARGETS_DIR)/doctored/view_power_TT
	awk '/^ *internal_power *\( *\) *\{/ { skip = 1 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) skip = 0; next } 1' \
	  $(TARGET_UNIT)/msu_TT.lib > $(TARGETS_DIR)/doctored/msu_TT.lib
	grep -q internal_power $(TARGET_UNIT)/msu_TT.lib
	! grep -q internal_power $(TARGETS_DIR)/doctored/msu_TT.lib
	CORNER=TT UNIT_LIB=$(TARGETS_DIR)/doctored/msu_TT.lib OUT=$(TARGETS_DIR)/doctored/view_power_TT/power.tsv \
	  $(TARGET_STA) scripts/view_power.tcl > $(TARGETS_DIR)/doctored/view_power_TT.log 2>&1 \
	  || { tail -5 $(TARGETS_DIR)/doctored/view_power_TT.log; exit 1; }
	! python3 scripts/check_view_power.py --summary $(TARGETS_DIR)/unit_power/summary.tsv \
	  --session $(TARGETS_DIR)/doctored/view_power_TT/power.tsv > $(TARGETS_DIR)/doctored/view_power_TT/check.log
	grep "^check_view_power: FAIL TT dynamic" $(TARGETS_DIR)/doctored/view_power_TT/check.log
	@echo "view-power-fails: the check failed on the view without its clock pin's internal power, as it must"

# Write the views' power table from the sign-off runs of both levels. The runs do not record the
# commit of the layouts that they judged, so name them, as in
#   make view-power-table LAYOUT_COMMITS="msu_tile=54ea56b msu=5c4ee2c"
VIEW_POWER_TABLE ?= flow/view_power.tsv
view-power-table:
	@mkdir -p $(TARGETS_DIR)/view_power_table
	python3 scripts/unit_power.py --signoff $(TARGET_SIGNOFF) --views $(TARGET_VIEWS) --out $(TARGETS_DIR)/view_power_table \
	  $(addprefix --layout-commit ,$(LAYOUT_COMMITS)) --table $(VIEW_POWER_TABLE)
# Unit power in scan shift, flat at each corner, with the activity of a simulated shift through
# every chain of the same netlists
SHIFT_POWER_DIR ?= build/integration/shift_power
SHIFT_POWER_CORNERS = SS TT FF
# The window must hold the longest chain's shift at least once, as the flush of the same run measured it.
SHIFT_LONGEST_CHAIN = awk '/^scan_flush: pass chain/ { if ($$5 > most) most = $$5 } END { print most + 0 }' \
  $(dir $(SHIFT_ACTIVITY))shift_sim.log
SHIFT_SESSION = TILE_NETLIST=$(SCAN_TILE_NETLIST) UNIT_NETLIST=$(SCAN_UNIT_NETLIST) \
  TILE_SPEF=$(TARGET_TILE)/final.spef UNIT_SPEF=$(TARGET_UNIT)/final.spef SCOPE=scan_flush_tb/dut \
  LEAST_CYCLES=$$($(SHIFT_LONGEST_CHAIN))

$(SHIFT_POWER_DIR)/%/summary.tsv: $(SHIFT_ACTIVITY) $(SCAN_TILE_NETLIST) $(SCAN_UNIT_NETLIST) $(TARGET_TILE)/final.spef \
  $(TARGET_UNIT)/final.spef scripts/shift_power.tcl constraints/msu_shift.sdc constraints/msu.sdc
	@mkdir -p $(@D)
	CORNER=$* OUT=$(@D) ACTIVITY=$(SHIFT_ACTIVITY) $(SHIFT_SESSION) \
	  $(TARGET_STA) scripts/shift_power.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@grep "^shift_power:" $(@D).log

shift-power: $(foreach corner,$(SHIFT_POWER_CORNERS),$(SHIFT_POWER_DIR)/$(corner)/summary.tsv)
	python3 scripts/check_shift_power.py $(foreach corner,$(SHIFT_POWER_CORNERS),--session $(SHIFT_POWER_DIR)/$(corner)) \
	  --out $(SHIFT_POWER_DIR)/summary.tsv

# The session must stop on an activity file that holds the unit's ports and no scan flop and on a
# chain longer than the window, and the summary must fail on a corner whose session lost its dynamic
# figure
shift-power-fails: $(foreach corner,$(SHIFT_POWER_CORNERS),$(SHIFT_POWER_DIR)/$(corner)/summary.tsv)
	rm -rf $(SHIFT_POWER_DIR)/broken && mkdir -p $(SHIFT_POWER_DIR)/broken/TT
	! CORNER=TT OUT=$(SHIFT_POWER_DIR)/broken/ports_only ACTIVITY=tests/cases/shift_power/ports_only.saif $(SHIFT_SESSION) \
	  LEAST_CYCLES=1 $(TARGET_STA) scripts/shift_power.tcl > $(SHIFT_POWER_DIR)/broken/ports_only.log 2>&1
	grep "^shift_power: FAIL .* scan flop pins" $(SHIFT_POWER_DIR)/broken/ports_only.log
	! CORNER=TT OUT=$(SHIFT_POWER_DIR)/broken/long_chain ACTIVITY=$(SHIFT_ACTIVITY) $(SHIFT_SESSION) \
	  LEAST_CYCLES=$$(( $(SHIFT_WINDOW_CYCLES) + 1 )) $(TARGET_STA) scripts/shift_power.tcl > $(SHIFT_POWER_DIR)/broken/long_chain.log 2>&1
	grep "^shift_power: FAIL the window of .* is shorter than" $(SHIFT_POWER_DIR)/broken/long_chain.log
	grep -v "^internal_mw" $(SHIFT_POWER_DIR)/TT/summary.tsv > $(SHIFT_POWER_DIR)/broken/TT/summary.tsv
	cp $(SHIFT_POWER_DIR)/TT/power.json $(SHIFT_POWER_DIR)/broken/TT/
	! python3 scripts/check_shift_power.py --session $(SHIFT_POWER_DIR)/SS --session $(SHIFT_POWER_DIR)/broken/TT \
	  --session $(SHIFT_POWER_DIR)/FF --out $(SHIFT_POWER_DIR)/broken/summary.tsv
	@echo "shift-power-fails: the session and the summary failed on the broken inputs, as they must"

# The flow's timing of each finished level against sign-off's, endpoint by endpoint: the 100 worst
# setup and hold endpoints of either side, in every mode at SS and FF, within 3 ps. The unit's
# endpoints whose worst path starts at an AXI4-Lite input are left out: the router gives those paths
# no credit for the source latency of axi_clk that launch and capture share, and reads them 17 to
# 19 ps worse than sign-off at FF, with setup slack over 430 ps and hold slack over 20 ps, and up
# to 31 ps worse at SS (hold of u_axi_slave.write_data[26]: 21.6 ps against 52.7 ps).
timing-agreement: $(TARGET_TILE)/endpoints/done $(TARGET_UNIT)/endpoints/done
	@mkdir -p $(TARGETS_DIR)
	python3 scripts/compare_endpoints.py --flow $(TARGET_TILE)/endpoints --signoff $(TARGET_SIGNOFF)/msu_tile \
	  --table $(TARGETS_DIR)/timing_agreement_msu_tile.tsv
	python3 scripts/compare_endpoints.py --flow $(TARGET_UNIT)/endpoints --signoff $(TARGET_SIGNOFF)/msu \
	  --skip-start 'SS:setup:s_axi_*' 'SS:hold:s_axi_*' 'FF:setup:s_axi_*' 'FF:hold:s_axi_*' \
	  --table $(TARGETS_DIR)/timing_agreement_msu.tsv

# The comparison must fail once one endpoint of the tile's flow reads 4 ps better than it is
timing-agreement-fails: $(TARGET_TILE)/endpoints/done
	rm -rf $(TARGETS_DIR)/doctored/endpoints && mkdir -p $(TARGETS_DIR)/doctored/endpoints
	cp $(TARGET_TILE)/endpoints/*.rpt $(TARGETS_DIR)/doctored/endpoints/
	awk '!moved && $$NF == "(MET)" { $$(NF - 1) = sprintf("%.6f", $$(NF - 1) + 4); moved = 1 } 1' \
	  $(TARGET_TILE)/endpoints/func_SS_max.rpt > $(TARGETS_DIR)/doctored/endpoints/func_SS_max.rpt
	! python3 scripts/compare_endpoints.py --flow $(TARGETS_DIR)/doctored/endpoints --signoff $(TARGET_SIGNOFF)/msu_tile \
	  > $(TARGETS_DIR)/doctored/endpoints.log
	grep "^compare_endpoints: FAIL func SS setup: +[3-5]\." $(TARGETS_DIR)/doctored/endpoints.log
	@echo "timing-agreement-fails: the comparison failed on the endpoint moved by 4 ps, as it must"

# Instances of every stage database of both levels, one router session at a time
STAGE_CELLS_DIR = $(TARGETS_DIR)/stage_cells
STAGE_DATABASES ?= build
POWER_STAGES = 1_floorplan 2_pins 3_pdn 4_scan_swap 5_global_place 6_scan_stitch 7_place 8_cts 9_repair \
  10_global_route 11_route 11_recover 11_eco 12_finish
STAGE_LISTS = $(foreach level,msu_tile msu,$(foreach stage,$(POWER_STAGES),$(STAGE_CELLS_DIR)/$(level)/$(stage).tsv))

$(STAGE_LISTS) &: $(foreach level,msu_tile msu,$(foreach stage,$(POWER_STAGES),$(STAGE_DATABASES)/$(level)/$(stage).odb)) \
  scripts/stage_cells.tcl
	@for level in msu_tile msu; do \
	  mkdir -p $(STAGE_CELLS_DIR)/$$level; \
	  for stage in $(POWER_STAGES); do \
	    DATABASE=$(STAGE_DATABASES)/$$level/$$stage.odb OUT=$(STAGE_CELLS_DIR)/$$level/$$stage.tsv \
	      $(PNR) scripts/stage_cells.tcl > $(STAGE_CELLS_DIR)/$$level/$$stage.log 2>&1 \
	      || { tail -5 $(STAGE_CELLS_DIR)/$$level/$$stage.log; exit 1; }; \
	    grep "^stage_cells:" $(STAGE_CELLS_DIR)/$$level/$$stage.log; \
	  done; \
	done

# Power of both levels and of the unit by group, at every corner, on the sign-off runs' activity
POWER_BREAKDOWN_DIR = $(TARGETS_DIR)/power_breakdown
POWER_BREAKDOWN = scripts/power_breakdown.py scripts/power_breakdown.tcl scripts/unit_power.py
$(POWER_BREAKDOWN_DIR)/summary.tsv: $(TILE_FINAL) $(UNIT_FINAL) $(POWER_RUNS) $(STAGE_LISTS) $(POWER_BREAKDOWN) \
  $(foreach corner,SS TT FF,$(TARGET_VIEWS)/msu_tile_$(corner).lib)
	@mkdir -p $(@D)
	python3 scripts/power_breakdown.py --signoff $(TARGET_SIGNOFF) --views $(TARGET_VIEWS) --stages $(STAGE_CELLS_DIR) \
	  --out $(@D) > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@sed -n '/^power_breakdown: unit power by group/,$$p' $(@D).log

power-breakdown: $(POWER_BREAKDOWN_DIR)/summary.tsv

# The breakdown must fail on a tile whose activity file lost half its pins, and on a run folder
# without its parasitics
power-breakdown-fails: $(POWER_RUNS) $(TILE_FINAL) $(POWER_BREAKDOWN)
	rm -rf $(POWER_BREAKDOWN_DIR)/broken && mkdir -p $(POWER_BREAKDOWN_DIR)/broken/cut/msu_tile/activity \
	  $(POWER_BREAKDOWN_DIR)/broken/bare/msu_tile
	for part in layout parasitics report.json; do \
	  ln -s $(abspath $(TARGET_SIGNOFF))/msu_tile/$$part $(POWER_BREAKDOWN_DIR)/broken/cut/msu_tile/$$part; \
	done
	entries=$$(grep -c '^set "::so::activity' $(TARGET_SIGNOFF)/msu_tile/activity/activity.tcl); \
	  awk -v keep=$$((entries / 2)) '!/^set "::so::activity/ || ++kept <= keep' \
	  $(TARGET_SIGNOFF)/msu_tile/activity/activity.tcl > $(POWER_BREAKDOWN_DIR)/broken/cut/msu_tile/activity/activity.tcl
	! python3 scripts/power_breakdown.py --signoff $(POWER_BREAKDOWN_DIR)/broken/cut --levels msu_tile --corners TT \
	  --out $(POWER_BREAKDOWN_DIR)/broken/cut_out > $(POWER_BREAKDOWN_DIR)/broken/cut.log 2>&1
	grep "^power_breakdown: FAIL .* pins have no activity from the workload" $(POWER_BREAKDOWN_DIR)/broken/cut.log
	for part in layout activity report.json; do \
	  ln -s $(abspath $(TARGET_SIGNOFF))/msu_tile/$$part $(POWER_BREAKDOWN_DIR)/broken/bare/msu_tile/$$part; \
	done
	! python3 scripts/power_breakdown.py --signoff $(POWER_BREAKDOWN_DIR)/broken/bare --levels msu_tile \
	  --out $(POWER_BREAKDOWN_DIR)/broken/bare_out > $(POWER_BREAKDOWN_DIR)/broken/bare.log 2>&1
	grep "^power_breakdown: FAIL .* inputs are missing" $(POWER_BREAKDOWN_DIR)/broken/bare.log
	@echo "power-breakdown-fails: the breakdown failed on the cut activity and the missing parasitics, as it must"
