# Release 1.4 rules that run the tools, included by the top-level Makefile after respin.mk

RESPIN_GOAL := $(.DEFAULT_GOAL)

# The checker refuses paths through links, so it runs in the resolved build folder
RESPIN_EQUIV_DIR := $(shell readlink -f build)/respin/equivalence
RESPIN_MASKED := tests/respin/msu_tile_masked.sv

# Report every point that differs, not the first 16, and write the trace of the first difference
RESPIN_DIFFERENCES := 600

# Frozen RTL as written, patched RTL as generic gates, job and proof, with release 1.3's gate script
# and job: $(call respin_proof,NAME,TOP,FROZEN_SOURCES,PATCHED_SOURCES,SCAN_ENABLE,BUDGET_S,PATCHED_COPY)
define respin_proof
$(RESPIN_EQUIV_DIR)/$(1)/in/frozen.v: $(3) tools/respin.mk
	@mkdir -p $$(@D)
	gatesyn ref --top $(2) $$(addprefix --lib ,$$(EQUIV_LIBS)) \
	  --findings $(RESPIN_EQUIV_DIR)/$(1)/findings.txt -o $$@ $(3) > $(RESPIN_EQUIV_DIR)/$(1)/frozen.log 2>&1 \
	  || { tail -20 $(RESPIN_EQUIV_DIR)/$(1)/frozen.log; exit 1; }

$(RESPIN_EQUIV_DIR)/$(1)/in/patched.gates.v: $(7) $(filter tests/%,$(4)) $(ECO_GATES) tools/respin.mk
	@mkdir -p $$(@D)
	gatesyn $(ECO_GATES) $(2) $$@ $(4) > $(RESPIN_EQUIV_DIR)/$(1)/patched.log 2>&1 \
	  || { tail -20 $(RESPIN_EQUIV_DIR)/$(1)/patched.log; exit 1; }

$(RESPIN_EQUIV_DIR)/$(1)/job.yaml: $(ECO_EQUIV_JOB) tools/respin.mk
	@mkdir -p $$(@D)
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBRARIES@|$$(call equiv_list,$$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$$(call equiv_list,$$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(5)|" -e "s|@BUDGET@|$(6)|" $$< > $$@
	printf 'max_reported_differences: %s\ntrace_vcd: difference.vcd\n' $(RESPIN_DIFFERENCES) >> $$@

$(RESPIN_EQUIV_DIR)/$(1)/done: $(RESPIN_EQUIV_DIR)/$(1)/in/frozen.v $(RESPIN_EQUIV_DIR)/$(1)/in/patched.gates.v \
  $(RESPIN_EQUIV_DIR)/$(1)/job.yaml
	@rm -f $$@ $(RESPIN_EQUIV_DIR)/$(1)/report.json $(RESPIN_EQUIV_DIR)/$(1)/eqcheck.log $(RESPIN_EQUIV_DIR)/$(1)/difference.vcd
	@echo "respin-equivalence: $(1), patched RTL against frozen RTL at $(2)"
	@cd $(RESPIN_EQUIV_DIR)/$(1) && start=$$$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; echo $$$$? > $$@; \
	  echo "respin-equivalence: $(1), $$$$(( $$$$(date +%s) - start )) s"
	@grep -h "Verdict" $(RESPIN_EQUIV_DIR)/$(1)/run.log | sed "s/^.*\[eqcheck\] //"
endef

RESPIN_TILE_FROZEN = $(SYNTH_TILE_RTL) $(RESPIN_MASKED)
RESPIN_TILE_PATCHED = $(RESPIN_TILE_RTL) $(RESPIN_MASKED)
RESPIN_LOST_BIT_RTL = $(patsubst $(RESPIN_DIR)/%,$(RESPIN_DIR)/cases/lost_bit/%,$(RESPIN_TILE_RTL)) $(RESPIN_MASKED)

# Proofs that pass: the tile with convert_out seen only while its convert bit is set, and the unit
$(eval $(call respin_proof,tile,msu_tile_masked,$(RESPIN_TILE_FROZEN),$(RESPIN_TILE_PATCHED),scan_en_in,900,$(RESPIN_DIR)/rtl.done))
$(eval $(call respin_proof,unit,msu,$(SYNTH_UNIT_RTL),$(RESPIN_UNIT_RTL),scan_en,1800,$(RESPIN_DIR)/rtl.done))

# Proofs that must find a difference: the tile with convert_out compared in every cycle, and a hold
# that drops an accumulator bit
$(eval $(call respin_proof,convert-out,msu_tile,$(SYNTH_TILE_RTL),$(RESPIN_TILE_RTL),scan_en_in,900,$(RESPIN_DIR)/rtl.done))
$(eval $(call respin_proof,lost-bit,msu_tile_masked,$(RESPIN_TILE_FROZEN),$(RESPIN_LOST_BIT_RTL),scan_en_in,900,$(RESPIN_DIR)/cases/lost_bit/rtl.done))

# Points that the checker compared, from its report
respin_points = python3 -c "import json, sys; report = json.load(open(sys.argv[1])); points = report['designs'][0]['compare_points']; \
  print('respin-equivalence: $(1), %d points of the frozen RTL compared (%d outputs, %d register inputs), %d one-sided, %d open' \
  % (report['comparison']['compare_points_compared'], points['top_outputs'], points['sequential_inputs'], points['one_sided'], points['open']))" \
  $(RESPIN_EQUIV_DIR)/$(1)/report.json

# Only the checker's exit 0 passes, so a difference and no answer both fail
.PHONY: respin-equivalence-tile respin-equivalence-unit
respin-equivalence-tile respin-equivalence-unit: respin-equivalence-%: $(RESPIN_EQUIV_DIR)/%/done
	@status=$$(cat $<); test $$status -eq 0 || { tail -20 $(RESPIN_EQUIV_DIR)/$*/run.log; rm -f $<; \
	  echo "respin-equivalence: $* failed, exit $$status"; exit 1; }
	@$(call respin_points,$*)

# A proof that must fail has to end in a difference (exit 1), not in no answer
respin_difference = status=$$(cat $(RESPIN_EQUIV_DIR)/$(1)/done); test $$status -eq 1 || { tail -20 $(RESPIN_EQUIV_DIR)/$(1)/run.log; \
	  rm -f $(RESPIN_EQUIV_DIR)/$(1)/done; echo "respin-equivalence: $(1) ended with exit $$status, not a difference"; exit 1; }; \
	  grep -h "Found difference for\|diagnosis: points" $(RESPIN_EQUIV_DIR)/$(1)/run.log | sed "s/^.*\[eqcheck\] //"

.PHONY: respin-equivalence-lost-bit
respin-equivalence-lost-bit: $(RESPIN_EQUIV_DIR)/lost-bit/done
	@$(call respin_difference,lost-bit)

# The tile with convert_out unmasked must differ at convert_out alone, in a cycle with the convert
# bit at 0. The diagnosis also lists the registers that the copies of the convert bit guard, so
# the tile proof has to have passed, which proves every register equal.
RESPIN_CONVERT_OUT := tools/respin_convert_out.py
RESPIN_CONVERT_BIT := $(shell sed -n 's/.*CTRL_CONVERT = \([0-9]*\);/\1/p' rtl/msu_pkg.sv)

.PHONY: respin-equivalence-convert-out
respin-equivalence-convert-out: $(RESPIN_EQUIV_DIR)/convert-out/done $(RESPIN_EQUIV_DIR)/tile/done $(RESPIN_CONVERT_OUT)
	@$(call respin_difference,convert-out)
	@python3 $(RESPIN_CONVERT_OUT) --report $(RESPIN_EQUIV_DIR)/convert-out/report.json \
	  --netlist $(RESPIN_EQUIV_DIR)/convert-out/in/frozen.v --trace $(RESPIN_EQUIV_DIR)/convert-out/difference.vcd \
	  --golden-bit "control_q[$(RESPIN_CONVERT_BIT)]" --candidate-bit "convert_enable[0]" --label "respin-equivalence: convert-out"
	@test $$(cat $(RESPIN_EQUIV_DIR)/tile/done) -eq 0 \
	  || { echo "respin-equivalence: convert-out, the tile proof failed, so no register is proved equal"; exit 1; }
	@echo "respin-equivalence: convert-out, the tile proof proves those registers and every other output equal"

# Simulator runs of the locked testbench on the patched RTL, one for each run of the design file
RESPIN_SIM = poppy sim --threads 2 --top msu_tb
RESPIN_DESIGN = designs/msu_respin.json
RESPIN_SIM_FILES = $(shell python3 -c "import json; design = json.load(open('$(RESPIN_DESIGN)')); \
  print(' '.join(design['files'] + ['tb/cells/ICGx1_ASAP7_75t_L.sv'] + design['bench']['files']))")
RESPIN_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('$(RESPIN_DESIGN)'))['clocks'][0]['period_ns'])")
respin_plusargs = python3 -c "import json; print('\n'.join(json.load(open('$(RESPIN_DESIGN)'))['bench']['plusargs']))"

# Run the bench once for each line of plusargs on standard input, and pass only on exit 0 with
# BENCH PASS and no BENCH FAIL: $(call respin_bench_runs,FOLDER,FILES)
respin_bench_runs = while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s); \
	  $(RESPIN_SIM) $(2) $$plusargs +period_ns=$(RESPIN_PERIOD_NS) > $(1)/$$name.log 2>&1; status=$$?; \
	  echo "$(notdir $(1)): $$name, exit $$status, $$(grep -m1 '^BENCH' $(1)/$$name.log), $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(1)/$$name.log && ! grep -q "BENCH FAIL" $(1)/$$name.log || exit 1; \
	done

.PHONY: respin-bench respin-power-intent respin-power-intent-fails

respin-bench: $(RESPIN_DIR)/rtl.done $(RESPIN_DESIGN)
	rm -rf $(RESPIN_DIR)/bench && mkdir -p $(RESPIN_DIR)/bench
	@$(respin_plusargs) | $(call respin_bench_runs,$(RESPIN_DIR)/bench,$(RESPIN_SIM_FILES))
	@echo "respin-bench: every run of the locked testbench passed on the patched RTL"

# Power intent of every slice under the workload and setup runs, with the check bound into every tile
RESPIN_POWER_INTENT = tests/respin/msu_power_intent.sv

respin-power-intent: $(RESPIN_DIR)/rtl.done $(RESPIN_POWER_INTENT) $(RESPIN_DESIGN)
	rm -rf $(RESPIN_DIR)/power_intent && mkdir -p $(RESPIN_DIR)/power_intent
	@$(respin_plusargs) | grep -e "^+test=workload" -e "^+test=setup" \
	  | $(call respin_bench_runs,$(RESPIN_DIR)/power_intent,$(RESPIN_SIM_FILES) $(RESPIN_POWER_INTENT))
	@for log in $(RESPIN_DIR)/power_intent/*.log; do \
	  echo "respin-power-intent: $$(basename $$log .log)"; \
	  grep "^power_intent: [0-9]\|^power_intent: convert_out\|^power_intent: PASS" $$log; \
	  grep -q "^power_intent: PASS" $$log || { echo "respin-power-intent: no pass in $$log"; exit 1; }; \
	done

# The check must fail on a copy whose slice 0 hold and slice 0 branch gate are enabled in every
# cycle, on both
RESPIN_ENABLE_TIED_FILES = $(patsubst $(RESPIN_DIR)/%,$(RESPIN_DIR)/cases/enable_tied/%,$(RESPIN_SIM_FILES))

respin-power-intent-fails: $(RESPIN_DIR)/cases/enable_tied/rtl.done $(RESPIN_POWER_INTENT) $(RESPIN_DESIGN)
	rm -rf $(RESPIN_DIR)/power_intent_fails && mkdir -p $(RESPIN_DIR)/power_intent_fails
	@! $(respin_plusargs) | grep -e "^+test=setup" \
	  | $(call respin_bench_runs,$(RESPIN_DIR)/power_intent_fails,$(RESPIN_ENABLE_TIED_FILES) $(RESPIN_POWER_INTENT))
	@log=$$(ls $(RESPIN_DIR)/power_intent_fails/*.log); \
	  grep -m1 "slice 0 conversion input" $$log && grep -m1 "slice 0 table clock rose" $$log \
	  && grep "^power_intent: [0-9]" $$log && grep "power_intent: FAIL" $$log
	@echo "respin-power-intent-fails: the check failed on slice 0's tied enables, as it must"

# Release 1.4's finished tile netlist against the patched RTL, as release 1.3's ECO'd tile is proved
RESPIN_NET_DIR := $(RESPIN_EQUIV_DIR)/netlist
RESPIN_TILE_FINISHED := build/msu_tile_respin/12_finish.v

.PHONY: equivalence-tile-respin

$(RESPIN_NET_DIR)/in/ref.v: $(RESPIN_DIR)/rtl.done
	@mkdir -p $(@D)
	gatesyn ref --top msu_tile $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_SCAN_OUTPUT) \
	  --findings $(RESPIN_NET_DIR)/findings.txt -o $@ $(RESPIN_TILE_RTL) > $(RESPIN_NET_DIR)/ref.log 2>&1 \
	  || { tail -20 $(RESPIN_NET_DIR)/ref.log; exit 1; }

$(RESPIN_NET_DIR)/in/net.v: $(RESPIN_TILE_FINISHED) $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	python3 $(EQUIV_NETLIST) $< $@ --remove-port $(EQUIV_SCAN_OUTPUT) $(addprefix --drop-cell ,$(EQUIV_PHYSICAL_CELLS))

$(RESPIN_NET_DIR)/job.yaml: $(EQUIV_JOB) tools/respin.mk
	@mkdir -p $(@D)
	sed -e "s|@TOP@|msu_tile|" -e "s|@LIBRARIES@|$(call equiv_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE_msu_tile)|" $< > $@
	echo "settle_ticks: 1" >> $@

# Only the checker's exit 0 passes. The layout's copies of the convert bit agree with their RTL
# registers after one clock.
equivalence-tile-respin: $(RESPIN_NET_DIR)/in/ref.v $(RESPIN_NET_DIR)/in/net.v $(RESPIN_NET_DIR)/job.yaml
	@rm -f $(RESPIN_NET_DIR)/report.json $(RESPIN_NET_DIR)/eqcheck.log
	@echo "equivalence: msu_tile netlist of release 1.4 against the patched RTL"
	@cd $(RESPIN_NET_DIR) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | sed "s/^.*\[eqcheck\] //"; \
	  echo "equivalence: msu_tile_respin, $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || { tail -20 run.log; echo "equivalence: msu_tile_respin failed, exit $$status"; }; \
	  exit $$status

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(RESPIN_GOAL)
