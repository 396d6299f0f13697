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
	cd build/reset_x && patch -p1 -s < tests/reset_x/lost_reset.patch
	cd build/reset_x && ! $(SIM) --top msu_reset_x_tb $(RESET_X_FILES)
	@echo "reset-x-fails: the check failed on the broken copy, as it must"
