# scan_en arrival at the SE pins
source flow/load.tcl
source scripts/spares.tcl

# Load one corner, the stage's database and its parasitics
# SCAN_ENABLE_DIR names the folder that holds the database, the flow's build folder unless set.
set corner_name [expr {[info exists ::env(SCAN_ENABLE_CORNER)] ? $::env(SCAN_ENABLE_CORNER) : "slow"}]
set stage [expr {[info exists ::env(SCAN_ENABLE_STAGE)] ? $::env(SCAN_ENABLE_STAGE) : "final"}]
set stage_dir [expr {[info exists ::env(SCAN_ENABLE_DIR)] && $::env(SCAN_ENABLE_DIR) ne "" ? $::env(SCAN_ENABLE_DIR) : $build_dir}]
set selftest [expr {[info exists ::env(SCAN_ENABLE_SELFTEST)] && $::env(SCAN_ENABLE_SELFTEST)}]
set corners [dict create $corner_name [dict get $corners $corner_name]]
read_libraries
read_db $stage_dir/$stage.odb
puts "flow: opened $stage_dir/$stage.odb"
if {$stage eq "final"} {
  read_spef $stage_dir/final.spef
  set parasitics "$stage_dir/final.spef"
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
# Return the depth of each SE pin below scan_en, the buffer count, the tree's cells and the
# number of connected SE pins of clock gates and of scan flops that are not spares. A
# spare flip-flop has its clock on a tie net, and a used spare counts like any flop.
proc walk_scan_enable {block} {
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
  set ties [tie_nets $block]
  set se_count 0
  foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se ne "NULL" && [$se getNet] ne "NULL" && ![spare_flop $inst $ties]} {
      incr se_count
    }
  }
  return [list $depths $buffers $tree_cells $se_count]
}

set block [ord::get_db_block]
lassign [walk_scan_enable $block] depths buffers tree_cells se_count
set depth_values [dict values $depths]
if {![llength $depth_values]} {
  utl::error FLW 40 "scan enable: no SE pin below scan_en"
}
if {$se_count != [dict size $depths]} {
  utl::error FLW 41 "scan enable: [dict size $depths] of $se_count connected SE pins lie below scan_en through buffers"
}
puts "scan enable: [dict size $depths] SE pins below $buffers buffers, depth [tcl::mathfunc::min {*}$depth_values] to [tcl::mathfunc::max {*}$depth_values]"

# Use one spare flip-flop, as an ECO does, with its clock and SE on those of a scan flop,
# then with its SE left on the tie net. Its name stays spare_*, so the name rule would
# leave it out of both walks.
if {$selftest} {
  set ties [tie_nets $block]
  set spare [lindex [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] && [spare_flop $inst $ties] ? $inst : [continue]}
  }] 0]
  set neighbour [lindex [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] && ![spare_flop $inst $ties] ? $inst : [continue]}
  }] 0]
  set tie_net [[$spare findITerm CLK] getNet]
  set base_count [dict size $depths]
  set caught 0
  foreach {kind pins} {"clock and SE used" {CLK SE} "SE left tied" CLK} {
    foreach pin $pins {
      [$spare findITerm $pin] disconnect
      [$spare findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    estimate_parasitics -placement
    lassign [walk_scan_enable $block] used_depths - - used_count
    set spare_pin [$spare getName]/SE
    puts "scan enable: selftest, [$spare getName] beside [$neighbour getName], $kind:\
 [dict size $used_depths] of $used_count connected SE pins below scan_en, $base_count before"
    if {$kind eq "clock and SE used" && $used_count == $base_count + 1 && [dict size $used_depths] == $used_count} {
      # Time the edited netlist in full, since the arrival query alone leaves the new pin untimed
      sta::find_timing_cmd 1
      set late [get_property [get_pins $spare_pin] arrival_max_rise]
      set port_late [get_property [sta::find_pin scan_en] arrival_max_rise]
      if {[string is double -strict $late] && $late > $port_late} {
        puts [format "scan enable: selftest, %s counted, rising edge %.1f ps after the port" $spare_pin [expr {$late - $port_late}]]
        incr caught
      }
    }
    if {$kind eq "SE left tied" && $used_count == $base_count + 1 && [dict size $used_depths] == $base_count} {
      puts "scan enable: selftest, $spare_pin not below scan_en fails the count"
      incr caught
    }
    foreach pin $pins {
      [$spare findITerm $pin] disconnect
      [$spare findITerm $pin] connect $tie_net
    }
  }
  if {$caught != 2} {
    utl::error FLW 44 "scan enable: selftest FAIL, the used spare was not counted or its tied SE went unnoticed"
  }
  puts "scan enable: selftest PASS, the used spare counted and its tied SE caught"
  exit 0
}

# Report the paths of least setup and hold slack, and the worst transition in the tree
set ties [tie_nets $block]
set se_pins {}
set used_spares {}
foreach pin [get_pins -hierarchical */SE] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![spare_flop $inst $ties]} {
    lappend se_pins $pin
    if {[string match $spare_prefix* [$inst getName]]} {
      lappend used_spares $pin
    }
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
puts "scan enable: [llength $used_spares] used spare flip-flops among the SE pins"
foreach pin $used_spares {
  set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  puts [format "scan enable:   used spare %s, latest edge %.1f ps after the port" [get_full_name $pin] [expr {$late - $port_late}]]
}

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
