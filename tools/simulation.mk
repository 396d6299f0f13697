# Simulator runs of the project's own checks

SIM = poppy sim --threads 2
UNIT_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/msu.json'))['files']))")
RESET_X_FILES = $(UNIT_RTL) tb/cells/ICGx1_ASAP7_75t_L.sv tests/reset_x/msu_reset_x_tb.sv

.PHONY: reset-x reset-x-fails

# No control output is unknown after reset, in four states
reset-x:
	$(SIM) --top msu_reset_x_tb $(RESET_X_FILES)

# The same check must fail on an RTL copy with a reset removed
reset-x-fails:
	rm -rf build/reset_x && mkdir -p build/reset_x
	cp -r rtl tb tests designs build/reset_x/
	cd build/reset_x && patch -p1 -s < tests/cases/reset_x/lost_reset.patch
	cd build/reset_x && ! $(SIM) --top msu_reset_x_tb $(RESET_X_FILES)
	@echo "reset-x-fails: the check failed on the broken copy, as it must"

# Scan flush through every chain of the finished netlists
SCAN_TILE_NETLIST ?= build/msu_tile/12_finish.v
SCAN_UNIT_NETLIST ?= build/msu/12_finish.v
SCAN_CELLS = build/scan/cells
SCAN_SIM = poppy sim --threads 4 -nospecify --top scan_flush_tb

.PHONY: scan-flush scan-flush-fails scan-cells

# Cell models of the LVT and SLVT flavours, renamed from the platform's RVT models
scan-cells:
	rm -rf $(SCAN_CELLS) && mkdir -p $(SCAN_CELLS)
	for model in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SCAN_CELLS)/$${name}_L.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(SCAN_CELLS)/$${name}_SL.v; \
	done
	echo 'module TAPCELL_ASAP7_75t_L; endmodule' > $(SCAN_CELLS)/tap.v

scan-flush: scan-cells $(SCAN_TILE_NETLIST) $(SCAN_UNIT_NETLIST)
	$(SCAN_SIM) -DSCAN_TILE $(SCAN_CELLS)/*.v $(SCAN_TILE_NETLIST) tests/scan/scan_flush_tb.sv
	$(SCAN_SIM) $(SCAN_CELLS)/*.v $(SCAN_TILE_NETLIST) $(SCAN_UNIT_NETLIST) tests/scan/scan_flush_tb.sv

# The flush must fail on a tile netlist with one scan input tied low
scan-flush-fails: scan-cells $(SCAN_TILE_NETLIST)
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI(1'"'"'b0)/' $(SCAN_TILE_NETLIST) > build/scan/broken_tile.v
	! $(SCAN_SIM) -DSCAN_TILE $(SCAN_CELLS)/*.v build/scan/broken_tile.v tests/scan/scan_flush_tb.sv
	@echo "scan-flush-fails: the flush failed on the broken chain, as it must"

# Activity of a shift through every chain of the finished netlists, for the unit's shift power.
# The first 5,500 cycles fill every chain with the random pattern, and the activity covers the
# 5,500 after them, 10% more than the longest chain of release 1.4 (5,011 flops).
SHIFT_ACTIVITY = build/integration/shift_power/shift.saif
SHIFT_FILL_CYCLES = 5500
SHIFT_WINDOW_CYCLES = 5500
SHIFT_PERIOD_PS = 5000

$(SHIFT_ACTIVITY): $(SCAN_TILE_NETLIST) $(SCAN_UNIT_NETLIST) tests/scan/scan_flush_tb.sv tools/simulation.mk | scan-cells
	@mkdir -p $(@D)
	$(SCAN_SIM) -DSHIFT_CYCLES=$$(( $(SHIFT_FILL_CYCLES) + $(SHIFT_WINDOW_CYCLES) )) \
	  --activity $@.part --activity-scope scan_flush_tb.dut --activity-from $$(( $(SHIFT_FILL_CYCLES) * $(SHIFT_PERIOD_PS) )) \
	  $(SCAN_CELLS)/*.v $(SCAN_TILE_NETLIST) $(SCAN_UNIT_NETLIST) tests/scan/scan_flush_tb.sv > $(@D)/shift_sim.log 2>&1 \
	  || { tail -5 $(@D)/shift_sim.log; exit 1; }
	@grep "^scan_flush:" $(@D)/shift_sim.log
	mv $@.part $@
