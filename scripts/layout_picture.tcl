# Layout picture for the README
#
# Run: QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/layout_picture.tcl
# with STAGE (default final), PICTURE and PICTURE_KIND in the environment. PICTURE_KIND is
# units (default, cells coloured by unit, written to doc/layout.png) or clock (the clock
# nets, written to runs/clock-nets.png).

source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set kind [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "units"}]
if {$kind ni {units clock}} {
  utl::error FLW 70 "PICTURE_KIND must be units or clock, not $kind"
}
set default_picture [dict get {units doc/layout.png clock runs/clock-nets.png} $kind]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : $default_picture}]
open_stage $stage
set block [ord::get_db_block]

# Hide wires, straps and names
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/V1" visible false

# Draw the clock nets, or cell density before routing
if {$kind eq "clock"} {
  if {$stage in {route final}} {
    gui::set_display_controls "Nets/Clock" visible true
  } else {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  set die [$block getDieArea]
  set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  save_image -area $area -width 1000 $picture
  puts "picture: wrote the clock nets of $stage to $picture"
  return
}

# Unit colours, one highlight group each. The GUI's groups have fixed colours, and
# group 7 (blue) stands for the port and control logic.
set units {
  analysis            0 #00ff00 green
  motion              1 #ffff00 yellow
  interpolator        2 #00ffff cyan
  synthesis           3 #ff00ff magenta
  blend               4 #ff0000 red
  "ports and control" 7 #0000ff blue
}

# Name the unit of a cell from its flattened hierarchical name
proc unit_of {inst} {
  set name [$inst getName]
  switch -glob -- $name {
    u_analysis.* { return analysis }
    u_motion.* { return motion }
    u_blend.u_interp_* { return interpolator }
    u_blend.u_synthesis* { return synthesis }
    u_blend.* { return blend }
    *.* { return "ports and control" }
  }

  # Keep the top level's own registers with the port and control logic. Synthesis
  # renames the gates that it maps to numbers in underscores, so those are found from
  # their nets below.
  if {[[$inst getMaster] isSequential] && ![string match _* $name]} {
    return "ports and control"
  }
  return ""
}

# Seed the units from the named cells, mostly registers
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set unit [unit_of $inst]
  if {$unit ne ""} {
    set unit_of_cell([$inst getId]) $unit
    lappend queue $inst
  }
}
puts "picture: [llength $queue] cells named by unit"

# Give each unnamed gate the unit of the nearest named cell along its signal nets.
# Nets with a large fanout (reset, scan enable, clock enables) cross units and are skipped.
set fanout_limit 32
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set unit $unit_of_cell([$inst getId])
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists net_seen([$net getId])]} {
      continue
    }
    set net_seen([$net getId]) 1
    set net_iterms [$net getITerms]
    if {[llength $net_iterms] > $fanout_limit} {
      continue
    }
    foreach other $net_iterms {
      set neighbour [$other getInst]
      if {[info exists unit_of_cell([$neighbour getId])] || [[$neighbour getMaster] isBlock]} {
        continue
      }
      set unit_of_cell([$neighbour getId]) $unit
      lappend queue $neighbour
    }
  }
}
puts "picture: [llength $queue] cells given a unit"

# Highlight each unit's cells in its group
foreach {unit group colour colour_name} $units {
  set group_of($unit) $group
  set cells($unit) 0
}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[info exists unit_of_cell($id)]} {
    set unit $unit_of_cell($id)
    gui::highlight_inst [$inst getName] $group_of($unit)
    incr cells($unit)
  }
}
foreach {unit group colour colour_name} $units {
  puts "picture: $unit $cells($unit) cells in $colour_name"
}

# Label the macros, found by master
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set label [string range [lindex [split [$inst getName] .] 0] 2 end]
    add_label -position [list $x $y] -color black -size 8 $label
    puts "picture: macro $label [[$inst getMaster] getName]"
  }
}

# Sort the pins by the nearest die edge
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
foreach edge {west east north south} {
  set pins($edge) {}
  set low($edge) 1e9
  set high($edge) -1e9
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list [expr {$x - $die_left}] west [expr {$die_right - $x}] east \
    [expr {$die_top - $y}] north [expr {$y - $die_bottom}] south]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  lappend pins($edge) [$bterm getName]
  set along [expr {$edge in {west east} ? $y : $x}]
  set low($edge) [expr {min($low($edge), $along)}]
  set high($edge) [expr {max($high($edge), $along)}]
}

# Name the interface beside each edge, level with its pins. The pin shapes are far below
# a pixel at this scale, so the names mark the sides.
set gap 2.0
foreach edge {west east north south} {
  set count [llength $pins($edge)]
  if {$count == 0} {
    continue
  }
  set tally [dict create]
  foreach name $pins($edge) {
    regsub {\[.*} $name "" name
    dict incr tally [join [lrange [split $name _] 0 1] _]
  }
  switch -glob -- [lindex [lsort -integer -decreasing -stride 2 -index 1 $tally] 0] {
    s_pix { set title "pixel input" }
    m_pix { set title "pixel output" }
    *_hist { set title "history links" }
    default { set title "scan, clock, reset" }
  }
  set middle [expr {($low($edge) + $high($edge)) / 2}]
  switch $edge {
    west {
      add_label -position [list [expr {$die_left - $gap}] [expr {$middle + 3.0}]] -anchor "right center" -color white -size 10 $title
      add_label -position [list [expr {$die_left - $gap}] [expr {$middle - 3.0}]] -anchor "right center" -color white -size 10 "$count pins"
    }
    east {
      add_label -position [list [expr {$die_right + $gap}] [expr {$middle + 3.0}]] -anchor "left center" -color white -size 10 $title
      add_label -position [list [expr {$die_right + $gap}] [expr {$middle - 3.0}]] -anchor "left center" -color white -size 10 "$count pins"
    }
    north {
      add_label -position [list $middle [expr {$die_top + $gap}]] -anchor "bottom center" -color white -size 10 "$title, $count pins"
    }
    south {
      add_label -position [list $middle [expr {$die_bottom - $gap}]] -anchor "top center" -color white -size 10 "$title, $count pins"
    }
  }
  puts "picture: $edge edge, $title, $count pins from [format %.1f $low($edge)] to [format %.1f $high($edge)] um"
}

# Write the legend below the die
set margin 12.0
set legend_y [expr {$die_bottom - 1.8 * $margin}]
set legend_x $die_left
foreach {unit group colour colour_name} $units {
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size 12 $unit
  set legend_x [expr {$legend_x + 50.0}]
}

# Write the die with room for the names, 1,000 pixels wide
set side 36.0
set area [list [expr {$die_left - $side}] [expr {$die_bottom - 2.4 * $margin}] \
  [expr {$die_right + $side}] [expr {$die_top + $margin}]]
save_image -area $area -width 1000 $picture

# Reduce the picture to 64 colours, since the cell texture makes a full-colour PNG large
exec magick $picture +dither -colors 64 PNG8:$picture
puts "picture: wrote the units of $stage to $picture, [file size $picture] bytes"
