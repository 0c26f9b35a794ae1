# Functional constraints with a clock-path slew limit that no tree meets, for check_clock_tree.tcl
source [file join [file dirname [info script]] .. .. .. .. constraints func.sdc]
set_max_transition -clock_path 0.02 [get_clocks clk]
