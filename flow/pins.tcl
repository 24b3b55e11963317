# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Place every signal pin at its rectangle in the pin map
# The map holds the abstract of release 1.0.1 with each tready on its stream's edge:
# pixel input on the west edge and pixel output on the east, each in bus order and level
# with the logic below the macros, the history links on the north edge between the macro
# groups, clock and reset at the centre of the south edge with the scan inputs west of
# them and the scan outputs east.
set placed 0
set map [open $pin_map]
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "pin map: $name is no port of the block"
  }
  if {[llength [$bterm getBPins]] > 0} {
    utl::error FLW 21 "pin map: $name is listed twice"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 22 "pin map: $name on unknown layer $layer_name"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $map

# Require a pin for every signal port
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 23 "pin map: [llength $missing] ports have no pin, for example [lrange $missing 0 4]"
}
puts "pins: $placed signal pins placed from $pin_map"
