# mctf final database and reports
source flow/load.tcl
open_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "eco_route2"}]
set ::clock_tree_built 1
read_constraints

# Fill the rows, with fillers of every flavour so that each gap matches its neighbours' implant
set fillers {}
foreach flavour $flavours {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${filler}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement

# Write the database and the DEF before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extract parasitics and time both corners
# The kit's technology gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final
report_clock_skew
report_clock_latency

# Check the power grid
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -corner slow
}
