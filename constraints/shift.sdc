# Scan test: test_mode high, clk at 25 MHz on every flop through the clock muxes, shift and capture cycles

source [file join [file dirname [info script]] common.tcl]

set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_margins

# test_mode is held on, so clk reaches every domain through the clock muxes. scan_en is left free, so both the
# shift paths (SCD) and the capture paths (D) are timed, the latter as same-clock paths between domains that
# are asynchronous in operation.
set_case_analysis 1 [get_ports test_mode]

# The tester drives only clk, rst_n, test_mode, scan_en and the scan inputs pix_data[7:0], and holds every
# other input at 0 throughout the test (doc/scan.rst), so those are held at 0 here. Timed as switching inputs
# against clk, the SPI and pixel inputs would get hold delay for clk's 2 ns of insertion, which in run 12
# took spi_mosi 1.2 ns past its functional setup window.
set tester_driven {clk rst_n test_mode scan_en pix_data[0] pix_data[1] pix_data[2] pix_data[3] pix_data[4]
  pix_data[5] pix_data[6] pix_data[7]}
set_case_analysis 0 [lmap port [all_inputs] { if {[get_name $port] in $tester_driven} continue; set port }]

# Tester budgets as for the host at the same rate: inputs 40% and outputs 50% of the period, counted from
# the clk pin's edge, since the tester drives and samples against the clock it sends
set tester_inputs [lmap port [all_inputs] { if {[get_name $port] in {clk rst_n}} continue; set port }]
set tester_outputs [lmap port [all_outputs] { if {[get_name $port] eq "irq"} continue; set port }]
set_input_delay -clock clk -max [expr {0.4 * $shift_period}] $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max [expr {0.5 * $shift_period}] $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

# Asynchronous pins as in the functional modes, bounded by one shift period. In test mode the reset
# bypasses its synchronizers and reaches every flop directly.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $shift_period -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
