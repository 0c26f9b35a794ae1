# The clock pads' nets routed again on TopMetal1 and TopMetal2, ahead of detailed routing
#
# Each of these nets runs from an input pad's core-side driver to the first cell of its clock's tree, which for
# pix_clk is its clock mux in the middle of the die. The global router counts it a leaf net, since a pad pin is
# on it, and routes it among the signals: run 20 routed core_pix_clk, 1.1 mm from the pix_clk pad to its mux, on
# 1,114 um of Metal4 and 764 um of Metal5 (0.37 pF on the pad's weak driver, against 0.26 pF in release 1.0,
# where 586 um of it ran on TopMetal2), and pix_clk's insertion at the slow corner rose from 2.04 to 2.42 ns.
# TopMetal1 has a fortieth of Metal4's resistance per micron and TopMetal2 a hundred-and-fortieth, and both have
# less capacitance (flow/layer_rc.tcl).
#
# A clock pad's net here is a clock net driven by a pad cell's output whose loads are not all clock buffers
# (the clk pad's net, whose load is its first trunk buffer, is an upper net of its tree and is routed by
# flow/clock_route.tcl). The stage has a session of its own, so that its map holds only these nets: a probe on
# run 20's global route with the upper clock nets on the map took a row of Metal5 for core_pix_clk. The
# incremental router only takes up a net whose pins have changed, so one load of each is disconnected for a
# first round and connected again for a second. This session reads no Liberty, so the router finds no register
# or pad clock pin on a net and routes every clock net in the clock range: both ranges are TopMetal1 to
# TopMetal2 here. Pins on the lower layers are reached through the router's pin access guides.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db [file join $flow_build grt_clock.odb]
set_routing_layers -signal TopMetal1-TopMetal2 -clock TopMetal1-TopMetal2
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Guide length by layer, counting each guide's long side (guides of one gcell at the pins included)
proc guides_by_layer {net} {
  array set length {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {![info exists length($layer)]} {
      set length($layer) 0
    }
    set length($layer) [expr {$length($layer) + max([$box dx], [$box dy])}]
  }
  set text {}
  foreach layer [lsort [array names length]] {
    lappend text [format "%s %.0f" $layer [ord::dbu_to_microns $length($layer)]]
  }
  return [join $text ", "]
}

proc all_loads_buffers {net} {
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  return [expr {$loads && $loads == $buffers}]
}

set pad_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [all_loads_buffers $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isPad]} {
      lappend pad_nets $net
      break
    }
  }
}
if {![llength $pad_nets]} {
  error "clock_pads: no clock net is driven by a pad"
}
foreach net $pad_nets {
  set before([$net getName]) [guides_by_layer $net]
}

set parked {}
global_route -start_incremental
foreach net $pad_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend parked [list $iterm $net]
      $iterm disconnect
      break
    }
  }
}
global_route -end_incremental
global_route -start_incremental
foreach entry $parked {
  lassign $entry iterm net
  $iterm connect $net
}
global_route -end_incremental

foreach net $pad_nets {
  puts [format "Clock pad net %s: guides %s -> %s" [$net getName] $before([$net getName]) [guides_by_layer $net]]
}
write_db [file join $flow_build grt_clock_pads.odb]
