# Tile power grid

source flow/setup.tcl
read_db $build/2_pins.odb

# Connect every supply pin
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 {*}[concat {*}[lmap {key value} $m5_strap {list -$key $value}]]
add_pdn_stripe -grid tile -layer M6 {*}[concat {*}[lmap {key value} $m6_strap {list -$key $value}]]
add_pdn_connect -grid tile -layers {M1 M2}
# Split the rail stacks into single cuts, each with pads of its own. An array's M3 pad lies across
# M3, wider than the 18 nm cuts, and the ASAP7 design rule manual wants each via as wide as its top
# metal (V2.M3.AUX.2). The 60 nm pitch keeps the V4 cuts 36 nm apart.
add_pdn_connect -grid tile -layers {M2 M5} -split_cuts {M3 0.06 M4 0.06}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check that no signal pin touches an M5 strap
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clashes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m5} {
        continue
      }
      foreach strap $straps {
        lassign $strap low high
        if {[$box xMax] > $low - 72 && [$box xMin] < $high + 72} {
          puts "pin [$bterm getName] lies on an M5 strap"
          incr clashes
        }
      }
    }
  }
}
if {$clashes > 0} {
  error "$clashes signal pins touch M5 straps"
}
puts "[llength $straps] M5 straps, no signal pin on them"

save_stage 3_pdn
