# Wire guard on the tile alone, against its own file and a doubled one

suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_verilog $::env(NETLIST)
link_design msu_tile
read_spef $::env(SPEF)
source scripts/wire_guard.tcl

# Pass against the file that was read
check_tile_wire $::env(SPEF) [list ""] clknet_0_clk

# Fail against a file that gives the net twice its wire
if {![catch {check_tile_wire $::env(DOUBLED) [list ""] clknet_0_clk} message]} {
  puts "wire_guard_case: FAIL the guard passed a net whose file gives twice its wire"
  exit 1
}
puts "wire_guard_case: the guard failed on the doubled file, as it must ($message)"
