# mctf detailed routing of the engineering change
source flow/load.tcl

# Read the database alone, as the route stage does
read_db $build_dir/eco.odb

# Keep the guides of the nets to route only
# The router gives every guide a track assignment, also on a net that keeps its wires,
# and such a net's assigned tracks then overlap its own and its neighbours' wires. A
# trial that kept every guide counted 1.3 million markers in its first pass.
set block [ord::get_db_block]
set kept 0
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } elseif {[llength [$net getGuides]] > 0} {
    incr to_route
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 21 "net [$net getName] has neither wires nor guides"
  }
}
puts "eco_route: $to_route nets to route, $kept nets keep their wires"

# Route the nets without wires; the router keeps the others and mends markers near them
set eco_route_passes 10
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_thread_count $thread_count
detailed_route -output_drc $build_dir/eco_route_drc.rpt -droute_end_iter $eco_route_passes \
  -drc_report_iter_step 1 -verbose 1
check_antennas

save_stage eco_route
