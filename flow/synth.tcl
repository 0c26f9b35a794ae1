# Synthesis: Yosys with read_slang, mapped to the kit's slow corner
# Run as: yosys -c flow/synth.tcl (make sets FLOW_BUILD, FLOW_RTL and FLOW_SYNTH_HIERARCHY)

source [file join [file dirname [info script]] settings.tcl]

set out_dir [file join $flow_build synth]
file mkdir $out_dir
set rtl_files $::env(FLOW_RTL)
set keep_hierarchy [expr {[info exists ::env(FLOW_SYNTH_HIERARCHY)] && $::env(FLOW_SYNTH_HIERARCHY)}]

# Kit cells, pads and SRAMs as black boxes from Liberty
foreach lib $lib_files(slow) {
  yosys read_liberty -lib $lib
}

set slang_args {}
if {$keep_hierarchy} {
  lappend slang_args --keep-hierarchy
}
yosys read_slang {*}$rtl_files --top $design_top {*}$slang_args
yosys hierarchy -check -top $design_top

# Coarse synthesis; for the unit count the units keep their own modules
if {$keep_hierarchy} {
  yosys synth -top $design_top -run :fine
  foreach unit {clk_rst pix_in thresh labeler accum fitter result_out spi_slave regs mbist} {
    yosys setattr -mod -set keep_hierarchy 1 "${unit}\$*"
  }
  yosys synth -top $design_top -flatten -run coarse:fine
} else {
  yosys synth -top $design_top -flatten -run :fine
}
# No generic ABC pass here: its fast mapping turns Yosys's carry trees into ripple chains (a 63-bit adder
# went from 20 to 124 levels), and the liberty mapping below then cannot recover them.
yosys synth -top $design_top -noabc -run fine:check

# Name each register cell after the wire it drives, so that flops keep their RTL names
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys opt -purge

# Flops, then the rest, mapped at the slow corner
set stdcell_lib [lindex $lib_files(slow) 0]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $stdcell_lib {*}$dont_use_args
yosys opt
yosys setundef -zero

set constraint_file [file join $out_dir abc.constr]
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell sg13g2_buf_4"
puts $constraint "set_load 0.006"
close $constraint

# ABC maps for delay with this script, which gave faster logic on this kit than the stock speed script
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set period_ps [expr {round($core_period_ns * 1000)}]
yosys abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args -constr $constraint_file -D $period_ps

yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
set stat_args {}
foreach lib $lib_files(slow) {
  lappend stat_args -liberty $lib
}
yosys tee -o [file join $out_dir check.txt] check -assert
yosys tee -o [file join $out_dir stat.txt] stat {*}$stat_args
if {$keep_hierarchy} {
  yosys write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir $design_top.hier.v]
} else {
  yosys write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir $design_top.v]
}
