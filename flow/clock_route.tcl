# The upper clock nets routed again ahead of detailed routing, on a map that holds only themselves
#
# The global router routes the clock nets in one negotiation with the signal nets. Over an SRAM only TopMetal1
# runs vertically, and in the band where it crosses the line-store SRAMs a signal can take the track that a
# clock net needs: clknet_5_1__leaf_u_core.u_thresh.gated_clk, from its buffer above u_ls1 to six leaf buffers
# below it, went west around the SRAM (1.9 times its pin box) while the column it needed carried a signal.
# Clocks are routed ahead of signals: this session routes the tree's upper nets again with the signal nets
# left out, and the detailed router then shares the tracks, as it does for the nets that the repair stages
# route on their own.
#
# The nets go first onto Metal5 and TopMetal1, whose vertical wire has a fortieth of Metal4's resistance per
# micron (flow/layer_rc.tcl); those that then take over 1.5 times their pin box go again with Metal4 added, so
# that they have a second vertical layer. Given Metal4 for every net (run 20), the router put nearly all the
# vertical clock wire on Metal4, the cheaper layer to reach, and pix_clk's tree below its mux carried 0.14 ns
# more insertion at the slow corner than with TopMetal1 (release 1.0).
#
# An upper net is a clock net whose loads are all clock buffers (the leaf nets reach registers, gates and
# macros on the signal layers). The incremental router only takes up a net whose pins have changed, so one
# load of each is disconnected for a first round and connected again for a second. A net's route is measured
# by the global-routing cells that its guides cover against its pins' bounding box plus one cell at each end.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db [file join $flow_build grt.odb]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_route_layer_min-$clock_layer_max
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc route_ratio {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  array set covered {}
  set cell 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set cell [expr {min([$box dx], [$box dy])}]
    if {[$box dx] >= [$box dy]} {
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $cell} {
        set covered($x,[$box yMin]) 1
      }
    } else {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $cell} {
        set covered([$box xMin],$y) 1
      }
    }
  }
  if {[llength $xs] < 2 || $cell == 0} {
    error "net [$net getName] has [llength $xs] placed pins and [llength [$net getGuides]] guides"
  }
  set box_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 2 * $cell}]
  set length [expr {[array size covered] * $cell}]
  return [list [expr {$length / double($box_length)}] $length]
}

proc route_summary {label nets} {
  set total 0
  set over {}
  foreach net $nets {
    lassign [route_ratio $net] ratio length
    set total [expr {$total + $length}]
    set ::ratio_${label}([$net getName]) $ratio
    if {$ratio > 1.5} {
      lappend over $net
    }
  }
  puts [format "Upper clock nets %s: %d nets, %.0f um of global-routing cells, %d over 1.5 times their pin box" \
    $label [llength $nets] [ord::dbu_to_microns $total] [llength $over]]
  return $over
}

set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$loads && $loads == $buffers} {
    lappend upper $net
  }
}
set over_before [route_summary before $upper]

# Routes the nets again: a first round with one load of each off, a second with the loads back on
proc route_again {nets} {
  set parked {}
  global_route -start_incremental
  foreach net $nets {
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
}
route_again $upper
set over_top [route_summary top $upper]

# The nets that went round, again with Metal4 among their layers
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layer_min-$clock_layer_max
route_again $over_top
set over_after [route_summary after $upper]
foreach net [lsort -unique [concat $over_before $over_top $over_after]] {
  set name [$net getName]
  puts [format "  %-52s %5.2f -> %5.2f -> %5.2f" $name [set ::ratio_before($name)] [set ::ratio_top($name)] [set ::ratio_after($name)]]
}
write_db [file join $flow_build grt_clock.odb]
