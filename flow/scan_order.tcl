# Scan chain order by clock arrival

# Each chain keeps its flip-flops and is ordered again once the tree is built. A shift
# hop from a register clocked earlier to one clocked later needs hold buffers, and with
# the chains ordered by location alone 5,271 of the 6,576 hold buffers drove scan inputs.
# So the leaves of a chain follow each other from late to early arrival at the fast
# corner, in bins of a few picoseconds, and a bin is walked as a snake by location.
# The first and last registers are those nearest the mean arrival, because the scan ports
# are timed from it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_bin 4.0
set scan_band [expr {int(5.4 * $dbu)}]

# Follow a net through buffers to its loads
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set output [$inst findITerm Y]
      lappend loads {*}[scan_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Clock arrival of a flip-flop at the fast and slow corners
proc scan_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Trace the chains as stitched
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set exit_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set flops {}
  set head {}
  while {1} {
    set loads [scan_loads $net]
    set scan_inputs [lmap load $loads {expr {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI" ? $load : [continue]}}]
    if {$exit_port in $loads} {
      break
    }
    if {[llength $scan_inputs] != 1} {
      error "scan order: chain $chain breaks at [$net getName]"
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {$head eq ""} {
      set head [[[lindex $scan_inputs 0] getNet] getName]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $chain $head $exit_port $flops]
}

# Require every scan flip-flop but the spares on a chain
set chained [dict create]
foreach entry $chains {
  foreach inst [lindex $entry 3] {
    dict set chained [$inst getName] 1
  }
}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} {
    continue
  }
  if {![string match $spare_prefix* [$inst getName]]} {
    error "scan order: [$inst getName] is on no chain"
  }
  incr spares
}
puts "scan order: [dict size $chained] flip-flops on the chains, $spares spare flip-flops left out"

# Mean arrival over every scan flip-flop
set arrivals {}
set sum_fast 0.0
set sum_slow 0.0
foreach entry $chains {
  foreach inst [lindex $entry 3] {
    set arrival [scan_arrival $inst]
    dict set arrivals $inst $arrival
    set sum_fast [expr {$sum_fast + [lindex $arrival 0]}]
    set sum_slow [expr {$sum_slow + [lindex $arrival 1]}]
  }
}
set count [dict size $arrivals]
set mean_fast [expr {$sum_fast / $count}]
set mean_slow [expr {$sum_slow / $count}]
puts [format "scan order: %d flip-flops, mean clock arrival %.1f ps fast, %.1f ps slow" $count $mean_fast $mean_slow]

# Order each chain and stitch it again
set scan_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_$primary_flavour]
set scan_port_buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
set report [open $build_dir/scan_chains.txt w]
set removed 0
set hops 0
foreach entry $chains {
  lassign $entry chain head exit flops

  # Pick the ends nearest the mean arrival, the south side breaking ties
  set scored {}
  foreach inst $flops {
    lassign [dict get $arrivals $inst] fast slow
    set y [lindex [$inst getLocation] 1]
    set score [expr {abs($fast - $mean_fast) + abs($slow - $mean_slow) + 0.05 * $y / $dbu}]
    lappend scored [list $score $inst]
  }
  set scored [lsort -real -index 0 $scored]
  set first [lindex $scored 0 1]
  set last [lindex $scored 1 1]

  # Group the rest by leaf net, and sort leaves late to early, then as a snake
  set leaves [dict create]
  foreach inst $flops {
    if {$inst eq $first || $inst eq $last} {
      continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set total 0.0
    set x 0
    set y 0
    foreach inst $members {
      set total [expr {$total + [lindex [dict get $arrivals $inst] 0]}]
      lassign [$inst getLocation] dx dy
      incr x $dx
      incr y $dy
    }
    set size [llength $members]
    set bin [expr {-int(floor($total / $size / $scan_bin))}]
    set row [expr {$y / $size / $scan_band}]
    set along [expr {$row % 2 ? -$x / $size : $x / $size}]
    lappend keyed [list $bin $row $along $members]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  set ordered [list $first]
  foreach leaf $keyed {
    lappend ordered {*}[lindex $leaf 3]
  }
  lappend ordered $last
  incr hops [expr {[llength $keyed] + 1}]

  # Connect the head net, each QN to the next SI, and the last QN to the gate
  set previous [$block findNet $head]
  puts $report "chain $chain scan_in\[$chain\] [llength $ordered] flip-flops"
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "  [$inst getName]"
  }
  # Gate the chain's end with scan_en
  # The last flip-flop of a chain is a data register that reset does not clear, so in
  # functional mode scan_out would carry X until that register is written. The gate holds
  # scan_out at 0 outside shift, as the RTL does.
  set gate [odb::dbInst_create $block $scan_gate_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  lassign [[lindex $ordered end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  # Move the port itself, since a buffer on the way to it may also drive functional loads,
  # and give it a port buffer of its own beside the pin, as buffer_ports gives every other
  # output: the gate drives the buffer and the buffer alone drives the port
  set port_buffer [odb::dbInst_create $block $scan_port_buffer_master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  [$port_buffer findITerm A] connect $gated
  [$port_buffer findITerm Y] connect $port_net
  set pin_box [$exit getBBox]
  set core [$block getCoreArea]
  set buffer_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set buffer_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $port_buffer setLocation $buffer_x $buffer_y
  $port_buffer setPlacementStatus PLACED
  $exit disconnect
  $exit connect $port_net
  puts $report "chain $chain scan_out\[$chain\] through [$gate getName] and [$port_buffer getName]"
}
close $report

# Remove buffers that drive nothing now, the spare buffers aside
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match HB* $master]) || [string match $spare_prefix* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
}
puts "scan order: $scan_chains chains stitched again with $hops hops between leaves, ends gated by [$scan_enable getName] and buffered at the ports, $removed idle buffers removed, order in $build_dir/scan_chains.txt"
