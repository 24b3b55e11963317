# Chroma bypass netlist edit
source flow/load.tcl

# Read the release 1.1 final database and its parasitics
# BUILD_DIR is the change's own folder, whose lib and lef lead to the 1.1 build's.
set start_dir $::env(ECO1_START_DIR)
read_libraries
read_db $start_dir/final.odb
puts "eco1: opened $start_dir/final.odb"
set ::clock_tree_built 1
read_constraints
foreach corner [dict keys $corners] {
  read_spef -corner $corner $start_dir/final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Record every cell's master and place, and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set before_cell {}
foreach inst [$block getInsts] {
  set before_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set before_net {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before_net([$net getName]) [net_pins $net]
  }
}
puts "eco1: recorded [array size before_cell] cells and [array size before_net] nets"

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
global_route -start_incremental

# Queries on the database

# Find the flip-flop of an RTL register bit by its name, written as in the RTL
# The netlist escapes the brackets and appends the register kind after a dollar sign.
proc register {rtl_name} {
  set prefix "[string map {[ \\[ ] \\]} $rtl_name]\$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 80 "[llength $found] flip-flops of $rtl_name, one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 81 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  set iterm [driver $net]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

proc cell_of {inst} {
  return [lindex [split [[$inst getMaster] getName] _] 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Timing pin of a cell's pin, found without name patterns, since names hold brackets
proc sta_pin {inst pin} {
  foreach candidate [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $candidate lib_pin_name] eq $pin} {
      return $candidate
    }
  }
  utl::error FLW 98 "no timing pin [$inst getName]/$pin"
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Follow a net through buffers to the nets that carry the same value
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [cell_of $inst]]} {
      lappend nets {*}[buffered_nets [pin_net $inst Y]]
    }
  }
  return $nets
}

proc is_tie_net {net} {
  set source [driver_inst $net]
  return [expr {$source ne "NULL" && [string match TIE* [cell_of $source]]}]
}

# A spare has every input on a tie net and its output on no other pin. A flip-flop's
# clock pin is an input, so a spare flip-flop is one whose clock pin is tied.
proc is_spare {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![is_tie_net $net]} {
        return 0
      }
      incr inputs
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return [expr {$inputs > 0}]
}

# Collect the spares by cell
set spares [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [is_spare $inst]} {
    dict lappend spares [cell_of $inst] $inst
  }
}
dict for {cell list} $spares {
  puts "eco1: [llength $list] spare $cell"
}

# Take the unused spare of a cell nearest to a point, for a role
set used {}
proc take_spare {cell point role} {
  set best NULL
  set best_distance 0
  foreach inst [dict get $::spares $cell] {
    set gap [distance [centre $inst] $point]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 82 "no spare $cell left for $role"
  }
  dict set ::spares $cell [lsearch -all -inline -exact -not [dict get $::spares $cell] $best]
  lappend ::used [list $best $role]

  # Free the spare's pins from its tie net
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  puts "eco1: [$best getName] ($cell) for $role, [microns $best_distance] um from its place"
  return $best
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $dont_touch
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 83 "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Drive a new net from a cell's output
proc output_net {inst pin name} {
  set net [new_net $name]
  attach $inst $pin $net
  return $net
}

# Address-0x02 register, bit 2
# The 1.1 history valid bit is D = rst_n & (we ? data[1] : Q) in one OA211: A1 data[1],
# A2 the inverted write enable, B we | Q and C rst_n. Bit 2 takes the same enable and
# reset, and data[2] from the register beside data[1].
set history_valid [register u_ingest.history_valid]
set history_gate [driver_inst [pin_net $history_valid D]]
if {[cell_of $history_gate] ne "OA211x2"} {
  utl::error FLW 84 "history valid D is driven by [cell_of $history_gate], not the OA211 of 1.1"
}
set write_enable_n [pin_net $history_gate A2]
set reset_n [pin_net $history_gate C]
if {[cell_of [driver_inst $write_enable_n]] ne "NAND2x1"} {
  utl::error FLW 85 "[$write_enable_n getName] is not the NAND2 of the write enable"
}

# Trace data[1] back through buffers and inverters to its register, and take bit 2's
# The trace gives the register and whether the net carries its value inverted (QN's sense).
proc source_register {net} {
  set inverted 0
  while {1} {
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      utl::error FLW 86 "[$net getName] has no driver"
    }
    set cell [cell_of $inst]
    if {[string match SDFH* $cell]} {
      return [list $inst [expr {!$inverted}]]
    }
    if {[string match INV* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      utl::error FLW 87 "[$net getName] comes from $cell, not a buffer or inverter"
    }
    set net [pin_net $inst A]
  }
}
lassign [source_register [pin_net $history_gate A1]] data1_register data1_inverted
if {$data1_inverted} {
  utl::error FLW 88 "data\[1\] reaches history valid through an odd number of inverters"
}
if {![regexp {^(.*)\\\[1\\\]\$} [$data1_register getName] -> data_name]} {
  utl::error FLW 97 "[$data1_register getName] is not bit 1 of a register"
}
set data2_register [register "$data_name\[2\]"]
puts "eco1: data\[1\] is [$data1_register getName], data\[2\] is [$data2_register getName]"

# Take data[2] inverted from its QN net or a buffer of it, whichever reaches nearest
set history_place [centre $history_valid]
set data2_n NULL
foreach net [buffered_nets [pin_net $data2_register QN]] {
  set gap [distance [centre [driver_inst $net]] $history_place]
  foreach iterm [$net getITerms] {
    set gap [expr {min($gap, [distance [centre [$iterm getInst]] $history_place])}]
  }
  if {$data2_n eq "NULL" || $gap < $data2_gap} {
    set data2_n $net
    set data2_gap $gap
  }
}
puts "eco1: data\[2\] inverted from [$data2_n getName], [microns $data2_gap] um from history valid"

# Write register, on the free clock leaf of the address-0x02 register
# D = rst_n & (we ? data[2] : Q), the reset inside the enable as the RTL writes it:
#   set = NOR2(we_n, data2_n), hold_n = AOI21(we_n, Q, set), D = NOR2(hold_n, rst)
set write_flop [take_spare SDFHx1 $history_place "cfg_w\[320\] register (address 0x02 bit 2)"]
set write_place [centre $write_flop]
attach $write_flop CLK [pin_net $history_valid CLK]
set write_qn [output_net $write_flop QN chroma_bypass_w_qn]
set write_q_inv [take_spare INVx1 $write_place "cfg_w\[320\], true value"]
attach $write_q_inv A $write_qn
set write_q [output_net $write_q_inv Y "cfg_w\\\[320\\\]"]

set set_gate [take_spare NOR2x1 $write_place "cfg_w\[320\] write of 1 (we & data\[2\])"]
attach $set_gate A $write_enable_n
attach $set_gate B $data2_n
set set_net [output_net $set_gate Y chroma_bypass_w_set]

set hold_gate [take_spare AOI21x1 $write_place "cfg_w\[320\] load-enable mux (inverted)"]
attach $hold_gate A1 $write_enable_n
attach $hold_gate A2 $write_q
attach $hold_gate B $set_net
set hold_n [output_net $hold_gate Y chroma_bypass_w_next_n]

set reset_inv [take_spare INVx1 $write_place "cfg_w\[320\] reset (rst_n inverted)"]
attach $reset_inv A $reset_n
set reset [output_net $reset_inv Y chroma_bypass_w_reset]

set next_gate [take_spare NOR2x1 $write_place "cfg_w\[320\] reset gate on D"]
attach $next_gate A $hold_n
attach $next_gate B $reset
attach $write_flop D [output_net $next_gate Y chroma_bypass_w_next]

# Stage copies, each on the gated clock leaf of its bit-305 neighbour
# cfg_i, cfg_m and cfg_blend load through their clock gates, so D is the previous
# stage's value, as for every other bit.
set stage_flops {}
set previous_q $write_q
foreach {neighbour_name role qn_name q_name} {
  u_sched.cfg_i[305] u_sched.cfg_i[320] chroma_bypass_i_qn "u_sched.cfg_i\\\[320\\\]"
  u_sched.cfg_m[305] u_sched.cfg_m[320] chroma_bypass_m_qn "u_sched.cfg_m\\\[320\\\]"
  cfg_b[305] cfg_b[320] chroma_bypass_b_qn {}
} {
  set neighbour [register $neighbour_name]
  set flop [take_spare SDFHx1 [centre $neighbour] "$role register"]
  attach $flop CLK [pin_net $neighbour CLK]
  attach $flop D $previous_q
  set qn [output_net $flop QN $qn_name]
  lappend stage_flops $flop $neighbour
  if {$q_name ne ""} {
    set inverter [take_spare INVx1 [centre $flop] "$role, true value"]
    attach $inverter A $qn
    set previous_q [output_net $inverter Y $q_name]
  }
}
set blend_flop [lindex $stage_flops end-1]
set blend_qn $qn

# Chroma select
# npass = cfg[304] & !cfg[305] is one AND2 of cfg_b[305]'s QN and an inverter of cfg_b[304]'s
# QN, shared by both lanes, directly and through buffers. The kit has no MUX2, so each
# prediction0 mux may read the select in either polarity (design review U1): every load of
# the select's nets inside the chroma cones moves, true loads to npass & !cfg[320] and
# inverted loads to its complement.
set blend_304 [register {cfg_b[304]}]
set blend_305 [register {cfg_b[305]}]
set npass NULL
foreach iterm [[pin_net $blend_305 QN] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [cell_of $inst] ne "AND2x2"} {
    continue
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && $other ne $iterm} {
      set source [driver_inst [$other getNet]]
      if {$source ne "NULL" && [string match INV* [cell_of $source]]
          && [[pin_net $source A] getName] eq [[pin_net $blend_304 QN] getName]} {
        set npass_gate $inst
        set npass [pin_net $inst Y]
      }
    }
  }
}
if {$npass eq "NULL"} {
  utl::error FLW 89 "no AND2 of cfg_b\[305\] QN and cfg_b\[304\] found"
}
set true_nets [buffered_nets $npass]
set inverted_nets {}
foreach net $true_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [cell_of [$iterm getInst]]]} {
      lappend inverted_nets {*}[buffered_nets [pin_net [$iterm getInst] Y]]
    }
  }
}
puts "eco1: select [$npass getName] from [$npass_gate getName], [llength $true_nets] true and\
 [llength $inverted_nets] inverted nets"

# Fan-in of the 12 chroma prediction0 D pins, up to registers and macros
proc is_sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [cell_of $inst]]}]
}
set chroma_flops {}
foreach inst [$block getInsts] {
  if {[string first {u_blend.u_lane_chroma.prediction0\[} [$inst getName]] == 0} {
    lappend chroma_flops $inst
  }
}
if {[llength $chroma_flops] != 12} {
  utl::error FLW 90 "[llength $chroma_flops] chroma prediction0 registers, 12 expected"
}
set cone [dict create]
set visited [dict create]
set pending [lmap inst $chroma_flops {pin_net $inst D}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set inst [driver_inst $net]
  if {$inst eq "NULL" || [is_sequential $inst]} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "eco1: chroma cones hold [dict size $cone] cells"

# Nets that carry cfg_b[304] or cfg_b[305] in any other form must not reach the cones
set select_sources [list [pin_net $blend_304 QN] [pin_net $blend_305 QN] [pin_net $npass_gate A] [pin_net $npass_gate B]]
set select_names [lmap net [concat $true_nets $inverted_nets] {$net getName}]
set true_loads {}
set inverted_loads {}
set select_logic [list $npass_gate]
foreach net [list [pin_net $npass_gate A] [pin_net $npass_gate B]] {
  set source [driver_inst $net]
  if {[string match INV* [cell_of $source]]} {
    lappend select_logic $source
  }
}
dict for {name inst} $cone {
  if {$inst in $select_logic || [regexp {^(BUF|HB)} [cell_of $inst]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {$net in $select_sources} {
      utl::error FLW 91 "$name reads [$net getName] of cfg_b\[304:305\] outside the select"
    }
    if {[$net getName] ni $select_names} {
      continue
    }
    if {[lsearch -exact [lmap n $true_nets {$n getName}] [$net getName]] >= 0} {
      lappend true_loads $iterm
    } else {
      lappend inverted_loads $iterm
    }
  }
}

# Every moved load must reach the chroma prediction0 registers only, through any depth of
# logic, so that no luma or other register sees the new select
set chroma_names [lmap inst $chroma_flops {$inst getName}]
foreach iterm [concat $true_loads $inverted_loads] {
  set start [$iterm getInst]
  set pending [list $start]
  set reached [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]]} {
        utl::error FLW 92 "[$start getName] reaches a port, split it first"
      }
      foreach load [[$output getNet] getITerms] {
        set next [$load getInst]
        set name [$next getName]
        if {$load eq $output || [dict exists $reached $name]} {
          continue
        }
        dict set reached $name 1
        if {[is_sequential $next]} {
          if {$name ni $chroma_names} {
            utl::error FLW 92 "[$start getName] reaches $name outside the chroma lane, split it first"
          }
        } else {
          lappend pending $next
        }
      }
    }
  }
}
puts "eco1: [llength $true_loads] true and [llength $inverted_loads] inverted select loads in the chroma cones"

# New select, the NAND2 near the loads and one inverter for each group of loads on the
# same old net
set load_points [lmap iterm [concat $true_loads $inverted_loads] {centre [$iterm getInst]}]
set pass_gate [take_spare NAND2x1 [mean_point $load_points] "chroma passthrough (pass | cfg\[320\])"]
attach $pass_gate A $npass
attach $pass_gate B $blend_qn
set chroma_pass [output_net $pass_gate Y chroma_passthrough]
set groups [dict create]
foreach iterm $true_loads {
  dict lappend groups [[$iterm getNet] getName] $iterm
}
set index 0
dict for {old loads} $groups {
  set points [lmap iterm $loads {centre [$iterm getInst]}]
  set inverter [take_spare INVx1 [mean_point $points] "chroma select (npass & !cfg\[320\]), loads of $old"]
  attach $inverter A $chroma_pass
  set select [output_net $inverter Y chroma_select_$index]
  foreach iterm $loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $select
  }
  incr index
}
foreach iterm $inverted_loads {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $chroma_pass
}

# Scan
# Trace the chains from the scan_in ports through buffers
proc trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next {}
    foreach candidate [buffered_nets $net] {
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next $iterm
        }
      }
    }
    if {[llength $next] == 0} {
      return $flops
    }
    if {[llength $next] > 1} {
      utl::error FLW 93 "chain $index forks at [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    lappend flops $inst
    set net [pin_net $inst QN]
  }
}
set chains {}
set shortest 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops [trace_chain $index]
  lappend chains $flops
  if {$shortest == 0 || [llength $flops] < $shortest} {
    set shortest [llength $flops]
  }
}
set short_chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {[llength [lindex $chains $index]] == $shortest} {
    lappend short_chains $index
  }
}
puts "eco1: chains [join [lmap flops $chains {llength $flops}] { }], the new flip-flops go into\
 chains [join $short_chains {, }] of $shortest"
set new_flops [list $write_flop $history_valid {*}$stage_flops]
if {[llength $short_chains] < [llength $new_flops] / 2} {
  utl::error FLW 94 "[llength $short_chains] shortest chains for [expr {[llength $new_flops] / 2}] new flip-flops"
}

# Chains run from late to early clock arrival at the fast corner (flow/scan_order.tcl).
# Each new flip-flop goes between two neighbours whose arrivals bracket that of its own
# clock leaf, or come within one bin of it where no pair brackets it, at the place that
# adds the least wire.
set scan_bin 4.0
array set arrivals {}
proc arrival {inst} {
  set name [$inst getName]
  if {![info exists ::arrivals($name)]} {
    set ::arrivals($name) [get_property [sta_pin $inst CLK] arrival_min_rise]
  }
  return $::arrivals($name)
}
array set best_place {}
foreach {flop neighbour} $new_flops {
  set own [arrival $neighbour]
  set point [centre $flop]
  foreach chain $short_chains {
    set flops [lindex $chains $chain]
    set best NULL
    foreach tolerance [list 0.0 $scan_bin] {
      for {set position 1} {$position < [llength $flops] - 1} {incr position} {
        set before [lindex $flops [expr {$position - 1}]]
        set after [lindex $flops $position]
        if {[arrival $before] + $tolerance < $own || [arrival $after] - $tolerance > $own} {
          continue
        }
        set cost [expr {[distance $point [centre $before]] + [distance $point [centre $after]]
          - [distance [centre $before] [centre $after]]}]
        if {$best eq "NULL" || $cost < [lindex $best 1]} {
          set best [list $position $cost]
        }
      }
      if {$best ne "NULL"} {
        break
      }
    }
    if {$best ne "NULL"} {
      set best_place([$flop getName],$chain) $best
    }
  }
}

# Choose a different chain for each flip-flop, least added wire over all four
proc assign_chains {flops chains} {
  if {[llength $flops] == 0} {
    return [list 0 {}]
  }
  set flop [lindex $flops 0]
  set best {}
  foreach chain $chains {
    if {![info exists ::best_place([$flop getName],$chain)]} {
      continue
    }
    lassign [assign_chains [lrange $flops 1 end] [lsearch -all -inline -exact -not $chains $chain]] cost rest
    if {$cost eq "none"} {
      continue
    }
    set cost [expr {$cost + [lindex $::best_place([$flop getName],$chain) 1]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [concat [list $chain] $rest]]
    }
  }
  if {$best eq ""} {
    return [list none {}]
  }
  return $best
}
set flops_only [lmap {flop neighbour} $new_flops {set flop}]
lassign [assign_chains $flops_only $short_chains] total assignment
if {$total eq "none"} {
  utl::error FLW 95 "no place in the shortest chains for every new flip-flop"
}

# Find the scan enable nets of the tree's last level
set enable_nets {}
foreach net [$block getNets] {
  if {[string match scan_enable_level0_* [$net getName]]} {
    lappend enable_nets $net
  }
}

# Stitch each flip-flop in before its chain neighbour, and take SE from the nearest
# net of the last level that has room
array set chain_of {}
foreach flop $flops_only chain $assignment {
  lassign $best_place([$flop getName],$chain) position cost
  set after [lindex $chains $chain $position]
  set before [lindex $chains $chain [expr {$position - 1}]]
  set scan_net [pin_net $after SI]
  attach $flop SI $scan_net
  attach $after SI [pin_net $flop QN]
  set chain_of([$flop getName]) $chain
  puts "eco1: [$flop getName] into chain $chain between [$before getName] and [$after getName],\
 [microns $cost] um more wire"

  set point [centre $flop]
  set nearest NULL
  foreach net $enable_nets {
    foreach iterm [$net getITerms] {
      set gap [distance [centre [$iterm getInst]] $point]
      if {$nearest eq "NULL" || $gap < $nearest_gap} {
        set nearest $net
        set nearest_gap $gap
      }
    }
  }
  attach $flop SE $nearest
  puts "eco1: [$flop getName] SE on [$nearest getName], [microns $nearest_gap] um from its nearest pin,\
 [expr {[llength [$nearest getITerms]] - 1}] loads before"
}

# Fix hold at the new data and scan pins with spare buffers
# The changed nets have no parasitics from the 1.1 extraction, so every net is estimated
# from placement here. On the first build of this change the estimate read up to 15 ps
# more hold slack at these pins than the routed wires did, hence the margin. Setup has
# hundreds of ps to spare on these paths.
set eco_hold_margin 15.0
set hold_pins {}
foreach flop $flops_only {
  lappend hold_pins [$flop findITerm D] [$flop findITerm SI]
  foreach load [[pin_net $flop QN] getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend hold_pins $load
    }
  }
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set buffered 0
  foreach iterm $hold_pins {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set slack [get_property [sta_pin $inst $pin] slack_min]
    if {$slack >= $eco_hold_margin} {
      continue
    }
    set buffer [take_spare BUFx2 [centre $inst] "hold delay on [$inst getName]/$pin"]
    set net [$iterm getNet]
    attach $buffer A $net
    attach $inst $pin [output_net $buffer Y "chroma_bypass_hold_[llength $used]"]
    puts "eco1: [$inst getName]/$pin had [format %.1f $slack] ps of hold slack, [$buffer getName] added"
    incr buffered
  }
  if {$buffered == 0} {
    break
  }
}
estimate_parasitics -placement
foreach iterm $hold_pins {
  set slack [get_property [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] slack_min]
  puts "eco1: hold slack [format %.1f $slack] ps at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Put the logic spares back under dont_touch, as the flow keeps them
foreach entry $used {
  set inst [lindex $entry 0]
  if {![string match SDFH* [cell_of $inst]]} {
    $inst setDoNotTouch 1
  }
}

# Check that no cell moved, changed or appeared
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_cell($name)]
      || $before_cell($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 96 "cell $name was added, moved or resized"
  }
}

# Remove the wires of every net whose pins changed, tie nets and cut scan nets among them
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]} {
    lappend changed $net
  }
}
set removed 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco1: [llength $changed] nets changed, $removed wires removed"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  puts "eco1: changed net [$net getName], [llength [$net getITerms]] pins"
}
global_route -end_incremental -congestion_report_file $build_dir/eco1_congestion.rpt

# Report the spares used and the stock left
set report [open $build_dir/eco1_spares.txt w]
puts $report "Spare cells of the chroma bypass change on the release 1.1 database"
puts $report ""
puts $report [format "%-22s %-8s %10s %8s  %s" spare cell x_um y_um role]
foreach entry $used {
  lassign $entry inst role
  lassign [centre $inst] x y
  puts $report [format "%-22s %-8s %10s %8s  %s" [$inst getName] [cell_of $inst] [microns $x] [microns $y] $role]
}
puts $report ""
puts $report "Distance from each spare's output to its loads (Manhattan, cell centres)"
puts $report [format "%-22s %-28s %6s %8s %8s" spare output loads max_um sum_um]
foreach entry $used {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set gaps {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend gaps [distance [centre $inst] [centre [$load getInst]]]
      }
    }
    set total 0
    foreach gap $gaps {
      incr total $gap
    }
    puts $report [format "%-22s %-28s %6d %8s %8s" [$inst getName] [$net getName] [llength $gaps] \
      [microns [tcl::mathfunc::max 0 {*}$gaps]] [microns $total]]
  }
}
puts $report ""
puts $report "Scan chains of the new flip-flops"
foreach flop $flops_only {
  puts $report "  [$flop getName]: chain $chain_of([$flop getName]), SE [[pin_net $flop SE] getName]"
}
puts $report ""

# Name the clock gates between a clock pin and the clock port
proc clock_gates {inst} {
  set gates {}
  set net [pin_net $inst CLK]
  while {[set source [driver_inst $net]] ne "NULL"} {
    if {[string match ICG* [cell_of $source]]} {
      lappend gates [$source getName]
    }
    set input NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  return $gates
}
puts $report "Clocks of the new flip-flops and of their RTL neighbours (placement estimates, ps)"
puts $report [format "%-22s %-28s %-16s %9s %9s  %s" flip-flop clock_net gates fast_min slow_max neighbour]
foreach {flop neighbour} $new_flops {
  foreach inst [list $flop $neighbour] {
    set pin [sta_pin $inst CLK]
    set gates [clock_gates $inst]
    puts $report [format "%-22s %-28s %-16s %9.1f %9.1f  %s" [$inst getName] [[pin_net $inst CLK] getName] \
      [expr {[llength $gates] ? [join $gates ,] : "free"}] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [expr {$inst eq $flop ? [$neighbour getName] : ""}]]
  }
}
puts $report ""
puts $report "Unused spares left, by cell"
dict for {cell list} $spares {
  puts $report [format "  %-8s %4d" $cell [llength $list]]
}
puts $report ""
puts $report "Nets changed: [llength $changed]"
foreach net $changed {
  puts $report "  [$net getName]"
}
close $report
puts "eco1: spare report in $build_dir/eco1_spares.txt"

# Time the new paths on the placement estimates
foreach entry $used {
  set inst [lindex $entry 0]
  if {[string match SDFH* [cell_of $inst]]} {
    report_checks -path_delay max -to [sta_pin $inst D] -format full_clock_expanded
    report_checks -path_delay min -to [sta_pin $inst D] -format full_clock_expanded
  }
}
report_checks -path_delay max -through [sta_pin $pass_gate Y] -format full_clock_expanded
report_checks -path_delay min -through [sta_pin $pass_gate Y] -format full_clock_expanded

save_stage eco1
