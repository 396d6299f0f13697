# Release 1.5 equivalence: the derivative's finished unit netlist against the patched RTL

COMPACT_GOAL := $(.DEFAULT_GOAL)
COMPACT_NET_DIR := $(EQUIV_DIR)/msu_compact
COMPACT_UNIT_FINISHED := build/msu_compact/12_finish.v

.PHONY: equivalence-unit-compact

$(COMPACT_NET_DIR)/in/ref.v: $(RESPIN_DIR)/rtl.done
	@mkdir -p $(@D)
	gatesyn ref --top msu $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_BOXES_msu) --remove-port $(EQUIV_SCAN_OUTPUT) \
	  --findings $(COMPACT_NET_DIR)/findings.txt -o $@ $(RESPIN_UNIT_RTL) > $(COMPACT_NET_DIR)/ref.log 2>&1 \
	  || { tail -20 $(COMPACT_NET_DIR)/ref.log; exit 1; }

$(COMPACT_NET_DIR)/in/net.v: $(COMPACT_UNIT_FINISHED) $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	python3 $(EQUIV_NETLIST) $< $@ --remove-port $(EQUIV_SCAN_OUTPUT) $(addprefix --drop-cell ,$(EQUIV_PHYSICAL_CELLS))

$(COMPACT_NET_DIR)/job.yaml: $(EQUIV_JOB) tools/compact.mk
	@mkdir -p $(@D)
	sed -e "s|@TOP@|msu|" -e "s|@LIBRARIES@|$(call equiv_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE_msu)|" $< > $@

# Only the checker's exit 0 passes, so a difference and no answer both fail
equivalence-unit-compact: $(COMPACT_NET_DIR)/in/ref.v $(COMPACT_NET_DIR)/in/net.v $(COMPACT_NET_DIR)/job.yaml
	@rm -f $(COMPACT_NET_DIR)/report.json $(COMPACT_NET_DIR)/eqcheck.log
	@echo "equivalence: msu netlist of release 1.5 against the patched RTL"
	@cd $(COMPACT_NET_DIR) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | sed "s/^.*\[eqcheck\] //"; \
	  echo "equivalence: msu_compact, $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || { tail -20 run.log; echo "equivalence: msu_compact failed, exit $$status"; }; \
	  exit $$status

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(COMPACT_GOAL)
