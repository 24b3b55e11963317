# Standard-cell power of one run at SS

source flow/config.tcl
set report_file $::env(POWER_REPORT)
file delete -force $report_file

# Read the kit and the macros at SS only
read_lef $tech_lef
foreach flavour $flavours {
  read_lef [cell_lef $flavour]
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach flavour $flavours {
  foreach lib [cell_libs $flavour SS] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Read the design with its parasitics
# A placed database without routing stands in during development, with wire estimates.
if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design $design
  read_sdc $func_sdc
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF $::env(POWER_SPEF)"
} else {
  read_db $::env(POWER_ODB)
  read_sdc $func_sdc
  source $rc_script
  estimate_parasitics -placement
  set parasitics "placement estimate on $::env(POWER_ODB)"
}
puts "power: parasitics from $parasitics"

# Annotate the window's activity
read_saif -scope $design $::env(POWER_SAIF)
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || $annotation eq ""} {
  utl::error FLW 16 "no pin takes its activity from $::env(POWER_SAIF)"
}
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated

# Require the simulation to cover the netlist, so that a foreign activity file fails
if {$unannotated > 0.01 * ($annotated + $unannotated)} {
  utl::error FLW 12 "$unannotated of [expr {$annotated + $unannotated}] pins have no activity from $::env(POWER_SAIF)"
}

# Split the power into macros and standard cells
set powers [sta::design_power [sta::cmd_scene]]
set total [lindex $powers 3]
set macro_power [lindex $powers 19]
set cell_power [expr {$total - $macro_power}]

# Check the macro group against the macro instances themselves
set macros [get_cells -filter "ref_name =~ fakeram*"]
set macro_sum 0.0
foreach macro $macros {
  set macro_sum [expr {$macro_sum + [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
}
if {[llength $macros] == 0 || abs($macro_sum - $macro_power) > 0.01 * $macro_power} {
  utl::error FLW 11 "macro group [format %.4g $macro_power] W differs from the [llength $macros] macros' [format %.4g $macro_sum] W"
}

# Write the figures, then the tool's own report
set report [open $report_file w]
puts $report "activity $::env(POWER_SAIF)"
puts $report "parasitics $parasitics"
puts $report "annotated $annotated pins from the simulation, $unannotated pins propagated"
puts $report "macros [llength $macros]"
puts $report "total_power_w $total"
puts $report "macro_power_w $macro_power"
puts $report "cell_power_w $cell_power"
close $report
report_power >> $report_file
puts "power: standard cells [format %.3f [expr {$cell_power * 1e3}]] mW, macros [format %.3f [expr {$macro_power * 1e3}]] mW"
