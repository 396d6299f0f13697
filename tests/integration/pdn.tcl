# Trial supply rails

source flow/setup.tcl
read_db $build/1_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the fabric's rows
define_pdn_grid -name fabric -voltage_domains CORE
add_pdn_stripe -grid fabric -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid fabric -layer M2 -width 0.018 -followpins
add_pdn_connect -grid fabric -layers {M1 M2}
pdngen

save_stage 3_pdn
