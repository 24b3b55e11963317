# scan_en arrival at the SE pins
source flow/load.tcl

# Load one corner, the stage's database and its parasitics
set corner_name [expr {[info exists ::env(SCAN_ENABLE_CORNER)] ? $::env(SCAN_ENABLE_CORNER) : "slow"}]
set stage [expr {[info exists ::env(SCAN_ENABLE_STAGE)] ? $::env(SCAN_ENABLE_STAGE) : "final"}]
set corners [dict create $corner_name [dict get $corners $corner_name]]
open_stage $stage
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
  set parasitics "$build_dir/final.spef"
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Time the shift mode as sign-off does
set ::clock_tree_built 1
read_sdc constraints/mctf_shift.sdc
set_propagated_clock [all_clocks]
set_thread_count 4
puts "scan enable: $stage at the $corner_name corner, constraints/mctf_shift.sdc, $parasitics"

# Walk the tree from the port buffer and count the buffers above each SE pin
set block [ord::get_db_block]
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
set depths {}
set tree_cells {}
set buffers 0
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr buffers
      lappend tree_cells [sta::find_instance [$inst getName]]
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict set depths $pin_name $depth
    }
  }
}
set depth_values [dict values $depths]
if {![llength $depth_values]} {
  utl::error FLW 40 "scan enable: no SE pin below scan_en"
}
set se_count 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && [$se getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr se_count
  }
}
if {$se_count != [dict size $depths]} {
  utl::error FLW 41 "scan enable: [dict size $depths] of $se_count connected SE pins lie below scan_en through buffers"
}
puts "scan enable: [dict size $depths] SE pins below $buffers buffers, depth [tcl::mathfunc::min {*}$depth_values] to [tcl::mathfunc::max {*}$depth_values]"

# Report the paths of least setup and hold slack, and the worst transition in the tree
set se_pins {}
foreach pin [get_pins -hierarchical */SE] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend se_pins $pin
  }
}
report_checks -from [get_ports scan_en] -to $se_pins -path_delay max -format full_clock_expanded -fields {slew fanout}
report_checks -from [get_ports scan_en] -to $se_pins -path_delay min -format full_clock_expanded -fields {slew fanout}

# The earliest and the latest edge at any SE pin, after the edge at the port
# The port's arrival is the external delay on the clock's latency, read at the port's
# own pin of the top instance.
set port_pin [sta::find_pin scan_en]
if {$port_pin eq "NULL" || $port_pin eq ""} {
  utl::error FLW 42 "scan enable: no pin scan_en at the top"
}
set port_late [tcl::mathfunc::max [get_property $port_pin arrival_max_rise] [get_property $port_pin arrival_max_fall]]
set port_early [tcl::mathfunc::min [get_property $port_pin arrival_min_rise] [get_property $port_pin arrival_min_fall]]
set latest ""
set earliest ""
foreach pin $se_pins {
  set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    utl::error FLW 43 "scan enable: [get_full_name $pin] has no arrival"
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early [get_full_name $pin]]
  }
}
puts [format "scan enable: port edge at %.1f ps (late) and %.1f ps (early)" $port_late $port_early]
puts [format "scan enable: latest edge at an SE pin %.1f ps after the port, at %s" \
  [expr {[lindex $latest 0] - $port_late}] [lindex $latest 1]]
puts [format "scan enable: earliest edge at an SE pin %.1f ps after the port, at %s" \
  [expr {[lindex $earliest 0] - $port_early}] [lindex $earliest 1]]

set worst 0.0
set worst_pin ""
foreach pin [concat [get_pins -of_objects $tree_cells -filter "direction == output"] $se_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "scan enable: worst transition %.1f ps at %s" $worst $worst_pin]
