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

# Synthesize the patched tile with the frozen rules and settings
respin-synth: $(RESPIN_TILE_NETLIST)

# (the sub-make's own rules build the netlist there)
ifneq ($(SYNTH_DIR),$(RESPIN_DIR)/synth)
$(RESPIN_TILE_NETLIST): $(RESPIN_DIR)/rtl.done constraints/msu_tile.sdc constraints/msu_tile_func.sdc $(SYNTH_SCRIPT)
	$(MAKE) --no-print-directory SYNTH_DIR=$(RESPIN_DIR)/synth SYNTH_TILE_RTL="$(RESPIN_TILE_RTL)" synth-tile
endif
