# Synthesis rules, included by the top-level Makefile

SYNTH_GOAL := $(.DEFAULT_GOAL)

SYNTH_DIR ?= build/synth
SYNTH_FLAVOURS ?= L SL
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TILE_RTL := rtl/msu_pkg.sv rtl/msu_clock_gate.sv rtl/msu_csa_tree.sv rtl/msu_product_tree.sv \
  rtl/msu_accumulate_tree.sv rtl/msu_conversion.sv rtl/msu_slice.sv rtl/msu_tile.sv
SYNTH_UNIT_RTL := rtl/msu_pkg.sv $(filter-out rtl/msu_pkg.sv,$(wildcard rtl/msu*.sv))

.PHONY: synth synth-tile synth-unit
synth: synth-tile synth-unit
synth-tile: $(SYNTH_DIR)/msu_tile/msu_tile.lib
synth-unit: $(SYNTH_DIR)/msu/msu.v

# Tile on its own
$(SYNTH_DIR)/msu_tile/msu_tile.v: $(SYNTH_TILE_RTL) constraints/msu_tile.sdc constraints/msu_tile_func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	gatesyn $(SYNTH_SCRIPT) msu_tile $(@D) "$(SYNTH_FLAVOURS)" "" $(SYNTH_TILE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^synth:\|FLOW-040" $(@D)/synth.log

# Timing of the tile netlist, and its view for the unit
$(SYNTH_DIR)/msu_tile/msu_tile.lib: $(SYNTH_DIR)/msu_tile/msu_tile.v tools/synth_timing.tcl
	LEVEL=msu_tile SYNTH_DIR=$(SYNTH_DIR) FLAVOURS="$(SYNTH_FLAVOURS)" sta -no_init -threads 4 -exit tools/synth_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	@grep -h "^worst\|^tns" $(@D)/timing.log
	@test -s $@

# Unit with the tile as a black box
$(SYNTH_DIR)/msu/msu.v: $(SYNTH_UNIT_RTL) constraints/msu.sdc constraints/msu_func.sdc $(SYNTH_SCRIPT) $(SYNTH_DIR)/msu_tile/msu_tile.lib
	@mkdir -p $(@D)
	gatesyn $(SYNTH_SCRIPT) msu $(@D) "$(SYNTH_FLAVOURS)" $(SYNTH_DIR)/msu_tile/msu_tile.lib $(SYNTH_UNIT_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^synth:\|FLOW-040" $(@D)/synth.log
	LEVEL=msu SYNTH_DIR=$(SYNTH_DIR) FLAVOURS="$(SYNTH_FLAVOURS)" sta -no_init -threads 4 -exit tools/synth_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	@grep -h "^worst\|^tns" $(@D)/timing.log

.PHONY: synth-clean
synth-clean:
	rm -rf $(SYNTH_DIR)/msu_tile $(SYNTH_DIR)/msu

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(SYNTH_GOAL)
