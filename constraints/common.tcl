# Settings every mode shares: board conditions at the pads, uncertainty and on-chip variation

source /opt/signoff/sdc.tcl

set core_period 8.333
set board_load 10.0
set board_transition 1.0

# Clock margins, after the clocks exist
proc set_clock_margins {} {
  set_clock_uncertainty -setup 0.25 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
}

# On-chip variation, 5% each way on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board side of every pad
set_load $board_load [all_outputs]
set_input_transition $board_transition [all_inputs]

# The kit cell of a clock wrapper, found by its unit and cell type; exactly one must match
proc wrapper_cell {unit cell_type} {
  set found [get_cells -filter "ref_name == $cell_type" *${unit}.*]
  if {[llength $found] != 1} {
    error "expected one $cell_type in $unit, found [llength $found]"
  }
  return $found
}

proc output_pin {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}
