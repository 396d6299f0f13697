# Tile abstract and timing view

source flow/setup.tcl
set corner $::env(CORNER)
read_db $build/7_place.odb
read_corner $corner

# Time the view without the port drivers, which would count into every arc
set no_port_drivers 1
read_sdc $sdc
source $platform/setRC.tcl

# Build a clock tree in this session only, not saved. The view times every register through
# its clock net, and unbuffered gated nets would read a few hundred ps late; the reader takes
# the tree's insertion off the arcs again, so they count from the registers' clock.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
clock_tree_synthesis
estimate_parasitics -placement
report_clock_latency
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib

# Close every routing layer over the tile, since it is not routed yet
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" &&
        [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
