# Power ECO of release 1.3

ECO_DIR := build/eco
ECO_PATCH := eco/power.patch
ECO_LEVELS := msu_tile msu
ECO_TILE_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SYNTH_TILE_RTL))
ECO_UNIT_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SYNTH_UNIT_RTL))

.PHONY: eco-rtl eco-synth eco-designs eco-equivalence eco-equivalence-fails eco-bench power-intent power-intent-fails
.PHONY: eco-rtl-checks

# Every check of the patched RTL, one after another
eco-rtl-checks:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-designs
	$(MAKE) --no-print-directory eco-equivalence
	$(MAKE) --no-print-directory eco-equivalence-fails
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory power-intent
	$(MAKE) --no-print-directory power-intent-fails

# Apply the patch to a copy of the frozen RTL
eco-rtl: $(ECO_DIR)/rtl.done

$(ECO_DIR)/rtl.done: $(wildcard rtl/*.sv) $(ECO_PATCH)
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

# Copy of the patched RTL with a broken case on top: $(call eco_case,NAME)
define eco_case
$(ECO_DIR)/cases/$(1)/rtl.done: $(ECO_DIR)/rtl.done tests/cases/eco/$(1).patch
	rm -rf $(ECO_DIR)/cases/$(1) && mkdir -p $(ECO_DIR)/cases/$(1)
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/cases/$(1)/rtl
	patch -p1 -d $(ECO_DIR)/cases/$(1) < tests/cases/eco/$(1).patch
	touch $$@
endef

$(foreach case,lost_bit enable_tied,$(eval $(call eco_case,$(case))))

# Synthesize the patched copy with the frozen rules and settings. The netlists are the reference
# of the ECO'd layouts.
eco-synth: $(ECO_DIR)/rtl.done
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_DIR)/synth SYNTH_TILE_RTL="$(ECO_TILE_RTL)" \
	  SYNTH_UNIT_RTL="$(ECO_UNIT_RTL)" synth

# Read the design files of the ECO'd levels through scratch configurations, then run the
# sign-off command's design, bench and coverage checks on the patched RTL
$(ECO_DIR)/signoff/%.toml: designs/%_eco.json
	@mkdir -p $(@D)
	printf 'include = "signoff/%s.limits.toml"\ndesign = "designs/%s_eco.json"\n' $* $* > $@

eco-designs: $(ECO_DIR)/rtl.done $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/signoff/$(level).toml)
	for level in $(ECO_LEVELS); do \
	  signoff validate $(ECO_DIR)/signoff/$$level.toml || exit 1; \
	  signoff run $(ECO_DIR)/signoff/$$level.toml --only design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(ECO_DIR)/signoff/$$level.function > $(ECO_DIR)/signoff/$$level.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/signoff/$$level.log; exit 1; }; \
	  grep "^PASS\|^FAIL\|^SIGNOFF" $(ECO_DIR)/signoff/$$level.log; \
	done

# Patched RTL against frozen RTL at the tile and the unit. Each proof takes 4 threads, so they run
# in turn.
.NOTPARALLEL: eco-equivalence
eco-equivalence: eco-equivalence-tile eco-equivalence-unit
	@echo "eco-equivalence: msu_tile, every register and every output equal"
	@echo "eco-equivalence: msu, every register and every output equal"

# The tile proof must fail on a hold that drops an accumulator bit
eco-equivalence-fails: eco-equivalence-lost-bit
	@echo "eco-equivalence-fails: the tile proof failed on the lost bit, as it must"
