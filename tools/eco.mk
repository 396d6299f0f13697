# Power ECO rules that run the tools, included by the top-level Makefile after eco.mk

ECO_GOAL := $(.DEFAULT_GOAL)

# The checker refuses paths through links, so it runs in the resolved build folder
ECO_EQUIV_DIR := $(shell readlink -f build)/eco/equivalence
ECO_EQUIV_JOB := tools/eco_equivalence.yaml
ECO_GATES := tools/eco_gates.tcl

# Frozen RTL as written, patched RTL as generic gates, job and proof:
# $(call eco_proof,NAME,TOP,FROZEN_SOURCES,PATCHED_SOURCES,SCAN_ENABLE,BUDGET_S,PATCHED_COPY)
define eco_proof
$(ECO_EQUIV_DIR)/$(1)/in/frozen.v: $(3) tools/eco.mk
	@mkdir -p $$(@D)
	gatesyn ref --top $(2) $$(addprefix --lib ,$$(EQUIV_LIBS)) \
	  --findings $(ECO_EQUIV_DIR)/$(1)/findings.txt -o $$@ $(3) > $(ECO_EQUIV_DIR)/$(1)/frozen.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_DIR)/$(1)/frozen.log; exit 1; }

$(ECO_EQUIV_DIR)/$(1)/in/patched.gates.v: $(7) $(ECO_GATES) tools/eco.mk
	@mkdir -p $$(@D)
	gatesyn $(ECO_GATES) $(2) $$@ $(4) > $(ECO_EQUIV_DIR)/$(1)/patched.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_DIR)/$(1)/patched.log; exit 1; }

$(ECO_EQUIV_DIR)/$(1)/job.yaml: $(ECO_EQUIV_JOB) tools/eco.mk
	@mkdir -p $$(@D)
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBRARIES@|$$(call equiv_list,$$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$$(call equiv_list,$$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(5)|" -e "s|@BUDGET@|$(6)|" $$< > $$@

$(ECO_EQUIV_DIR)/$(1)/done: $(ECO_EQUIV_DIR)/$(1)/in/frozen.v $(ECO_EQUIV_DIR)/$(1)/in/patched.gates.v $(ECO_EQUIV_DIR)/$(1)/job.yaml
	@rm -f $$@ $(ECO_EQUIV_DIR)/$(1)/report.json $(ECO_EQUIV_DIR)/$(1)/eqcheck.log
	@echo "eco-equivalence: $(1), patched RTL against frozen RTL at $(2)"
	@cd $(ECO_EQUIV_DIR)/$(1) && eqcheck --config job.yaml > run.log 2>&1; echo $$$$? > $$@
	@grep -h "Verdict" $(ECO_EQUIV_DIR)/$(1)/run.log | sed "s/^.*\[eqcheck\] //"
endef

ECO_TILE_FROZEN = $(SYNTH_TILE_RTL)
ECO_UNIT_FROZEN = $(SYNTH_UNIT_RTL)
ECO_LOST_BIT_RTL = $(patsubst $(ECO_DIR)/%,$(ECO_DIR)/cases/lost_bit/%,$(ECO_TILE_RTL))

# Proofs that pass, then one that must find a difference, a hold that drops an accumulator bit
$(eval $(call eco_proof,tile,msu_tile,$(ECO_TILE_FROZEN),$(ECO_TILE_RTL),scan_en_in,900,$(ECO_DIR)/rtl.done))
$(eval $(call eco_proof,unit,msu,$(ECO_UNIT_FROZEN),$(ECO_UNIT_RTL),scan_en,1800,$(ECO_DIR)/rtl.done))
$(eval $(call eco_proof,lost-bit,msu_tile,$(ECO_TILE_FROZEN),$(ECO_LOST_BIT_RTL),scan_en_in,900,$(ECO_DIR)/cases/lost_bit/rtl.done))

# Points that the checker compared, from its report
eco_points = python3 -c "import json, sys; report = json.load(open(sys.argv[1])); points = report['designs'][0]['compare_points']; \
  print('eco-equivalence: $(1), %d points of the frozen RTL compared (%d outputs, %d register inputs), %d one-sided, %d open' \
  % (report['comparison']['compare_points_compared'], points['top_outputs'], points['sequential_inputs'], points['one_sided'], points['open']))" \
  $(ECO_EQUIV_DIR)/$(1)/report.json

# Only the checker's exit 0 passes, so a difference and no answer both fail
.PHONY: eco-equivalence-tile eco-equivalence-unit
eco-equivalence-tile eco-equivalence-unit: eco-equivalence-%: $(ECO_EQUIV_DIR)/%/done
	@status=$$(cat $<); test $$status -eq 0 || { tail -20 $(ECO_EQUIV_DIR)/$*/run.log; rm -f $<; \
	  echo "eco-equivalence: $* failed, exit $$status"; exit 1; }
	@$(call eco_points,$*)

# A proof that must fail has to end in a difference (exit 1), not in no answer
.PHONY: eco-equivalence-lost-bit
eco-equivalence-lost-bit: $(ECO_EQUIV_DIR)/lost-bit/done
	@status=$$(cat $<); test $$status -eq 1 || { tail -20 $(ECO_EQUIV_DIR)/lost-bit/run.log; rm -f $<; \
	  echo "eco-equivalence: lost-bit ended with exit $$status, not a difference"; exit 1; }
	@grep -h "Found difference for\|diagnosis: points" $(ECO_EQUIV_DIR)/lost-bit/run.log | sed "s/^.*\[eqcheck\] //"

# Simulator runs of the locked testbench on the patched RTL, one for each run of the design file
ECO_SIM = poppy sim --threads 2 --top msu_tb
ECO_DESIGN = designs/msu_eco.json
ECO_SIM_FILES = $(shell python3 -c "import json; design = json.load(open('$(ECO_DESIGN)')); \
  print(' '.join(design['files'] + ['tb/cells/ICGx1_ASAP7_75t_L.sv'] + design['bench']['files']))")
ECO_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('$(ECO_DESIGN)'))['clocks'][0]['period_ns'])")
eco_plusargs = python3 -c "import json; print('\n'.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))"

# Run the bench once for each line of plusargs on standard input, and pass only on exit 0 with
# BENCH PASS and no BENCH FAIL: $(call eco_bench_runs,FOLDER,FILES)
eco_bench_runs = while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s); \
	  $(ECO_SIM) $(2) $$plusargs +period_ns=$(ECO_PERIOD_NS) > $(1)/$$name.log 2>&1; status=$$?; \
	  echo "$(notdir $(1)): $$name, exit $$status, $$(grep -m1 '^BENCH' $(1)/$$name.log), $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(1)/$$name.log && ! grep -q "BENCH FAIL" $(1)/$$name.log || exit 1; \
	done

eco-bench: $(ECO_DIR)/rtl.done $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/bench && mkdir -p $(ECO_DIR)/bench
	@$(eco_plusargs) | $(call eco_bench_runs,$(ECO_DIR)/bench,$(ECO_SIM_FILES))
	@echo "eco-bench: every run of the locked testbench passed on the patched RTL"

# Power intent under the workload and setup runs, with the check bound into every tile
POWER_INTENT_CHECK = tests/eco/msu_power_intent.sv

power-intent: $(ECO_DIR)/rtl.done $(POWER_INTENT_CHECK) $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/power_intent && mkdir -p $(ECO_DIR)/power_intent
	@$(eco_plusargs) | grep -e "^+test=workload" -e "^+test=setup" \
	  | $(call eco_bench_runs,$(ECO_DIR)/power_intent,$(ECO_SIM_FILES) $(POWER_INTENT_CHECK))
	@for log in $(ECO_DIR)/power_intent/*.log; do \
	  echo "power-intent: $$(basename $$log .log)"; \
	  grep "^power_intent: [0-9]\|^power_intent: PASS" $$log; \
	  grep -q "^power_intent: PASS" $$log || { echo "power-intent: no pass in $$log"; exit 1; }; \
	done

# The check must fail on a copy whose branch gates and slice 1's hold are enabled in every cycle
ENABLE_TIED_FILES = $(patsubst $(ECO_DIR)/%,$(ECO_DIR)/cases/enable_tied/%,$(ECO_SIM_FILES))

power-intent-fails: $(ECO_DIR)/cases/enable_tied/rtl.done $(POWER_INTENT_CHECK) $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/power_intent_fails && mkdir -p $(ECO_DIR)/power_intent_fails
	@! $(eco_plusargs) | grep -e "^+test=setup" \
	  | $(call eco_bench_runs,$(ECO_DIR)/power_intent_fails,$(ENABLE_TIED_FILES) $(POWER_INTENT_CHECK))
	@log=$$(ls $(ECO_DIR)/power_intent_fails/*.log); \
	  grep -m1 "conversion input" $$log && grep -m1 "table clock rose" $$log && grep "^power_intent: [0-9]" $$log \
	  && grep "power_intent: FAIL" $$log
	@echo "power-intent-fails: the check failed on the tied enables, as it must"

# The ECO'd tile's finished netlist against the patched RTL, as release 1.2's equivalence does for
# its own levels
ECO_NET_DIR := $(EQUIV_DIR)/msu_tile_eco
.PHONY: equivalence-tile-eco

$(ECO_NET_DIR)/in/ref.v: $(ECO_DIR)/rtl.done
	@mkdir -p $(@D)
	gatesyn ref --top msu_tile $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_SCAN_OUTPUT) \
	  --findings $(ECO_NET_DIR)/findings.txt -o $@ $(ECO_TILE_RTL) > $(ECO_NET_DIR)/ref.log 2>&1 \
	  || { tail -20 $(ECO_NET_DIR)/ref.log; exit 1; }

$(ECO_NET_DIR)/in/net.v: build/msu_tile_eco/12_finish.v $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	python3 $(EQUIV_NETLIST) $< $@ --remove-port $(EQUIV_SCAN_OUTPUT) $(addprefix --drop-cell ,$(EQUIV_PHYSICAL_CELLS))

$(ECO_NET_DIR)/job.yaml: $(EQUIV_JOB) tools/eco.mk
	@mkdir -p $(@D)
	sed -e "s|@TOP@|msu_tile|" -e "s|@LIBRARIES@|$(call equiv_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE_msu_tile)|" $< > $@
	echo "settle_ticks: 1" >> $@

# Only the checker's exit 0 passes. The convert bit's copies agree with their RTL register after
# one clock, as in the proof of the patch.
equivalence-tile-eco: $(ECO_NET_DIR)/in/ref.v $(ECO_NET_DIR)/in/net.v $(ECO_NET_DIR)/job.yaml
	@rm -f $(ECO_NET_DIR)/report.json $(ECO_NET_DIR)/eqcheck.log
	@echo "equivalence: msu_tile netlist of the ECO against the patched RTL"
	@cd $(ECO_NET_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | sed "s/^.*\[eqcheck\] //"; \
	  test $$status -eq 0 || { tail -20 run.log; echo "equivalence: msu_tile_eco failed, exit $$status"; }; \
	  exit $$status

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(ECO_GOAL)
