# Test and sign-off targets

SIGNOFF_JOBS ?= 4
LEVELS := msu_tile msu
TILE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Finished levels that the project's own checks read
TARGET_TILE ?= build/msu_tile
TARGET_UNIT ?= build/msu
FLOORPLAN_FAILS ?= build/floorplan_fails
TARGET_PLACED_TILE ?= build/msu_tile/7_place.def

.PHONY: test function early routed-checks floorplan-check floorplan-check-fails compact-chain release-1.4

# Everything that CI runs, in the order that fails soonest: release 1.5's chain of release 1.2's tile,
# release 1.4's tile from it and the derivative's unit on release 1.4's tile, with their checks and the
# derivative's hand-off
test: function reset-x reset-x-fails compact-chain early routed-checks compact-floorplan-check \
  compact-floorplan-check-fails compact-scan-flush compact-scan-flush-fails handoff equivalence-tile-respin \
  equivalence-unit-compact
	@echo "test: all checks passed"

compact-chain: respin-tile-routed compact-routed

# Release 1.2's unit and release 1.4's re-timed unit, with the same checks, release 1.2's proofs and
# release 1.4's hand-off into build/handoff_1.4
release-1.4:
	$(MAKE) --no-print-directory routed respin-unit-routed
	$(MAKE) --no-print-directory early routed-checks floorplan-check floorplan-check-fails scan-flush scan-flush-fails \
	  equivalence CHECK_LEVELS="msu_tile:build/msu_tile msu:build/msu"
	$(MAKE) --no-print-directory routed-checks CHECK_LEVELS="msu_respin:build/msu_respin"
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.4
	@echo "release-1.4: all checks passed"

# Bench, coverage and mutants of both levels under the sign-off command
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$$level.function || exit 1; \
	done

# Constraints and taps of the placed layouts, each configuration with its build folder
CHECK_LEVELS ?= msu_tile_respin:build/msu_tile_respin msu_compact:build/msu_compact
early: $(foreach level,$(CHECK_LEVELS),$(lastword $(subst :, ,$(level)))/7_place.def)
	for level in $(CHECK_LEVELS); do \
	  signoff run signoff/$${level%%:*}.toml --early $${level#*:}/7_place.def -j $(SIGNOFF_JOBS) || exit 1; \
	done

# Constraints, macros, supplies, routing and slack of the routed layouts; a miss
# fails unless the pending list names it
ROUTED_CHECKS = constrained,sdc,exceptions,macros,grid,routing,slack
check_gds = $(lastword $(subst :, ,$(1)))/$(if $(findstring msu_tile,$(1)),msu_tile,msu).gds
routed-checks: $(foreach level,$(CHECK_LEVELS),$(call check_gds,$(level)))
	for level in $(CHECK_LEVELS); do \
	  signoff run signoff/$${level%%:*}.toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$${level%%:*}.routed \
	    || exit 1; \
	done

# Floorplan and scan targets: utilization as placed, the rest on the finished layouts
floorplan-check: $(TARGET_PLACED_TILE) $(TARGET_TILE)/12_finish.def $(TARGET_UNIT)/12_finish.def \
  $(TARGET_TILE)/msu_tile.lef
	python3 scripts/check_floorplan.py --level msu_tile --def $(TARGET_PLACED_TILE) \
	  --lef $(TILE_LEFS) --utilization 72 --utilization-tolerance 5 --aspect 4 6 --pin-layer M5 --chains 8 \
	  --settings flow/msu_tile.tcl --top-layer M6
	python3 scripts/check_floorplan.py --level msu_tile --def $(TARGET_TILE)/12_finish.def \
	  --lef $(TILE_LEFS) --aspect 4 6 --pin-layer M5 --chains 8 \
	  --settings flow/msu_tile.tcl --top-layer M6
	python3 scripts/check_floorplan.py --level msu --def $(TARGET_UNIT)/12_finish.def \
	  --lef $(TILE_LEFS) $(TARGET_TILE)/msu_tile.lef --most-height-over-width 6 --tiles 16 --most-channel 10 \
	  --settings flow/msu.tcl --top-layer M7 $(UNIT_FLOORPLAN_LIMITS)

# The floorplan check must fail on a layout that misses its targets, and on a finished tile in which
# a scan path through a pair of inverters carries the complement
floorplan-check-fails: build/msu_tile/7_place.def $(TARGET_TILE)/12_finish.def tests/floorplan/break_pair.py
	! python3 scripts/check_floorplan.py --level msu_tile --def build/msu_tile/7_place.def \
	  --lef $(TILE_LEFS) --utilization 60 --aspect 1 2 --pin-layer M4 --chains 9 \
	  --settings flow/msu_tile.tcl --top-layer M5
	mkdir -p $(FLOORPLAN_FAILS)
	python3 tests/floorplan/break_pair.py --def $(TARGET_TILE)/12_finish.def --out $(FLOORPLAN_FAILS)/odd_pair.def
	! python3 scripts/check_floorplan.py --level msu_tile --def $(FLOORPLAN_FAILS)/odd_pair.def \
	  --lef $(TILE_LEFS) --aspect 4 6 --pin-layer M5 --chains 8 --settings flow/msu_tile.tcl --top-layer M6 \
	  > $(FLOORPLAN_FAILS)/odd_pair.log
	grep "^check_floorplan: FAIL 7 of 8 chains run from scan_in to scan_out" $(FLOORPLAN_FAILS)/odd_pair.log
	@echo "floorplan-check-fails: the check failed on wrong targets and on the odd inverter pair, as it must"
