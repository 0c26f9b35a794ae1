# Antenna diodes where the routed layout needs them, with the routing of their nets

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root flow eco_route.tcl]
set_thread_count $flow_route_threads

read_db [file join $flow_build eco.odb]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layer_min-$clock_layer_max
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set report_dir [file join $flow_build report]
set antenna_report_stem eco
source [file join $flow_root flow antenna_routed.tcl]

# The ECO's changed nets, read again; a net with a new diode loses its wire, so that the router joins the diode
# afresh, and the ECO's routing takes it
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set gates [antenna_estimate eco_$round]
  set needed [antenna_above $gates $antenna_diode_threshold]
  if {![llength $needed]} break

  set checksums [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set checksums [$net getName] [wire_checksum $net]
    }
  }
  set masters [instance_masters]
  remove_fillers
  global_route -start_incremental
  set placed [antenna_place_diodes $needed eco_$round]
  foreach diode $placed {
    set net [[$diode findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  legalize_changed $masters
  global_route -end_incremental -congestion_report_file [file join $report_dir congestion_antenna_$round.rpt]
  incr diodes [llength $placed]
  route_changed_nets $checksums $masters antenna_$round
}
if {$round > 3} {
  set gates [antenna_estimate eco_final]
}
antenna_note "diodes placed after the ECO: $diodes"
antenna_check_limit $gates
check_placement -verbose
check_antennas -report_file [file join $report_dir antenna_check.rpt]

write_db [file join $flow_build antenna.odb]
