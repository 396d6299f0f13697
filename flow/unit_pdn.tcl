# Unit power grid

source flow/setup.tcl
read_db $build/2_pins.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap_options {strap} {
  concat {*}[lmap {key value} $strap {list -$key $value}]
}

# Rails in the rows, M7 straps over the whole column, M8 and M9 above, pins on M9.
# Via arrays above M6 get a cut pitch, since the default ones break the V6 and V8 spacing.
define_pdn_grid -name unit -voltage_domains CORE -pins M9
add_pdn_stripe -grid unit -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid unit -layer M7 {*}[strap_options $m7_strap]
add_pdn_stripe -grid unit -layer M8 {*}[strap_options $m8_strap]
add_pdn_stripe -grid unit -layer M9 {*}[strap_options $m9_strap]
add_pdn_connect -grid unit -layers {M1 M2}
# Split the rail stacks into single cuts, each with pads of its own, since an array's M3 and M5 pads
# lie across their layers and leave the cuts narrower than their top metal (V2.M3.AUX.2, V4.M5.AUX.2).
# The kit's own V5 keeps the M5 pad along M5. The 60 nm pitch keeps the V4 and V5 cuts 36 nm apart.
add_pdn_connect -grid unit -layers {M2 M7} -cut_pitch {0.078 0.078} -fixed_vias {VIA56} -split_cuts {M3 0.06 M4 0.06 M5 0.06}
add_pdn_connect -grid unit -layers {M7 M8}
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the M6 pins of each tile to the M7 straps above it
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

save_stage 3_pdn
