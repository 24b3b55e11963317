# Worst paths of a sign-off run

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "paths: error, $message"
  exit 1
}

set started [clock seconds]

# Read the run from the environment
set signoff_dir [setting PATHS_SIGNOFF]
set mode [setting PATHS_MODE]
set corner [setting PATHS_CORNER]
set output [setting PATHS_OUT]
set count [setting PATHS_COUNT 5]
set selftest [setting PATHS_SELFTEST 0]
if {$mode ni {func shift}} {
  fail "PATHS_MODE must be func or shift, not '$mode'"
}
if {$corner ni {SS TT FF}} {
  fail "PATHS_CORNER must be SS, TT or FF, not '$corner'"
}
if {![string is integer -strict $count] || $count < 1} {
  fail "PATHS_COUNT must be a positive whole number, not '$count'"
}
if {$output eq ""} {
  fail "PATHS_OUT names no output file"
}
set session_dir $signoff_dir/timing/$mode/$corner
set database $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
set constraints $session_dir/effective.sdc
foreach file [list $database $spef $constraints $session_dir/setup.rpt $session_dir/hold.rpt] {
  if {![file isfile $file]} {
    fail "no file '$file' in the sign-off run"
  }
}

source flow/config.tcl
set_thread_count 4

# List the kit Liberty of this corner. Sign-off times with its own patched copy of a file
# where it keeps one, under its liberty folder at the kit file's full path.
set kit_lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach flavour $flavours {
  foreach unpacked [cell_libs $flavour $corner] {
    set name [file tail $unpacked]
    set kit_lib $kit_lib_dir/$name
    if {![file isfile $kit_lib]} {
      set kit_lib $kit_lib.gz
    }
    set patched $signoff_dir/liberty[file dirname [file normalize $kit_lib]]/[file tail $kit_lib]
    if {[file isfile $patched]} {
      set kit_lib $patched
    }
    lappend libraries $kit_lib
  }
}
lappend libraries {*}$macro_libs
set patched_count [llength [lsearch -all -glob $libraries $signoff_dir/*]]

# Load the design as sign-off did
suppress_message STA 1212
puts "paths: reading [llength $libraries] Liberty files at $corner, $patched_count of them sign-off's patched copies"
foreach library $libraries {
  read_liberty $library
}
puts "paths: reading $database"
read_db $database

# Read the parasitics with the hierarchy divider that the SPEF declares
set divider /
set stream [open $spef]
while {[gets $stream line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
    break
  }
}
close $stream
puts "paths: reading $spef"
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Read the constraints that sign-off held in this session. Sign-off wrote them in ns, fF and
# kohm, not in the kit's ps, so the command units must match before they are read.
set_cmd_units -time ns -capacitance fF -resistance kohm
puts "paths: reading $constraints"
read_sdc $constraints

# Propagate every real clock and time with on-chip variation, recovery and gating checks.
# PATHS_SELFTEST=1 leaves the clocks ideal, which the comparison with sign-off below must catch.
if {$selftest} {
  unset_propagated_clock [all_clocks]
  puts "paths: selftest, clocks left ideal, so the comparison with sign-off must fail"
} else {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Name the units of a path's ends by up to two levels of the instance's hierarchy
proc units {start start_is_port end end_is_port} {
  set names {}
  foreach pin [list $start $end] is_port [list $start_is_port $end_is_port] {
    set levels [lrange [split [string range $pin 0 [string last / $pin]-1] .] 0 end-1]
    if {$is_port} {
      lappend names port
    } elseif {![llength $levels]} {
      lappend names top
    } else {
      lappend names [join [lrange $levels 0 1] .]
    }
  }
  if {[lindex $names 0] eq [lindex $names 1]} {
    return [lindex $names 0]
  }
  return [join $names ->]
}

# Split the worst path to each endpoint into its clock, cell, wire and required-time shares.
# The full format with input pins gives a cell arc and a net arc a line each, times in ns.
# The paths come sorted by slack across path groups.
proc worst_paths {side count} {
  utl::redirectStringBegin
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full -fields {input_pin} -digits 6
  set text [utl::redirectStringEnd]

  set number {-?[0-9]+\.[0-9]+}
  set rows {}
  foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] "\x01"] 1 end] {
    set shares [dict create launch 0 input 0 cells 0 wires 0 capture 0 uncertainty 0 crpr 0 library 0 output 0]
    set section header
    set start ""
    set previous_instance ""
    foreach line [lrange [split $block "\n"] 1 end] {
      set line [string trim $line]

      # Skip the header up to the column titles and the summary below the required time
      if {$section eq "header"} {
        if {[string match "Delay*Time*Description" $line]} {
          set section launch
        }
        continue
      }
      if {$section eq "summary"} {
        regexp "^($number)\\s+slack \\(" $line -> slack
        continue
      }
      if {[regexp {^-*$} $line]} {
        continue
      }

      # Split a line into increment, time, edge and description
      if {![regexp "^($number)\\s+($number)\\s+(\[v^\] )?(.*)$" $line -> increment time - description]} {
        set increment ""
        if {![regexp "^($number)\\s+(\[v^\] )?(.*)$" $line -> time - description]} {
          fail "a line of a $side path report that the split does not know: '$line'"
        }
      }

      # Sort the line into its share
      if {[regexp {^clock \S+ \((rise|fall) edge\)$|^clock source latency$|^clock network delay \((propagated|ideal)\)$} \
        $description]} {
        dict set shares [expr {$section eq "launch" ? "launch" : "capture"}] $time
      } elseif {$description eq "data arrival time"} {
        set arrival $time
        set section required
      } elseif {$description eq "data required time"} {
        set required $time
        set section summary
      } elseif {$description eq "input external delay"} {
        dict set shares input [expr {[dict get $shares input] + $increment}]
      } elseif {$description eq "output external delay"} {
        dict set shares output [expr {[dict get $shares output] + $increment}]
      } elseif {$description eq "clock uncertainty"} {
        dict set shares uncertainty [expr {[dict get $shares uncertainty] + $increment}]
      } elseif {$description eq "clock reconvergence pessimism"} {
        dict set shares crpr [expr {[dict get $shares crpr] + $increment}]
      } elseif {[regexp {^(library|clock gating) (setup|hold|recovery|removal) time$} $description]} {
        dict set shares library [expr {[dict get $shares library] + $increment}]
      } elseif {[regexp {^(\S+) \(([^)]*)\)$} $description -> pin cell] && $section eq "launch"} {
        set is_port [expr {$cell in {in out}}]
        set instance [expr {$is_port ? "" : [string range $pin 0 [string last / $pin]-1]}]
        if {$start eq ""} {
          set start $pin
          set start_is_port $is_port
          set share [expr {$is_port ? "input" : "launch"}]
        } elseif {!$is_port && $instance eq $previous_instance} {
          set share cells
        } else {
          set share wires
        }
        dict set shares $share [expr {[dict get $shares $share] + $increment}]
        set end $pin
        set end_is_port $is_port
        set previous_instance $instance
      } elseif {$increment ne "" || $section ne "required"} {
        fail "a line of the $side path report from $start that the split does not know: '$line'"
      }
    }
    if {![info exists slack]} {
      fail "no slack in the $side path report from '$start'"
    }

    # Check that the shares add up to the report's own arrival, required time and slack
    set sum_arrival [expr {[dict get $shares launch] + [dict get $shares input] + [dict get $shares cells] \
      + [dict get $shares wires]}]
    set sum_required [expr {[dict get $shares capture] + [dict get $shares uncertainty] + [dict get $shares crpr] \
      + [dict get $shares library] + [dict get $shares output]}]
    set sum_slack [expr {$side eq "max" ? $sum_required - $sum_arrival : $sum_arrival - $sum_required}]
    if {abs($sum_arrival - $arrival) > 5e-5 || abs($sum_required - $required) > 5e-5 || abs($sum_slack - $slack) > 5e-5} {
      fail "the shares of the $side path to $end do not add up to its arrival $arrival, required time $required\
        and slack $slack"
    }

    lappend rows [dict merge [dict create startpoint $start endpoint $end end_is_port $end_is_port \
      unit [units $start $start_is_port $end $end_is_port] slack $slack] $shares]
    unset slack
    if {[llength $rows] == $count} {
      break
    }
  }
  return $rows
}

# Lay out rows as a table, times in ps
proc table {rows} {
  set columns {startpoint endpoint unit slack launch input cells wires capture uncertainty crpr library output}
  set grid [list $columns]
  foreach row $rows {
    set line {}
    foreach column $columns {
      if {$column in {startpoint endpoint unit}} {
        lappend line [dict get $row $column]
      } else {
        lappend line [format %.1f [expr {[dict get $row $column] * 1000.0}]]
      }
    }
    lappend grid $line
  }
  set widths {}
  foreach column $columns {
    set at [llength $widths]
    lappend widths [tcl::mathfunc::max {*}[lmap line $grid {string length [lindex $line $at]}]]
  }
  set text ""
  foreach line $grid {
    set formatted {}
    foreach value $line width $widths column $columns {
      lappend formatted [format [expr {$column in {startpoint endpoint unit} ? "%-*s" : "%*s"}] $width $value]
    }
    append text [string trimright [join $formatted "  "]] "\n"
  }
  return $text
}

# Take the first path's slack of a sign-off report, in ns
proc signoff_slack {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \(} $text -> slack]} {
    fail "no slack in $report"
  }
  return $slack
}

# Find the worst setup and hold paths
puts "paths: finding the $count worst setup endpoints"
set setup_rows [worst_paths max $count]
puts "paths: finding the $count worst hold endpoints"
set hold_rows [worst_paths min $count]

# Hold the worst slacks to sign-off's own reports of this session
set mismatches {}
foreach {check rows report} [list setup $setup_rows $session_dir/setup.rpt hold $hold_rows $session_dir/hold.rpt] {
  set signoff [signoff_slack $report]
  if {![llength $rows]} {
    fail "no $check path found, sign-off's [file tail $report] has [format %.1f [expr {$signoff * 1000.0}]] ps"
  }
  set here [dict get [lindex $rows 0] slack]
  set line [format "worst %s slack %.1f ps here, %.1f ps in sign-off's %s" $check [expr {$here * 1000.0}] \
    [expr {$signoff * 1000.0}] [file tail $report]]
  puts "paths: $line"
  if {abs($here - $signoff) > 0.0005} {
    lappend mismatches $line
  }
  dict set signoff_slacks $check $signoff
}
if {[llength $mismatches]} {
  fail "the session differs from sign-off by more than 0.5 ps: [join $mismatches {; }]"
}

# Report the single worst path of each check in full
foreach {check side rows} [list setup max $setup_rows hold min $hold_rows] {
  set worst [lindex $rows 0]
  set end [dict get $worst endpoint]
  set target [expr {[dict get $worst end_is_port] ? [get_ports $end] : [get_pins $end]}]
  utl::redirectStringBegin
  report_checks -path_delay $side -to $target -format full_clock_expanded -fields {input_pin slew cap} -digits 4
  dict set full_reports $check [utl::redirectStringEnd]
}

# Write the tables and the full reports
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream "Worst paths of the $mode mode at the $corner corner"
puts $stream ""
puts $stream "Sign-off run: $signoff_dir"
puts $stream "Session: [llength $libraries] Liberty files ($patched_count patched by sign-off), [file tail $spef],\
  timing/$mode/$corner/effective.sdc, propagated clocks, on-chip variation"
puts $stream [format "Sign-off's first paths: setup %.1f ps, hold %.1f ps" \
  [expr {[dict get $signoff_slacks setup] * 1000.0}] [expr {[dict get $signoff_slacks hold] * 1000.0}]]
puts $stream ""
puts $stream "Times are in ps. launch is the clock arrival at the startpoint, and input the port's external"
puts $stream "delay with its driving cell. cells and wires are the sums of cell and net delays on the data path."
puts $stream "capture is the clock arrival at the capturing pin. uncertainty, crpr, library and output are the"
puts $stream "terms of the required time, signed as they enter it. One path is listed for each endpoint."
foreach {check rows} [list setup $setup_rows hold $hold_rows] {
  puts $stream ""
  puts $stream "[string totitle $check], [llength $rows] worst endpoints"
  puts $stream ""
  puts -nonewline $stream [table $rows]
}
foreach check {setup hold} {
  puts $stream ""
  puts $stream "Worst $check path (times in ns)"
  puts $stream ""
  puts -nonewline $stream [dict get $full_reports $check]
}
close $stream
puts "paths: wrote $output in [expr {[clock seconds] - $started}] s"
