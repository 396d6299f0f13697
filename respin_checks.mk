# Checks of release 1.4's patched RTL

RESPIN_LEVELS := msu_tile msu

.PHONY: respin-designs respin-equivalence respin-equivalence-fails respin-rtl-checks

# Every check of the patched RTL, one after another
respin-rtl-checks:
	$(MAKE) --no-print-directory respin-designs
	$(MAKE) --no-print-directory respin-equivalence
	$(MAKE) --no-print-directory respin-equivalence-fails
	$(MAKE) --no-print-directory respin-bench
	$(MAKE) --no-print-directory respin-power-intent
	$(MAKE) --no-print-directory respin-power-intent-fails

# Copy of the patched RTL with a broken case on top: $(call respin_case,NAME)
define respin_case
$(RESPIN_DIR)/cases/$(1)/rtl.done: $(RESPIN_DIR)/rtl.done tests/cases/respin/$(1).patch
	rm -rf $(RESPIN_DIR)/cases/$(1) && mkdir -p $(RESPIN_DIR)/cases/$(1)
	cp -r $(RESPIN_DIR)/rtl $(RESPIN_DIR)/cases/$(1)/rtl
	patch -p1 -d $(RESPIN_DIR)/cases/$(1) < tests/cases/respin/$(1).patch
	touch $$@
endef

$(foreach case,lost_bit enable_tied,$(eval $(call respin_case,$(case))))

# Patched RTL against frozen RTL at the tile and the unit. Each proof takes 4 threads, so they run
# in turn.
.NOTPARALLEL: respin-equivalence respin-equivalence-fails
respin-equivalence: respin-equivalence-tile respin-equivalence-unit
	@echo "respin-equivalence: msu_tile, every register and every output equal, convert_out while the convert bit is set"
	@echo "respin-equivalence: msu, every register and every output equal"

# The tile proof must fail with convert_out compared in every cycle, at convert_out alone, and on a
# hold that drops an accumulator bit
respin-equivalence-fails: respin-equivalence-convert-out respin-equivalence-lost-bit
	@echo "respin-equivalence-fails: the tile proof failed at convert_out outside the conversion cycle, and on the lost bit, as it must"

# Read the design files of release 1.4 through scratch configurations, then run the sign-off
# command's design, bench and coverage checks on the patched RTL
$(RESPIN_DIR)/signoff/%.toml: designs/%_respin.json
	@mkdir -p $(@D)
	printf 'include = "signoff/%s.limits.toml"\ndesign = "designs/%s_respin.json"\n' $* $* > $@

respin-designs: $(RESPIN_DIR)/rtl.done $(foreach level,$(RESPIN_LEVELS),$(RESPIN_DIR)/signoff/$(level).toml)
	for level in $(RESPIN_LEVELS); do \
	  start=$$(date +%s); \
	  signoff validate $(RESPIN_DIR)/signoff/$$level.toml || exit 1; \
	  signoff run $(RESPIN_DIR)/signoff/$$level.toml --only design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(RESPIN_DIR)/signoff/$$level.function > $(RESPIN_DIR)/signoff/$$level.log 2>&1 \
	    || { tail -20 $(RESPIN_DIR)/signoff/$$level.log; exit 1; }; \
	  grep "^PASS\|^FAIL\|^SIGNOFF" $(RESPIN_DIR)/signoff/$$level.log; \
	  echo "respin-designs: $$level, $$(( $$(date +%s) - start )) s"; \
	done
