# Hand-off to the chip team

# Release 1.5, release 1.4's tile under the smaller unit, is handed off by default. Releases 1.2, 1.3
# and 1.4 can be handed off again, each into a folder of its own, with make handoff HANDOFF_RELEASE=1.2,
# 1.3 or 1.4.
HANDOFF_RELEASE ?= 1.5
ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF = build/handoff_1.2
HANDOFF_FROM_msu_tile = build/msu_tile
HANDOFF_FROM_msu = build/msu
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF = build/handoff_1.3
HANDOFF_FROM_msu_tile = build/msu_tile_eco
HANDOFF_FROM_msu = build/msu_eco
else ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF = build/handoff_1.4
HANDOFF_FROM_msu_tile = build/msu_tile_respin
HANDOFF_FROM_msu = build/msu_respin
else
HANDOFF = build/handoff
HANDOFF_FROM_msu_tile = build/msu_tile_respin
HANDOFF_FROM_msu = build/msu_compact
endif

HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LEVELS = msu_tile msu
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = SS TT FF
HANDOFF_STA = sta -no_init -threads 4 -exit
HANDOFF_OPENROAD = openroad -exit -no_splash -threads 4
SDC_HELPER = /opt/signoff/sdc.tcl

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).v $(1).physical.v $(1).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
UNIT_HANDOFF_VIEWS = $(HANDOFF)/msu/msu.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/msu/msu_$(corner).lib)

.PHONY: handoff handoff-check handoff-fails

handoff: $(HANDOFF_FILES) handoff-check handoff-fails
	@echo "handoff: release $(HANDOFF_RELEASE), $(words $(HANDOFF_FILES)) files in $(HANDOFF)/msu_tile and $(HANDOFF)/msu"

# Views, netlists, parasitics and constraints of one level: $(call handoff_level,LEVEL,BLOCK_VIEWS,BLOCK_LEFS)
define handoff_level
$(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)): \
  $(HANDOFF)/$(1)/%: $(HANDOFF_FROM_$(1))/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FROM_$(1))/12_finish.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF_FROM_$(1))/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).physical.v: $(HANDOFF_FROM_$(1))/12_finish.def scripts/handoff_physical.tcl $(3)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	DEF=$$< OUT=$$@ MACRO_LEFS="$(3)" $(HANDOFF_OPENROAD) scripts/handoff_physical.tcl > $(HANDOFF_WORK)/$(1)/physical.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/physical.log; rm -f $$@; exit 1; }
	@grep "^handoff_physical:" $(HANDOFF_WORK)/$(1)/physical.log | tail -1

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(mode).pins): $(HANDOFF_WORK)/$(1)/%.pins: \
  $(HANDOFF_FROM_$(1))/12_finish.v $(HANDOFF_FROM_$(1))/final.spef constraints/$(1).sdc constraints/$(1)_%.sdc \
  scripts/handoff_pins.tcl $(SDC_HELPER) $(2)
	@mkdir -p $$(@D)
	DESIGN=$(1) SDC=constraints/$(1)_$$*.sdc OUT=$$@ NETLIST=$(HANDOFF_FROM_$(1))/12_finish.v \
	  SPEF=$(HANDOFF_FROM_$(1))/final.spef BLOCK_VIEWS="$(2)" \
	  $(HANDOFF_STA) scripts/handoff_pins.tcl > $(HANDOFF_WORK)/$(1)/$$*.pins.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/$$*.pins.log; exit 1; }
	@grep "^handoff_pins: .* at " $(HANDOFF_WORK)/$(1)/$$*.pins.log

# Write each mode's file beside its final name, and move it there once a fresh session reads it cleanly
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)/$(1)_%.sdc: \
  $(HANDOFF_WORK)/$(1)/%.pins constraints/$(1).sdc constraints/$(1)_%.sdc scripts/handoff_sdc.tcl \
  scripts/read_handoff_sdc.tcl $(HANDOFF_FROM_$(1))/12_finish.v $(2)
	@mkdir -p $$(@D)
	MODE_SDC=constraints/$(1)_$$*.sdc PINS=$$< OUT=$(HANDOFF_WORK)/$(1)/$(1)_$$*.sdc HELPER=$(SDC_HELPER) \
	  $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$$*.sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/$$*.sdc.log; exit 1; }
	DESIGN=$(1) SDC=$(HANDOFF_WORK)/$(1)/$(1)_$$*.sdc NETLIST=$(HANDOFF_FROM_$(1))/12_finish.v BLOCK_VIEWS="$(2)" \
	  $(HANDOFF_STA) scripts/read_handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$$*.read.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/$$*.read.log; exit 1; }
	@grep "^read_handoff_sdc: clocks" $(HANDOFF_WORK)/$(1)/$$*.read.log
	mv $(HANDOFF_WORK)/$(1)/$(1)_$$*.sdc $$@
endef

$(eval $(call handoff_level,msu_tile,,))
$(eval $(call handoff_level,msu,$(HANDOFF)/msu_tile/msu_tile_SS.lib,$(HANDOFF)/msu_tile/msu_tile.lef))

# The unit's views as a chip that holds one unit reads them
handoff-check: $(UNIT_HANDOFF_VIEWS) scripts/check_handoff.tcl tests/cases/views/one_unit.v
	@mkdir -p $(HANDOFF_WORK)
	VIEWS=$(HANDOFF)/msu NETLIST=tests/cases/views/one_unit.v $(HANDOFF_OPENROAD) scripts/check_handoff.tcl \
	  > $(HANDOFF_WORK)/check_handoff.log 2>&1 || { grep "^check_handoff:" $(HANDOFF_WORK)/check_handoff.log; exit 1; }
	@grep "^check_handoff:" $(HANDOFF_WORK)/check_handoff.log

# The check must fail on a Liberty view without irq, the writer on an exception without a reason,
# and the reading session on a reference pin that matches nothing
handoff-fails: $(UNIT_HANDOFF_VIEWS) $(HANDOFF)/msu/msu_func.sdc scripts/check_handoff.tcl scripts/handoff_sdc.tcl \
  scripts/read_handoff_sdc.tcl tests/cases/handoff/bare_exception.sdc tests/cases/handoff/bare_exception.pins
	rm -rf $(HANDOFF)/broken && mkdir -p $(HANDOFF)/broken
	cp $(HANDOFF)/msu/msu.lef $(HANDOFF)/msu/msu_TT.lib $(HANDOFF)/msu/msu_FF.lib $(HANDOFF)/broken/
	awk '/^ *pin *\( *"?irq"? *\) *\{/ { skip = 1 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) skip = 0; next } 1' \
	  $(HANDOFF)/msu/msu_SS.lib > $(HANDOFF)/broken/msu_SS.lib
	grep -q 'pin *( *"\?irq"\? *)' $(HANDOFF)/msu/msu_SS.lib
	! grep -q 'pin *( *"\?irq"\? *)' $(HANDOFF)/broken/msu_SS.lib
	! VIEWS=$(HANDOFF)/broken NETLIST=tests/cases/views/one_unit.v $(HANDOFF_OPENROAD) scripts/check_handoff.tcl \
	  > $(HANDOFF)/broken/check_handoff.log 2>&1
	grep "^check_handoff: irq is in the LEF but not in the SS Liberty" $(HANDOFF)/broken/check_handoff.log
	grep "^check_handoff: FAIL" $(HANDOFF)/broken/check_handoff.log
	! MODE_SDC=tests/cases/handoff/bare_exception.sdc PINS=tests/cases/handoff/bare_exception.pins \
	  OUT=$(HANDOFF)/broken/bare_exception.sdc HELPER=$(SDC_HELPER) $(HANDOFF_STA) scripts/handoff_sdc.tcl \
	  > $(HANDOFF)/broken/bare_exception.log 2>&1
	grep "^handoff_sdc: FAIL no written reason" $(HANDOFF)/broken/bare_exception.log
	sed 's/-reference_pin \[get_pins {/&missing_/' $(HANDOFF)/msu/msu_func.sdc > $(HANDOFF)/broken/msu_func.sdc
	grep -q missing_ $(HANDOFF)/broken/msu_func.sdc
	! DESIGN=msu SDC=$(HANDOFF)/broken/msu_func.sdc NETLIST=$(HANDOFF_FROM_msu)/12_finish.v \
	  BLOCK_VIEWS=$(HANDOFF)/msu_tile/msu_tile_SS.lib \
	  $(HANDOFF_STA) scripts/read_handoff_sdc.tcl > $(HANDOFF)/broken/read_msu_func.log 2>&1
	grep "^read_handoff_sdc: FAIL" $(HANDOFF)/broken/read_msu_func.log
	@echo "handoff-fails: the check, the writer and the reading session failed on the broken inputs, as they must"
