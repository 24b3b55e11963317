# M3 keep-outs beside the via stacks

# A stack's M3 pad is 0.256 um wide and centred where its strap crosses a rail, off the
# M3 track grid. Where the wire of the next track would pass the pad closer than the M3
# spacing without touching it, the router can still land a via there, but any wire or
# patch grown from it along the pad breaks the spacing. The M3 markers that recurred at
# pins under the stacks were of this kind. An obstruction over that track along the pad
# leaves every track beside a pad either covered or at least the spacing clear.
#
# A via landing on a track that crosses a pad, at the M2 track next to the rail, ends
# 14 nm above or below the pad. The detailed router counts a gap to a supply via as a
# cost, not a limit, so a route can end with it. It never places a wire or via at a grid
# point inside an obstruction, so a strip above and below each pad and its side keep-outs
# reaches to the last M2 track whose landing would break the spacing. The strip ends on
# that track, which leaves the landing on the next track clear of it by the spacing.
set keepout_block [ord::get_db_block]
set keepout_layer [[ord::get_db_tech] findLayer M3]
lassign [[$keepout_block findTrackGrid $keepout_layer] getGridPatternX 0] track_origin track_count track_pitch
set half_wire [expr {[$keepout_layer getWidth] / 2}]
set keepout_spacing [$keepout_layer getSpacing]

# Find the M2 tracks and the M3 landing of the M2-M3 via
set access_layer [[ord::get_db_tech] findLayer M2]
set access_tracks [lsort -integer -unique [[$keepout_block findTrackGrid $access_layer] getGridY]]
set landing_half 0
foreach via [[ord::get_db_tech] getVias] {
  if {![$via isDefault] || [$via getBottomLayer] ne $access_layer || [$via getTopLayer] ne $keepout_layer} {
    continue
  }
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq $keepout_layer} {
      set landing_half [expr {max($landing_half, ([$shape yMax] - [$shape yMin]) / 2)}]
    }
  }
}
if {$landing_half == 0} {
  utl::error FLW 45 "stack_keepout: no default M2-M3 via"
}
set landing_reach [expr {$keepout_spacing + $landing_half}]

# Collect each stack's M3 pad, the union of its vias' M3 shapes
set pads [dict create]
foreach net [$keepout_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach shape [[$box getBlockVia] getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M3"} {
          continue
        }
        set pad [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[dict exists $pads $x,$y]} {
          lassign [dict get $pads $x,$y] left bottom right top
          set pad [list [expr {min($left, [lindex $pad 0])}] [expr {min($bottom, [lindex $pad 1])}] \
            [expr {max($right, [lindex $pad 2])}] [expr {max($top, [lindex $pad 3])}]]
        }
        dict set pads $x,$y $pad
      }
    }
  }
}

# Cover the first track on each side of a pad where it passes inside the spacing
set keepouts 0
set end_keepouts 0
dict for {location pad} $pads {
  lassign $pad left bottom right top
  set east [expr {$track_origin + $track_pitch * int(ceil(double($right + $half_wire - $track_origin) / $track_pitch))}]
  if {$east - $half_wire == $right} {
    incr east $track_pitch
  }
  set west [expr {$track_origin + $track_pitch * int(floor(double($left - $half_wire - $track_origin) / $track_pitch))}]
  if {$west + $half_wire == $left} {
    incr west -$track_pitch
  }
  set first_cross [expr {$track_origin + $track_pitch * (int(floor(double($left - $half_wire - $track_origin) / $track_pitch)) + 1)}]
  set last_cross [expr {$track_origin + $track_pitch * (int(ceil(double($right + $half_wire - $track_origin) / $track_pitch)) - 1)}]
  set span_left [expr {min($left, $first_cross - $half_wire)}]
  set span_right [expr {max($right, $last_cross + $half_wire)}]
  if {$east - $half_wire - $right < $keepout_spacing} {
    odb::dbObstruction_create $keepout_block $keepout_layer $right $bottom [expr {$east + $half_wire}] $top
    set span_right [expr {$east + $half_wire}]
    incr keepouts
  }
  if {$left - $west - $half_wire < $keepout_spacing} {
    odb::dbObstruction_create $keepout_block $keepout_layer [expr {$west - $half_wire}] $bottom $left $top
    set span_left [expr {$west - $half_wire}]
    incr keepouts
  }

  # Cover the ends of the tracks that cross the pad or its side keep-outs
  set above [lindex $access_tracks [lsearch -bisect -integer $access_tracks [expr {$top + $landing_reach - 1}]]]
  if {$above > $top} {
    odb::dbObstruction_create $keepout_block $keepout_layer $span_left $top $span_right $above
    incr end_keepouts
  }
  set below [lindex $access_tracks [expr {[lsearch -bisect -integer $access_tracks [expr {$bottom - $landing_reach}]] + 1}]]
  if {$below < $bottom} {
    odb::dbObstruction_create $keepout_block $keepout_layer $span_left $below $span_right $bottom
    incr end_keepouts
  }
}
puts "stack_keepout: [dict size $pads] M3 pads, $keepouts keep-outs beside them, $end_keepouts at their ends"
