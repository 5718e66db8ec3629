yosys -import
source flow/config.tcl

set rtl_files $::env(RTL_FILES)
set report_dir $build/reports
file mkdir $build/synth $report_dir

# kit cells and SRAMs as black boxes
read_liberty -lib -overwrite $slow_lib
foreach lib $sram_libs {
  read_liberty -lib -overwrite $lib
}

read_slang --top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Kit cells that the RTL instantiates (clock muxes, clock gates, reset muxes) stay as
# written here. Later stages may size them but keep their names, which the constraints
# use; a dont_touch there stops repair_design from buffering their nets (RSZ-3006).
setattr -set keep 1 t:sky130_fd_sc_hd__*
flatten -separator /

# Generic synthesis without its own ABC pass, and no adder map: the liberty ABC
# run below then maps for delay, which served the slow corner better.
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:

chformal -remove
delete t:\$print

# Flops take the name of the register they hold; Tcl's own rename shadows the yosys command
yosys rename -wire t:\$_*DFF*
opt -purge

# Only flops that have a scan twin of the same pins plus SCD and SCE
set flop_dont_use {}
foreach pattern {*dfbb* *dfrbp* *dfsbp* *dfxbp* *edf* *dfrtn* *sdf* *sedf*} {
  lappend flop_dont_use -dont_use sky130_fd_sc_hd__$pattern
}
set cell_dont_use {}
foreach pattern $dont_use {
  lappend cell_dont_use -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$flop_dont_use {*}$cell_dont_use
opt

setundef -zero

set constraint_file $build/synth/abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraint_channel "set_load 5"
close $constraint_channel
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" -liberty $slow_lib \
  {*}$cell_dont_use -constr $constraint_file -D $synth_clock_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

tee -o $report_dir/synth_check.txt check
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $slow_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $synth_netlist

set cell_count [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set macro_count [llength [split [string trim [tee -q -s result.string select -list t:sky130_sram_*]] "\n"]]
puts "Synthesized cells: $cell_count, of which $macro_count SRAM macros"
