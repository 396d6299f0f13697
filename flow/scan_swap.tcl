# Scan flop swap

source flow/setup.tcl
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]

# Swap each DFFHQN for the SDFH of the same drive and put it on scan enable.
# The masters differ in pins, so swapMaster refuses them and the flop is made anew, in its group.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$vt]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

# Leave no plain flop behind
set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential] &&
      ![string match SDFH* [[$inst getMaster] getName]] &&
      ![string match ICG* [[$inst getMaster] getName]]} {
    puts "not a scan flop: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
puts "$swapped flops swapped to scan flops"
connect_supplies

save_stage 4_scan_swap
