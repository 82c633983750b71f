# Eulytite-DPP synthesis
yosys -import

set top eulytite_dpp
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set out_dir $::env(SYNTH_DIR)
set std_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_libs [glob $::env(VIEWS_DIR)/sky130_sram_*.lib]
file mkdir $out_dir

# Keep synthesis off scan, enable and reset flops, latches, tri-states and low-power cells
set dont_use {}
foreach pattern {*probe* *lpflow* *sdf* *sedf* *edf* *dfrtp* *dfrtn* *dfrbp* *dfstp* *dfsbp* *dfbb* *dfxbp*
                 *dlx* *dlr* *dlclkp* *sdlclkp* *ebuf* *einv* *dlygate* *dlymetal* *clkdly*} {
  lappend dont_use -dont_use $pattern
}

# Read cell and macro views as black boxes
read_liberty -lib -overwrite $std_lib
foreach lib $macro_libs {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
read_slang --threads 4 --top $top -G LANES=$lanes -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Elaborate, flatten and map multipliers to Booth form
synth -top $top -flatten -booth -noabc -run :fine
synth -top $top -flatten -booth -noabc -run fine:check
opt_clean -purge

# Name each flop after the register bit it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops
dfflibmap -liberty $std_lib {*}$dont_use
opt

# Map logic for delay at the slow corner
set period_ps [expr {[info exists ::env(SYNTH_PERIOD_PS)] ? $::env(SYNTH_PERIOD_PS) : 13333}]
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 5"
close $handle
abc -liberty $std_lib {*}$dont_use -constr $constraints -D $period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
setundef -zero
splitnets
opt_clean -purge

# Drive constants from tie cells, and buffer feedthroughs
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

# Count cells, buffers and ties aside
set all_cells [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set drivers [llength [split [string trim [tee -q -s result.string select -list \
  t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_* t:sky130_fd_sc_hd__conb_1]] "\n"]]
set macros [llength [split [string trim [tee -q -s result.string select -list t:sky130_sram_*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:sky130_fd_sc_hd__df*]] "\n"]]
set logic_cells [expr {$all_cells - $drivers - $macros}]
set handle [open $out_dir/cell_count.rpt w]
puts $handle "lanes $lanes"
puts $handle "cells $all_cells"
puts $handle "buffers_and_ties $drivers"
puts $handle "macros $macros"
puts $handle "flops $flops"
puts $handle "logic_cells $logic_cells"
close $handle
puts "synthesis: LANES=$lanes cells=$all_cells logic_cells=$logic_cells flops=$flops macros=$macros"
set stat_args [list -liberty $std_lib]
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/cells.rpt stat {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.synth.v
