# Fill cells, detailed routing and antenna repair on the routed wires

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_route_threads

read_db [file join $flow_build grt_shift.odb]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layer_min-$clock_layer_max
set report_dir [file join $flow_build report]
file mkdir $report_dir

# Each signal port has a pin on its bond pad and a second one on the pad cell's edge beneath; the detailed
# router takes one pin a port (DRT-0302), so the larger one, on the bond pad, stays. Supply ports keep a pin
# on every one of their pads.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set kept ""
  set kept_area 0
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$area > $kept_area} {
      set kept $pin
      set kept_area $area
    }
  }
  foreach pin [$bterm getBPins] {
    if {$pin ne $kept} {
      odb::dbBPin_destroy $pin
    }
  }
}

# Fill cells go in before routing, so the router sees them. Decap cells would break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set route_args [list -output_drc [file join $report_dir route_drc.rpt] -droute_end_iter 64 -verbose 1 \
  -or_seed 1]
detailed_route {*}$route_args

# Diodes where the routed wires put a gate over the strict ratio; each round routes their nets again
set antenna_report_stem route
source [file join $flow_root flow antenna_routed.tcl]
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
flow_placement_padding
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set needed [antenna_above [antenna_estimate route_$round] $antenna_diode_threshold]
  if {![llength $needed]} break
  remove_fillers
  global_route -start_incremental
  set placed [antenna_place_diodes $needed route_$round]
  antenna_legalize $placed
  global_connect
  global_route -end_incremental
  incr diodes [llength $placed]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
antenna_note "diodes placed from the routed wires: $diodes"

# Antenna repair on the routed wires; each round routes the changed nets again
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file [file join $report_dir drt_antennas_$round.rpt]]} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file [file join $report_dir drt_antennas.rpt]
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db [file join $flow_build route.odb]
