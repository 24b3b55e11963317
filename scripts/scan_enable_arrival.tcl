# scan_en arrival at the SE pins
source flow/load.tcl

# Load the slow corner only
set corners [dict create slow SS]
open_stage final
read_spef $build_dir/final.spef

# Read the shift constraints without the case analysis on scan_en
# Both modes hold scan_en by case analysis, so this session is the only place where its
# fanout is timed. The driving cell stays, as in sign-off.
set source [open constraints/mctf_shift.sdc]
set constraints [regsub -all -line {^set_case_analysis .*scan_en.*$} [read $source] {}]
close $source
set free_sdc $build_dir/scan_enable_shift.sdc
set sink [open $free_sdc w]
puts -nonewline $sink $constraints
close $sink
set ::clock_tree_built 1
read_sdc $free_sdc
set_propagated_clock [all_clocks]
set_thread_count 4
puts "scan enable: read constraints/mctf_shift.sdc without the case analysis on scan_en"

# Report the latest and the earliest scan_en edge at a scan flip-flop or clock gate
set se_pins [get_pins -hierarchical */SE]
puts "scan enable: [llength $se_pins] SE pins"
report_checks -from [get_ports scan_en] -to $se_pins -path_delay max -format full_clock_expanded -fields {fanout}
report_checks -from [get_ports scan_en] -to $se_pins -path_delay min -format full_clock_expanded -fields {fanout}
