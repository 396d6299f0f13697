# Equivalence rules, included by the top-level Makefile

EQUIV_GOAL := $(.DEFAULT_GOAL)

# The checker refuses paths through links, so it runs in the resolved build folder
EQUIV_DIR := $(shell readlink -f build)/equivalence
EQUIV_JOB := tools/equivalence.yaml
EQUIV_NETLIST := tools/equivalence_netlist.py

# The last netlist of the layout flow, after routing and fill
EQUIV_STAGE ?= 12_finish

# Cell functions from the slow corner of every flavour
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

# Level settings
EQUIV_RTL_msu_tile = $(SYNTH_TILE_RTL)
EQUIV_RTL_msu = $(SYNTH_UNIT_RTL)
EQUIV_BOXES_msu = --blackbox msu_tile
EQUIV_SCAN_ENABLE_msu_tile = scan_en_in
EQUIV_SCAN_ENABLE_msu = scan_en

# The unit's AXI clock is gated from clk inside it, so clk is the one clock input at both
# levels and the control rule stays on
EQUIV_CLOCKS = clk

# Take the stitched scan outputs off both sides, and the taps off the netlist, so that
# nothing is left for the checker to drop by itself
EQUIV_SCAN_OUTPUT = scan_out
EQUIV_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L

EQUIV_COMMA := ,
EQUIV_SPACE := $(subst ,, )
equiv_list = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(patsubst %,'%',$(1)))

.PHONY: equivalence equivalence-tile equivalence-unit
equivalence: equivalence-tile equivalence-unit

# Placed netlist of a level
build/%/7_place.v: build/%/7_place.odb flow/netlist.tcl
	$(call pnr_run,$*,netlist,7_place_netlist)

# Reference, netlist copy and job of LEVEL, and the check: $(call equivalence_level,LEVEL,NAME)
define equivalence_level
$(EQUIV_DIR)/$(1)/in/ref.v: $$(EQUIV_RTL_$(1))
	@mkdir -p $$(@D)
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) $$(EQUIV_BOXES_$(1)) --remove-port $$(EQUIV_SCAN_OUTPUT) \
	  --findings $(EQUIV_DIR)/$(1)/findings.txt -o $$@ $$(EQUIV_RTL_$(1)) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }

$(EQUIV_DIR)/$(1)/in/net.v: build/$(1)/$(EQUIV_STAGE).v $(EQUIV_NETLIST)
	@mkdir -p $$(@D)
	python3 $(EQUIV_NETLIST) $$< $$@ --remove-port $$(EQUIV_SCAN_OUTPUT) $$(addprefix --drop-cell ,$$(EQUIV_PHYSICAL_CELLS))

$(EQUIV_DIR)/$(1)/job.yaml: $(EQUIV_JOB) tools/equivalence.mk
	@mkdir -p $$(@D)
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBRARIES@|$$(call equiv_list,$$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$$(call equiv_list,$$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$$(EQUIV_SCAN_ENABLE_$(1))|" $$< > $$@

# Only the checker's exit 0 passes, so a difference and no answer both fail
equivalence-$(2): $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_DIR)/$(1)/in/net.v $(EQUIV_DIR)/$(1)/job.yaml
	@rm -f $(EQUIV_DIR)/$(1)/report.json $(EQUIV_DIR)/$(1)/eqcheck.log
	@echo "equivalence: $(1) netlist of stage $(EQUIV_STAGE) against the RTL"
	@cd $(EQUIV_DIR)/$(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h "Verdict" run.log | sed "s/^.*\[eqcheck\] //"; \
	  test $$$$status -eq 0 || { tail -20 run.log; echo "equivalence: $(1) failed, exit $$$$status"; }; \
	  exit $$$$status
endef

$(eval $(call equivalence_level,msu_tile,tile))
$(eval $(call equivalence_level,msu,unit))

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(EQUIV_GOAL)
