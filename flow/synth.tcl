# mctf synthesis
yosys -import
source flow/config.tcl

set rtl_files $::env(RTL_FILES)
set out_dir $build_dir
set logic_libs [cell_libs $primary_flavour SS]
set flop_lib [lindex $logic_libs end]
puts "synth: [llength $rtl_files] RTL files, libraries [file tail $flop_lib] and [llength $logic_libs] more"

# Load kit cells and macros as black boxes
foreach flavour $flavours {
  foreach lib [cell_libs $flavour SS] {
    read_liberty -lib -overwrite $lib
  }
}
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Read the design
read_slang --top $design --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Elaborate and flatten
# State machines keep their RTL encoding, and memory read ports take no flip-flops, so that
# every register of the RTL keeps its name for the comparison with the RTL.
synth -top $design -flatten -nofsm -nordff -run :fine

# Map to gates
# Registers start at zero while they are mapped, so that a register without reset that is
# only ever loaded with a one stays a flip-flop, as the comparison with the RTL expects.
# The start values are dropped before the wire names are settled, and the last cleanup
# leaves the flip-flops alone.
setundef -zero -init t:\$*dff*
synth -top $design -flatten -noabc -run fine:check
chformal -remove
setattr -unset init
opt -purge -noff

# Keep register names
splitnets
yosys rename -wire t:\$_*DFF*

# Gate register enables
# The gates' SE is left open here and joined to scan_en below, so that scan shift opens them.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size $clock_gate_min_registers
select -module $design
set gates [lsort [tee -q -s result.string select -list t:$clock_gate_cell]]
foreach cell $gates {
  set name [lindex [split $cell /] end]
  connect -port $name SE scan_en
}
select -clear
puts "synth: [llength $gates] register-enable gates joined to scan_en"

# Map flip-flops and logic
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 889
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# Check and write
tee -o $out_dir/synth_check.rpt check
check -assert -mapped
tee -o $out_dir/synth_stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
