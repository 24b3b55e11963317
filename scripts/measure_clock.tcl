# Clock insertion delay and skew
source flow/load.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "measure: FAIL, $message"
  exit 1
}

# Read the run from the environment
set corner [setting MEASURE_CORNER]
set database [setting MEASURE_DB]
set spef [setting MEASURE_SPEF]
set insertion_limit [setting MEASURE_INSERTION_LIMIT 350]
set skew_limit [setting MEASURE_SKEW_LIMIT 80]
set clock_name [setting MEASURE_CLOCK clk]
set selftest [setting MEASURE_SELFTEST 0]
# The flow loads SS and FF, and the typical corner is measured as well
set corners [dict merge $corners {typical TT}]
if {![dict exists $corners $corner]} {
  fail "MEASURE_CORNER must be one of [dict keys $corners], not '$corner'"
}
if {![file isfile $database]} {
  fail "no database '$database'"
}
if {$spef ne "" && ![file isfile $spef]} {
  fail "no parasitics '$spef'"
}

# Load one corner only, since a session with several mixes the corners' latencies
set corners [dict create $corner [dict get $corners $corner]]
read_libraries
read_db $database
puts "measure: $database at the $corner corner ([dict get $corners $corner] Liberty)"

# Time the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  puts "measure: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "measure: parasitics estimated from placement"
}
puts "measure: late arrivals of the rising edge of $clock_name, with the SDC's derates"

# Note the drivers without parasitics. A clock net left out of the SPEF would otherwise
# be timed as a bare pin, which makes its sinks early.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set bare_drivers {}
foreach line [split [utl::redirectStringEnd] "\n"] {
  if {[string match " *" $line]} {
    dict set bare_drivers [string trim $line] 1
  }
}

# Collect the sinks, every flip-flop and macro clock pin
# The spare flip-flops are left out, since their clock pins are on tie nets. A used spare
# keeps its spare_ name and counts like any other flip-flop.
source scripts/spares.tcl
proc collect_sinks {} {
  set ties [tie_nets [ord::get_db_block]]
  set flops {}
  set spares 0
  set used {}
  foreach pattern {SDF* DFF*} {
    foreach cell [get_cells * -quiet -filter "ref_name =~ $pattern"] {
      if {[spare_flop [sta::sta_to_db_inst $cell] $ties]} {
        incr spares
        continue
      }
      lappend flops [$cell find_pin CLK]
      if {[string match $::spare_prefix* [get_full_name $cell]]} {
        lappend used [$cell find_pin CLK]
      }
    }
  }
  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        foreach cell [get_cells * -quiet -filter "ref_name == [$master getName]"] {
          lappend macros [$cell find_pin clk]
        }
      }
    }
  }
  puts "measure: [llength $flops] flip-flop and [llength $macros] macro clock pins, $spares spare flip-flops left out"
  puts "measure: [llength $used] used spare flip-flops among the sinks"
  return [list $flops $macros $used]
}
lassign [collect_sinks] flops macros used_spares
set sinks [concat $flops $macros]

# Measure the late and early arrival at each sink, in ps, and find the gate nearest the root above it
proc measure_sinks {sinks} {
  sta::find_timing_cmd 1
  set arrivals {}
  set unclocked {}
  set bare {}
  foreach pin $sinks {
    if {$pin eq "NULL" || $pin eq ""} {
      lappend unclocked "a sink without its clock pin"
      continue
    }
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq "" || ![regexp " $::clock_name \\^ \\(clock prop\\)" [$path tag]]} {
      lappend unclocked $name
      continue
    }
    set gate root
    set parasitics 1
    foreach step [$path pins] {
      if {[string match ICG* [[[$step instance] cell] name]]} {
        set gate [get_full_name [$step instance]]
      }
      if {[dict exists $::bare_drivers [get_full_name $step]]} {
        set parasitics 0
      }
    }
    if {!$parasitics} {
      lappend bare $name
      continue
    }
    set early [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    dict set arrivals $name [list [expr {[$path arrival] * 1e12}] $gate [expr {[$early arrival] * 1e12}]]
  }
  return [list $arrivals $unclocked $bare]
}

# Print the figures and return the names of those that failed
proc report {measured} {
  lassign $measured arrivals unclocked bare
  set failed {}
  if {[llength $unclocked]} {
    puts "measure: unclocked_sinks [llength $unclocked] (no propagated rising $::clock_name arrival, e.g. [lindex $unclocked 0]) FAIL"
    lappend failed unclocked_sinks
  }
  if {[llength $bare]} {
    puts "measure: sinks_without_parasitics [llength $bare] (a clock net on the way has none, e.g. [lindex $bare 0]) FAIL"
    lappend failed sinks_without_parasitics
  }
  if {![dict size $arrivals]} {
    puts "measure: clock_sinks 0 (no arrival measured) FAIL"
    return [lappend failed clock_sinks]
  }

  set ranked [lsort -real -index 1 [lmap {name value} $arrivals {list $name [lindex $value 0]}]]
  set earliest [lindex $ranked 0]
  set latest [lindex $ranked end]
  set total [tcl::mathop::+ {*}[lmap entry $ranked {lindex $entry 1}]]
  set mean [expr {$total / [llength $ranked]}]
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  set insertion_pass [expr {[lindex $latest 1] <= $::insertion_limit}]
  set skew_pass [expr {$skew <= $::skew_limit}]
  puts "measure: clock_sinks [llength $ranked] (flip-flop and macro clock pins)"
  puts [format "measure: insertion_min_ps %.1f (%s)" [lindex $earliest 1] [lindex $earliest 0]]
  puts [format "measure: insertion_mean_ps %.1f (mean over all sinks)" $mean]
  puts [format "measure: insertion_max_ps %.1f (%s, limit %g) %s" [lindex $latest 1] [lindex $latest 0] \
    $::insertion_limit [expr {$insertion_pass ? "PASS" : "FAIL"}]]
  puts [format "measure: skew_ps %.1f (latest minus earliest sink, limit %g) %s" $skew $::skew_limit \
    [expr {$skew_pass ? "PASS" : "FAIL"}]]
  set early_min [tcl::mathfunc::min {*}[lmap {name value} $arrivals {lindex $value 2}]]
  puts [format "measure: skew_early_late_ps %.1f (latest late minus earliest early arrival, derates on both)" \
    [expr {[lindex $latest 1] - $early_min}]]
  if {!$insertion_pass} {
    lappend failed insertion_max_ps
  }
  if {!$skew_pass} {
    lappend failed skew_ps
  }

  # List the extreme sinks and the macros
  foreach entry [lrange $ranked 0 4] {
    puts [format "measure:   early sink %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  foreach entry [lrange $ranked end-4 end] {
    puts [format "measure:   late sink  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  foreach pin $::macros {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      puts [format "measure:   macro      %7.1f ps  %s" [lindex [dict get $arrivals $name] 0] $name]
    }
  }
  foreach pin $::used_spares {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      puts [format "measure:   used spare %7.1f ps  %s" [lindex [dict get $arrivals $name] 0] $name]
    }
  }

  # List the spread of the largest subtrees under the root
  set groups {}
  dict for {name value} $arrivals {
    lassign $value time gate
    dict lappend groups $gate $time
  }
  set sizes [lsort -integer -decreasing -index 1 [lmap {gate times} $groups {list $gate [llength $times]}]]
  foreach entry [lrange $sizes 0 14] {
    set times [lsort -real [dict get $groups [lindex $entry 0]]]
    puts [format "measure:   subtree %5d sinks %7.1f to %7.1f ps  %s" [llength $times] [lindex $times 0] \
      [lindex $times end] [lindex $entry 0]]
  }
  if {[llength $sizes] > 15} {
    puts "measure:   and [expr {[llength $sizes] - 15}] smaller subtrees"
  }
  return $failed
}

if {!$selftest} {
  set failed [report [measure_sinks $sinks]]
  if {[llength $failed]} {
    puts "measure: FAIL, [join $failed {, }]"
    exit 1
  }
  puts "measure: PASS"
  exit 0
}

# Damage the tree in memory and require the measurement to fail on it
set base [report [measure_sinks $sinks]]
puts "measure: selftest base database, [llength $base] failed"
set caught 0
set root [[[ord::get_db_block] findBTerm $clock_name] getNet]

# Hang the first macro clock pin on the root net, ahead of its gate and the tree
set moved [get_full_name [lindex $macros 0]]
set iterm [[ord::get_db_block] findITerm $moved]
set tree_net [$iterm getNet]
$iterm disconnect
$iterm connect $root
estimate_parasitics -placement
set measured [measure_sinks $sinks]
puts "measure: selftest, $moved moved onto the root net"
set failed [report $measured]
set earliest [lindex [lsort -real -index 1 [lmap {name value} [lindex $measured 0] {list $name [lindex $value 0]}]] 0 0]
if {"skew_ps" in $failed && $earliest eq $moved} {
  incr caught
}
$iterm disconnect
$iterm connect $tree_net

# Cut the clock pin of one flip-flop
# The pin is found through the timer, since a register name with brackets is escaped
# differently in OpenDB and in OpenSTA.
set cut [get_full_name [lindex $flops 0]]
set iterm [sta::sta_to_db_pin [lindex $flops 0]]
set tree_net [$iterm getNet]
$iterm disconnect
estimate_parasitics -placement
puts "measure: selftest, $cut cut from the tree"
set failed [report [measure_sinks $sinks]]
if {"unclocked_sinks" in $failed} {
  incr caught
}
$iterm connect $tree_net

# Use one spare flip-flop, as an ECO does, with its clock on a sink's leaf net, then on the
# root net. Its name stays spare_*, so the name rule would leave it out of both.
set block [ord::get_db_block]
set ties [tie_nets $block]
set spare [lindex [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] && [spare_flop $inst $ties] ? $inst : [continue]}
}] 0]
set spare_clock [$spare findITerm CLK]
set tie_net [$spare_clock getNet]
set spare_pin [$spare getName]/CLK
set leaf [[sta::sta_to_db_pin [lindex $flops 0]] getNet]
set base_count [llength $sinks]
foreach {kind net} [list leaf $leaf root $root] {
  $spare_clock disconnect
  $spare_clock connect $net
  estimate_parasitics -placement
  puts "measure: selftest, $spare_pin on the $kind net [$net getName]"
  lassign [collect_sinks] flops macros used_spares
  set measured [measure_sinks [concat $flops $macros]]
  set failed [report $measured]
  set arrivals [lindex $measured 0]
  set earliest [lindex [lsort -real -index 1 [lmap {name value} $arrivals {list $name [lindex $value 0]}]] 0 0]
  set counted [expr {[dict size $arrivals] == $base_count + 1 && [dict exists $arrivals $spare_pin]}]
  if {$kind eq "leaf" && $counted && $failed eq $base} {
    incr caught
  }
  if {$kind eq "root" && $counted && "skew_ps" in $failed && $earliest eq $spare_pin} {
    incr caught
  }
}
$spare_clock disconnect
$spare_clock connect $tie_net

if {$caught == 4} {
  puts "measure: selftest PASS, all three faults caught and the used spare measured on a leaf"
  exit 0
}
puts "measure: selftest FAIL, a fault went unnoticed"
exit 1
