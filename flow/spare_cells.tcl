# Spare cells
# Sourced by gplace.tcl after design repair and before legalization, so that the spares
# are legalized with the logic and are in place before the clock tree.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the group's masters, which must be cells that the flow may choose
set spare_masters {}
set group_area 0
foreach {cell count} $spare_group {
  set master [$db findMaster ${cell}_ASAP7_75t_$primary_flavour]
  if {$master eq "NULL"} {
    utl::error FLW 50 "spare cells: no master ${cell}_ASAP7_75t_$primary_flavour"
  }
  foreach pattern $dont_use_after_swap {
    if {[string match $pattern [$master getName]]} {
      utl::error FLW 51 "spare cells: [$master getName] is barred by $pattern"
    }
  }
  lappend spare_masters $master $count
  set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight]}]
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set group_area [expr {$group_area + [$tie_master getWidth] * [$tie_master getHeight]}]

# Collect the placed standard cells with their centres and areas
set cells {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area [$inst getName]]
  set cell_area [expr {$cell_area + $area}]
}
set groups [expr {int(round($spare_area_share * $cell_area / $group_area))}]
puts [format "spare cells: %d standard cells of %.1f um2, %d groups of %.3f um2" [llength $cells] \
  [expr {double($cell_area) / $dbu / $dbu}] $groups [expr {double($group_area) / $dbu / $dbu}]]

# Sort the cells into square bins over the core
set core [$block getCoreArea]
set columns [expr {max(1, int(round(double([$core dx]) / $dbu / $spare_bin)))}]
set rows [expr {max(1, int(round(double([$core dy]) / $dbu / $spare_bin)))}]
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
array set bin_cells {}
array set bin_area {}
foreach cell $cells {
  lassign $cell x y area
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $bin_height))}]
  lappend bin_cells($column,$row) $cell
  set bin_area($column,$row) [expr {[info exists bin_area($column,$row)] ? $bin_area($column,$row) + $area : $area}]
}

# Give each bin that holds logic an even share, and the rest by its cell area
# A bin with less than a tenth of the mean cell area lies mostly under a macro or in a
# blocked channel, and gets no group.
set mean_area [expr {$cell_area / ($columns * $rows)}]
set filled [lsort [lmap bin [array names bin_area] {expr {$bin_area($bin) >= 0.1 * $mean_area ? $bin : [continue]}}]]
set filled_area 0
foreach bin $filled {
  set filled_area [expr {$filled_area + $bin_area($bin)}]
}
set even [expr {max(1, int($groups * $spare_even_share / [llength $filled]))}]
set weighted [expr {max(0, $groups - $even * [llength $filled])}]
array set bin_groups {}
set remainders {}
set given 0
foreach bin $filled {
  set share [expr {$weighted * $bin_area($bin) / $filled_area}]
  set bin_groups($bin) [expr {$even + int($share)}]
  incr given $bin_groups($bin)
  lappend remainders [list [expr {$share - int($share)}] $bin]
}
foreach entry [lsort -real -decreasing -index 0 $remainders] {
  if {$given >= $groups} {
    break
  }
  incr bin_groups([lindex $entry 1])
  incr given
}

# Split points into a number of parts of nearly equal count, each cut across the longer side
proc spare_split {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $points] * double($first) / $count)}]
  return [concat [spare_split [lrange $sorted 0 $cut-1] $first] \
    [spare_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Name the unit that owns most registers among a bin's cells
proc spare_unit {cells} {
  set counts [dict create]
  foreach cell $cells {
    if {[regexp {^(u_[^./]+)[./]} [lindex $cell 3] -> unit]} {
      dict incr counts $unit
    }
  }
  set best -
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# Place each group at the centre of its share of the bin's cells, in one row around it
# Every input of the group hangs on the group's own tie cell and every output is left
# open. The flip-flops sit off the clock net and off the chains.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $build_dir/spare_cells.txt w]
puts $report "bin column row cell_area_um2 unit groups"
set index 0
set spare_cells 0
set spare_flops 0
set untouchable {}
set unit_groups [dict create]
foreach bin $filled {
  lassign [split $bin ,] column row
  set unit [spare_unit $bin_cells($bin)]
  puts $report [format "bin %d %d %.1f %s %d" $column $row [expr {$bin_area($bin) / $dbu / $dbu}] $unit $bin_groups($bin)]
  dict incr unit_groups $unit $bin_groups($bin)
  foreach part [spare_split $bin_cells($bin) $bin_groups($bin)] {
    set x 0
    set y 0
    foreach cell $part {
      incr x [lindex $cell 0]
      incr y [lindex $cell 1]
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {[$core yMin] + ($y / [llength $part] - [$core yMin]) / $row_height * $row_height}]

    set name $spare_prefix$index
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [$tie findITerm $tie_pin] connect $tie_net
    set members {}
    foreach {master count} $spare_masters {
      for {set copy 0} {$copy < $count} {incr copy} {
        set cell [lindex [split [$master getName] _] 0]
        set inst [odb::dbInst_create $block $master ${name}_${cell}_$copy]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend members $inst
      }
    }

    # Put the tie cell in the middle of the row, to keep its net short
    set members [linsert $members [expr {[llength $members] / 2}] $tie]
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $members {
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr spare_flops
      } else {
        lappend untouchable $inst
      }
      incr spare_cells
    }
    puts $report "  $name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
    incr index
  }
}
close $report

# Connect the supplies, then make the logic spares and tie cells dont_touch
# global_connect skips dont_touch cells, so it runs first. The mark keeps every repair
# from rewiring or removing them. The flip-flops stay free, since the tree builder
# refuses to touch a dont_touch flip-flop (ODB-0370).
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
dict for {unit count} $unit_groups {
  puts "spare cells: $count groups in bins where $unit holds most registers"
}
puts "spare cells: $index groups, $spare_cells cells ($spare_flops flip-flops, $index tie cells) in $columns x $rows bins,\
 $even a bin and $weighted by cell area, list in $build_dir/spare_cells.txt"
