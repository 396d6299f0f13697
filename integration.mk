# Integration trial: 24 units from their hand-off views, with a fabric stub under each

TRIAL = build/integration
TRIAL_UNITS = 24
# Signal pins of the unit other than clk
TRIAL_UNIT_PINS = 129

# The hand-off is read as delivered. Its files are named by their absolute path, which no rule of
# the levels matches, so the trial never starts a rebuild of the unit and stops where a file is
# missing.
TRIAL_HANDOFF ?= $(abspath build/handoff/msu)
TRIAL_VIEWS = $(TRIAL_HANDOFF)/msu.lef $(foreach corner,SS TT FF,$(TRIAL_HANDOFF)/msu_$(corner).lib)

TRIAL_SETTINGS = tests/integration/settings.tcl
TRIAL_FLOW = flow/setup.tcl $(TRIAL_SETTINGS) tests/integration/msu_trial.sdc $(TRIAL_VIEWS)
TRIAL_ENV = DESIGN=msu_trial SETTINGS=$(TRIAL_SETTINGS) BUILD=$(TRIAL) HANDOFF=$(TRIAL_HANDOFF)

.PHONY: trial trial-layout

trial: trial-layout
	@echo "trial: layout done"

trial-layout: $(TRIAL)/12_finish.def

# Run one stage of the trial's layout and add its wall time to times.txt:
# $(call trial_stage,STAGE,SCRIPT,VARIABLES)
trial_stage = @start=$$(date +%s); echo "trial: $(1)"; \
  $(TRIAL_ENV) $(3) $(PNR) -log $(TRIAL)/$(1).log $(2) > /dev/null || { tail -5 $(TRIAL)/$(1).log; exit 1; }; \
  grep -h "^saved\|^die:\|^fences:\|behind the unit clk pins\|^clock delay:\|^SS \|^FF \|Number of violations = \|^Design area" \
    $(TRIAL)/$(1).log | tail -8; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TRIAL)/times.txt

$(TRIAL)/msu_trial.v: tests/integration/make_netlist.py $(TRIAL_HANDOFF)/msu.lef
	@mkdir -p $(@D)
	rm -f $(TRIAL)/times.txt
	python3 tests/integration/make_netlist.py --lef $(TRIAL_HANDOFF)/msu.lef --units $(TRIAL_UNITS) --out $@

$(TRIAL)/1_floorplan.odb: $(TRIAL)/msu_trial.v tests/integration/floorplan.tcl flow/edge_pins.tcl $(TRIAL_FLOW)
	$(call trial_stage,1_floorplan,tests/integration/floorplan.tcl,NETLIST=$<)

$(TRIAL)/3_pdn.odb: $(TRIAL)/1_floorplan.odb tests/integration/pdn.tcl $(TRIAL_FLOW)
	$(call trial_stage,3_pdn,tests/integration/pdn.tcl)

$(TRIAL)/7_place.odb: $(TRIAL)/3_pdn.odb tests/integration/place.tcl $(TRIAL_FLOW)
	$(call trial_stage,7_place,tests/integration/place.tcl)

$(TRIAL)/8_cts.odb: $(TRIAL)/7_place.odb tests/integration/cts.tcl tests/integration/clock_report.tcl flow/scan.tcl $(TRIAL_FLOW)
	$(call trial_stage,8_cts,tests/integration/cts.tcl)

# Repair, routing and fill by the levels' own stage scripts
$(TRIAL)/9_repair.odb: $(TRIAL)/8_cts.odb flow/repair.tcl flow/corners.tcl $(TRIAL_FLOW)
	$(call trial_stage,9_repair,flow/repair.tcl)

$(TRIAL)/10_global_route.odb: $(TRIAL)/9_repair.odb flow/global_route.tcl flow/corners.tcl $(TRIAL_FLOW)
	$(call trial_stage,10_global_route,flow/global_route.tcl)

$(TRIAL)/11_route.odb: $(TRIAL)/10_global_route.odb flow/route.tcl flow/corners.tcl $(TRIAL_FLOW)
	$(call trial_stage,11_route,flow/route.tcl)

$(TRIAL)/12_finish.odb $(TRIAL)/12_finish.def $(TRIAL)/12_finish.v $(TRIAL)/12_finish.spef &: \
  $(TRIAL)/11_route.odb flow/finish.tcl flow/corners.tcl $(TRIAL_FLOW)
	$(call trial_stage,12_finish,flow/finish.tcl)
