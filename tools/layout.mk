# Place and route tool

PNR = laypnr -exit -no_splash
PNR_SETTINGS = tools/router_settings.tcl

# Run flow/SCRIPT.tcl for LEVEL with a log: $(call pnr_run,LEVEL,SCRIPT,LOG,VARIABLES)
pnr_run = DESIGN=$(1) ROUTER_SETTINGS=$(PNR_SETTINGS) $(4) $(PNR) -log build/$(1)/$(3).log flow/$(2).tcl

# The same in a build folder of its own, with the level's settings unless VARIABLES name others:
# $(call pnr_run_at,LEVEL,FOLDER,SCRIPT,LOG,VARIABLES)
pnr_run_at = DESIGN=$(1) $(if $(filter SETTINGS=%,$(5)),,SETTINGS=flow/$(1).tcl) BUILD=$(2) \
  ROUTER_SETTINGS=$(PNR_SETTINGS) $(5) $(PNR) -log $(2)/$(4).log flow/$(3).tcl
