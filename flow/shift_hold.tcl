# Hold repair in scan shift, on global-route parasitics at the slow and fast corners: the tester's scan inputs
# against the clk pin, and the chains with test mode high

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db [file join $flow_build grt_clock_pads.odb]
define_corners slow fast
flow_read_libraries {slow fast}
set ::clock_tree_built 1
flow_read_sdc shift
set_propagated_clock [all_clocks]
source [file join $flow_root flow layer_rc.tcl]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir [file join $flow_build report]

estimate_parasitics -global_routing
report_worst_slack -min
flow_placement_padding
global_route -start_incremental

# Each scan input also feeds the pixel FIFO's storage flops, whose functional setup has 5.5 ns at the pin.
# The chain's first flop, found through the buffers that repair put on the pad's net, gets a buffer of its
# own, so that the hold delay it needs in shift stays off the functional path.
detailed_placement
set split 0
set shared_nets {}
foreach chain {0 1 2 3 4 5 6 7} {
  set pad [[ord::get_db_block] findInst [get_name [get_cells u_pad_*_pix_data_$chain]]]
  set nets [list [[$pad findITerm p2c] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set heads {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend heads [get_pins [$iterm getName]]
      } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
        incr others
      } else {
        incr others
      }
    }
    if {$others} {
      lappend shared_nets $net
    }
    if {[llength $heads] && $others} {
      lassign [[sta::sta_to_db_pin [lindex $heads 0]] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $heads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_in_split_$chain -net_name scan_in_split_net_$chain
      incr split
    }
  }
}
puts "Scan inputs split from their capture paths: $split"

# The nets between each scan input pad and its split stay as they are during the repair. Left free, the
# repair put the chain head's delay ahead of the split, where the storage flops' functional paths share it:
# on run 36, 2.2 ns of slow-corner delay that the chain head needed sat on pix_data[0]'s path to the storage
# flops, which then missed functional setup by 0.75 ns.
foreach net $shared_nets {
  $net setDoNotTouch 1
}

# The margin covers the largest gap in shift-mode hold between this estimate and extraction on run 8 (0.143 ns,
# runs/correlation.rst)
repair_timing -hold -hold_margin 0.15 -max_buffer_percent 5
foreach net $shared_nets {
  $net setDoNotTouch 0
}
detailed_placement

# The hold buffers make new nets, which the antenna diode query of global routing never saw: the trial build of
# 5e6c498 routed one, from hold36013 to scan_in_split_436004 170 um away, on 180 um of Metal2 that only Metal3
# joined to its driver, and the strict antenna probe read a ratio of 200.02 at that gate (limit 200)
source [file join $flow_root flow antenna_diodes.tcl]
place_antenna_diodes "after shift hold repair"
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_shift_hold.rpt]

estimate_parasitics -global_routing
report_worst_slack -min
check_placement -verbose

write_db [file join $flow_build grt_shift.odb]
