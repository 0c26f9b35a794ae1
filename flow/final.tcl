# The final database and netlist, with the routed timing at the slow and fast corners read from the platform's
# extraction rules at their nominal capacitance (sign-off scales it by 1.12 and 0.88 at those corners)

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db [file join $flow_build antenna.odb]
define_corners slow fast
flow_read_libraries {slow fast}
set ::clock_tree_built 1
flow_read_sdc func
set_propagated_clock [all_clocks]
set report_dir [file join $flow_build report]
file mkdir $report_dir

# The database is written before extraction, which drops the router's small patches (min-area fixes)
file mkdir [file join $flow_build final]
write_db [file join $flow_build final chenille_chip.odb]
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler*} [file join $flow_build final chenille_chip.v]

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
set spef [file join $flow_build route.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set stream [open [file join $report_dir final.txt] w]
foreach {check kind} {setup max hold min} {
  set worst [expr {1e9 * [sta::worst_slack_cmd $kind]}]
  set total [expr {1e9 * [sta::total_negative_slack_cmd $kind]}]
  puts $stream [format "func %s worst slack %.3f ns, total %.3f ns" $check $worst $total]
}
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir final_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir final_hold.rpt]

