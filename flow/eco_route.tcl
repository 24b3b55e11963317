# mctf detailed routing after the engineering change
source flow/load.tcl

# Read the database alone, as the route stage does: the ECO round's, eco or eco2
set eco_route_from [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : "eco"}]
set eco_route_to [expr {[info exists ::env(ECO_ROUTE_TO)] ? $::env(ECO_ROUTE_TO) : "eco_route"}]
read_db $build_dir/$eco_route_from.odb

# Remove every signal wire and route the whole design again from its guides
# Routing only the changed nets among the kept wires failed: the router counted over a
# million markers in its first pass on wires that it read back, and stopped with a
# segmentation fault (runs/eco.rst). The guides of the unchanged nets are those of the
# global route, so the router takes much the same paths as before.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco_route: removed the wires of $removed nets"

set eco_route_passes 12
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_thread_count $thread_count
detailed_route -output_drc $build_dir/${eco_route_to}_drc.rpt -droute_end_iter $eco_route_passes \
  -drc_report_iter_step 1 -verbose 1
check_antennas

save_stage $eco_route_to
