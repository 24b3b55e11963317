# mctf detailed routing after the engineering change
source flow/load.tcl

# Read the database alone, as the route stage does: the ECO round's, eco or eco2
set eco_route_from [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : "eco"}]
set eco_route_to [expr {[info exists ::env(ECO_ROUTE_TO)] ? $::env(ECO_ROUTE_TO) : "eco_route"}]
read_db $build_dir/$eco_route_from.odb
set block [ord::get_db_block]

# Remove the wires of the nets listed by an earlier run that stopped on DRT-1231
# The router can find no access point on a pin of a net that keeps its wires, next to
# a changed cell, and then stops in its first pass. Such a net is routed again from its
# guides, as the changed nets are.
set no_access_file $build_dir/${eco_route_to}_no_access.txt
if {[file isfile $no_access_file]} {
  set source [open $no_access_file]
  set names [lsort -unique [split [string trim [read $source]] "\n"]]
  close $source
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 61 "net $name of $no_access_file not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco_route: removed the wires of $removed nets without pin access in an earlier run"
}

# Route only the nets without wires
# eco.tcl removed the wires of every net whose pins changed or moved, and its incremental
# global route gave them guides. Every other net keeps the wires of the routed database,
# which the router reads as routed: its first three passes route only the nets without
# wires, and the later ones mend markers, which can reroute kept nets beside them.
set kept 0
set to_route 0
set unguided {}
array set kept_wire {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set kept_wire([$net getName]) [list [$wire length] [$wire count]]
    incr kept
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr to_route
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 62 "[llength $unguided] nets without wires have no guides, for example [lindex $unguided 0]"
}
puts "eco_route: $to_route nets to route, $kept nets keep their wires"

# Route in detail, and list the nets of pins without access point if the router stops
set eco_route_passes 12
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_thread_count $thread_count
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $build_dir/${eco_route_to}_drc.rpt -droute_end_iter $eco_route_passes \
    -drc_report_iter_step 1 -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set nets {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 63 "detailed route failed: $message"
  }
  set nets [lsort -unique $nets]
  set sink [open $no_access_file a]
  puts $sink [join $nets "\n"]
  close $sink
  utl::error FLW 64 "pins without access point on [llength $nets] nets, listed in $no_access_file for the next run"
}

# Require a wire on every net with two pins or more, and count the kept wires that changed
set open_nets 0
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open_nets
      puts "eco_route: net [$net getName] has no wire"
    }
    continue
  }
  set name [$net getName]
  if {[info exists kept_wire($name)] && $kept_wire($name) ne [list [$wire length] [$wire count]]} {
    incr changed
  }
}
puts "eco_route: $changed of $kept kept wires changed length or size"
if {$open_nets > 0} {
  utl::error FLW 65 "$open_nets nets have no wire after the route"
}
check_antennas

save_stage $eco_route_to
