# Clock tree: a trunk of placed buffers from the clk pad to the core centre, the tree from there with clusters
# of at most 8 sinks, local trees for pix_clk and spi_sclk, SRAM clock pins brought level with their registers,
# then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db [file join $flow_build place.odb]
define_corners slow fast
flow_read_libraries {slow fast}
set ::clock_tree_built 0
flow_read_sdc func
source [file join $flow_root flow layer_rc.tcl]
# The tree's nets above the leaves route on Metal4 to TopMetal1; the platform's clock wire (2.5 ohm/um) would
# make the tree builder place repeaters that those layers don't need. Metal4 and Metal5 have the same wire RC.
set_wire_rc -clock -layer Metal5
# Tree nets above the leaves (the trunk included) route on Metal4 to TopMetal1; leaf nets on the signal layers
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------------------------------------------------
# Trunk. The clk pad sits at the southwest end of the south side. The trunk runs east along the core's south
# edge, clear of the west SRAM band and its halo, then north up the core's vertical centre line, and its last
# buffer stands at the core centre. Buffers stand about 700 um apart, so each stage drives a short stretch of
# the upper metals.
set trunk_master sg13g2_buf_16
set trunk_step_um 700.0
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set trunk_y [expr {$core_y0 + 20.0}]
set trunk_x0 [expr {$core_x0 + 10.0}]

# Points along the path at a given distance from its start
proc trunk_point {distance} {
  set east [expr {$::centre_x - $::trunk_x0}]
  if {$distance <= $east} {
    return [list [expr {$::trunk_x0 + $distance}] $::trunk_y]
  }
  return [list $::centre_x [expr {min($::centre_y, $::trunk_y + $distance - $east)}]]
}
set trunk_length [expr {($centre_x - $trunk_x0) + ($centre_y - $trunk_y)}]
set stages [expr {int(ceil($trunk_length / $trunk_step_um))}]
set step [expr {$trunk_length / $stages}]

set pad_net [$block findNet core_clk]
if {$pad_net eq "NULL"} {
  error "no net core_clk"
}
set master [$db findMaster $trunk_master]
set sinks {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm disconnect
  lappend sinks $iterm
}

proc trunk_buffer {name location input output} {
  set inst [odb::dbInst_create $::block $::master $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block $output]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

set trunk_nets [list $pad_net]
set previous $pad_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set previous [trunk_buffer u_clk_trunk_$stage [trunk_point [expr {$stage * $step}]] $previous clk_trunk_$stage]
  lappend trunk_nets $previous
}

# The last buffer, at the centre, feeds every sink but the clock gates and the clock muxes. The gates hang on
# two branches that leave the trunk one stage earlier, which makes up for the gate's own delay. The unit gates
# in front of 500 registers or more keep a branch of their own, as in release 1.1: on one branch with the bank
# gates (run 26) the branch grew a third level over 21 gates across the core, its long nets came out 0.2 ns
# slower routed than estimated, and the deepest gated trees arrived 0.38 ns later than in run 23. The muxes'
# test inputs get branches of their own further down.
set unit_gate_registers 500
set gate_input [lindex $trunk_nets end-1]
set gate_location [trunk_point [expr {($stages - 1) * $step + 10.0}]]
set gate_net [trunk_buffer u_clk_trunk_gates $gate_location $gate_input clk_trunk_gates]
set bank_location [trunk_point [expr {($stages - 1) * $step - 10.0}]]
set bank_net [trunk_buffer u_clk_trunk_banks $bank_location $gate_input clk_trunk_banks]
set tap_net [trunk_buffer u_clk_trunk_tap [list $centre_x $centre_y] $previous clk_trunk_tap]
set unit_gates 0
set bank_gates 0
set mux_inputs {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {$cell eq "sg13g2_slgcp_1"} {
    set registers [expr {[[[$inst findITerm GCLK] getNet] getITermCount] - 1}]
    if {$registers >= $unit_gate_registers} {
      $iterm connect $gate_net
      incr unit_gates
    } else {
      $iterm connect $bank_net
      incr bank_gates
    }
  } elseif {$cell eq "sg13g2_mux2_2"} {
    lappend mux_inputs $iterm
  } else {
    $iterm connect $tap_net
  }
}
puts [format "Trunk: %.0f um, %d buffers; %d unit gates on clk_trunk_gates, %d bank gates on clk_trunk_banks, %d mux inputs, %d sinks on clk_trunk_tap" \
  $trunk_length [expr {$stages + 3}] $unit_gates $bank_gates [llength $mux_inputs] \
  [expr {[llength $sinks] - $unit_gates - $bank_gates - [llength $mux_inputs]}]]
global_connect

# The test input of each clock mux (clk in scan test) leaves the trunk at the nearest trunk buffer from which
# an L-shaped path to the mux crosses no macro and its halo. From the gate branch, the
# pixel domain's mux in the southwest took the clock to the core centre and back, and its registers came last
# in scan shift, 0.5 ns after the rest. The branch has a buffer at least every 600 um: as one long net it
# detoured around the SRAM band at global routing and came out 0.5 ns slower than the placement estimate that
# balanced it. A branch taken across the west SRAM band crowded the upper layers over the macros' grid, and
# global routing did not converge.
set branch_step_um 600.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo_um}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $halo_um}] [expr {[ord::dbu_to_microns [$box xMax]] + $halo_um}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $halo_um}]]
}

# True when the segment between two points on one axis crosses a macro box
proc crosses_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
      return 1
    }
  }
  return 0
}

# The muxes are legalised first, since the middle of the pixel registers lies over the west SRAM band
set_placement_padding -global -left 1 -right 1
detailed_placement

set branch_nets {}
set branch 0
foreach iterm $mux_inputs {
  set mux [$iterm getInst]
  lassign [$iterm getAvgXY] found mux_x mux_y
  set mux_x [ord::dbu_to_microns $mux_x]
  set mux_y [ord::dbu_to_microns $mux_y]
  set nearest ""
  foreach net [lrange $trunk_nets 1 end] {
    set box [[[$net getFirstOutput] getInst] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [expr {[ord::dbu_to_microns [$box yMin]] + 10.0}]
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    foreach first {east north} {
      if {$first eq "east"} {
        set clear [expr {![crosses_macro $x $y $mux_x $y] && ![crosses_macro $mux_x $y $mux_x $mux_y]}]
      } else {
        set clear [expr {![crosses_macro $x $y $x $mux_y] && ![crosses_macro $x $mux_y $mux_x $mux_y]}]
      }
      if {$clear && ($nearest eq "" || $distance < $best)} {
        set nearest $net
        set best $distance
        set start [list $x $y]
        set leg_first $first
      }
    }
  }
  if {$nearest eq ""} {
    error "no trunk buffer reaches [$mux getName] clear of the macros"
  }
  lassign $start start_x start_y
  set segments [expr {max(1, int(ceil($best / $branch_step_um)))}]
  set previous $nearest
  for {set segment 0} {$segment < $segments} {incr segment} {
    # Point at this fraction of the L-shaped path
    set along [expr {$best * $segment / double($segments)}]
    set east_step [expr {$mux_x > $start_x ? 1 : -1}]
    set north_step [expr {$mux_y > $start_y ? 1 : -1}]
    if {$leg_first eq "east"} {
      set leg [expr {abs($mux_x - $start_x)}]
      if {$along <= $leg} {
        set point [list [expr {$start_x + $east_step * $along}] $start_y]
      } else {
        set point [list $mux_x [expr {$start_y + $north_step * ($along - $leg)}]]
      }
    } else {
      set leg [expr {abs($mux_y - $start_y)}]
      if {$along <= $leg} {
        set point [list $start_x [expr {$start_y + $north_step * $along}]]
      } else {
        set point [list [expr {$start_x + $east_step * ($along - $leg)}] $mux_y]
      }
    }
    set previous [trunk_buffer u_clk_trunk_mux_${branch}_$segment $point $previous clk_trunk_mux_${branch}_$segment]
    lappend branch_nets $previous
  }
  $iterm connect $previous
  puts [format "Clock mux %s at (%.1f, %.1f): test clock from %s, %.0f um away, %s leg first, %d buffers" \
    [$mux getName] $mux_x $mux_y [$nearest getName] $best $leg_first $segments]
  incr branch
}
global_connect

# Trunk buffers are legalised where they stand and then fixed
flow_placement_padding
detailed_placement
foreach inst [$block getInsts] {
  if {[string match u_clk_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# The rows just above and below each trunk buffer are cleared over its width and padding, so the trunk's
# double-width wires come down to the buffer's pins past no other cell. Four trunk buffers stand stacked at the
# gate branch, and in the first build with bank gates the bundle words' flops filled the rows between them,
# global routing overflowed there and detailed routing stalled at 790 markers. The keep-outs only clear the
# rows here and are removed again.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set margin [ord::microns_to_dbu 2.88]
set keepouts {}
foreach inst [$block getInsts] {
  if {![string match u_clk_trunk_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend keepouts [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $row_height}] \
    [expr {[$box xMax] + $margin}] [$box yMin]]
  lappend keepouts [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [$box yMax] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $row_height}]]
}
detailed_placement
foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}

# Trunk nets keep double width and spacing. The muxes' branches, each driving one buffer, keep the default rule.
create_ndr -name clk_trunk -spacing {*2} -width {*2}
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clk_trunk]
}

# ---------------------------------------------------------------------------------------------------------
# Tree. The Liberty fanout limit of 8 binds clock nets too, so leaves cluster at most 8 sinks. Buffers stand at
# most 400 um apart on the way to the clusters, on the upper metals.
# Leaf buffers are sg13g2_buf_4. A leaf drives at most 8 register clock pins (2.9 fF each) within 60 um; in run
# 21 the builder chose sg13g2_buf_16 for all 1,570 leaves, whose own internal power (0.16 pJ a cycle against
# 0.04 for sg13g2_buf_4) was 25.6 mW of the chip's 125.0 mW on the workload, and whose input pins (17 fF
# against 3.7) loaded the level above.
set cts_args [list \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 200 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets]
# The tree builder works on the nets below the trunk only: the trunk's last net feeds two buffers and would
# otherwise get a tree of its own
set tree_nets [list clk_trunk_tap clk_trunk_gates clk_trunk_banks]
foreach iterm [concat [$gate_net getITerms] [$bank_net getITerms] $mux_inputs] {
  if {[$iterm isOutputSignal]} continue
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend tree_nets [[$output getNet] getName]
    }
  }
}
# Names that hold brackets (gates in generate blocks) go as plain words: the tree builder looks each word up
# as it stands, and a Tcl list would brace them
lappend cts_args -clk_nets [join $tree_nets " "]
clock_tree_synthesis {*}$cts_args

set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Every gate's output must have a tree of its own: a gate left out of the list above would keep all its
# registers on its single-strength output, and the split below would hang a row of buffers on it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set loads [llength [lsearch -all -inline -not [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    $iterm isOutputSignal
  }] 1]]
  if {$loads > 8} {
    error "clock gate [$inst getName] drives $loads pins after the tree"
  }
}

# ---------------------------------------------------------------------------------------------------------
# Leaves hung far away. The tree builder splits each tree's sinks into halves by count, so where a gate's
# registers lie in two groups of unequal size, clusters of the larger group can hang on a branch built for the
# other. In run 13, nine leaf buffers of the threshold unit's tree stood beside its gate but hung on final
# buffers 600 to 740 um to the south; their registers came last, 0.4 ns after their neighbours, and gave
# 0.790 ns of skew at the slow corner. A leaf buffer more than 400 um from its driver moves to the nearest
# final buffer of the same tree that stands within half that distance and drives fewer than 8 pins.
proc buffer_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
set finals {}
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_(\d+)_\d+__f_(.+)$} $name -> level tree]} {
    dict lappend finals [list $tree $level] $inst
  } elseif {[regexp {^clkbuf_leaf_\d+_(.+)$} $name -> tree]} {
    lappend leaves [list $inst $tree]
  }
}
set moved 0
foreach entry $leaves {
  lassign $entry leaf tree
  set input [$leaf findITerm A]
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^clkbuf_(\d+)_\d+__f_(.+)$} [$driver getName] -> level driver_tree]} continue
  if {$driver_tree ne $tree} continue
  set distance [buffer_distance $leaf $driver]
  if {$distance <= 400.0} continue
  set best ""
  set best_distance [expr {$distance / 2.0}]
  foreach other [dict get $finals [list $tree $level]] {
    if {$other eq $driver} continue
    set other_net [[$other findITerm X] getNet]
    if {$other_net eq "NULL" || [load_count $other_net] >= 8} continue
    set other_distance [buffer_distance $leaf $other]
    if {$other_distance < $best_distance} {
      set best $other
      set best_distance $other_distance
    }
  }
  if {$best eq ""} {
    puts [format "Far leaf %s: %.0f um from %s, no final buffer of its tree nearer with room" \
      [$leaf getName] $distance [$driver getName]]
    continue
  }
  $input disconnect
  $input connect [[$best findITerm X] getNet]
  puts [format "Far leaf %s: %.0f um from %s, moved to %s at %.0f um" \
    [$leaf getName] $distance [$driver getName] [$best getName] $best_distance]
  incr moved
}
puts "Leaf buffers moved to a nearer final buffer of their tree: $moved"

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------------------------------------
# The tree builder can leave a root with more than the Liberty fanout of 8, as on the small BIST tree. Such a
# net's loads are split by position into groups of at most 8, each behind a buffer of its own.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
  }}} $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set xs 0
    set ys 0
    set pins {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr xs $x
      incr ys $y
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        error "no pin [$iterm getName]"
      }
      lappend pins $pin
    }
    set x [ord::dbu_to_microns [expr {$xs / [llength $group]}]]
    set y [ord::dbu_to_microns [expr {$ys / [llength $group]}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
      -buffer_name clk_split_$split -net_name clk_split_net_$split
    [[lindex $group 0] getNet] setSigType CLOCK
    incr split
  }
}
puts "Buffers added to split clock nets over a fanout of 8: $split"
estimate_parasitics -placement

# ---------------------------------------------------------------------------------------------------------
# The global router keeps only nets that clock no register, gate or macro on the tree's layers (Metal4 to
# TopMetal1). A tree net that drives buffers and also a register or two, or that reaches a gate or a macro
# from far away, would go down to the signal layers, where 400 um of Metal2 and Metal3 cost 0.4 ns. Such
# loads get a buffer of their own beside them, so the long net stays on the upper layers.
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      lappend others $iterm
    }
  }
  if {![llength $others]} continue
  set box [$net getTermBBox]
  if {!$buffers && [$box dx] + [$box dy] < [ord::microns_to_dbu 150.0]} continue
  foreach iterm $others {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$iterm getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_leaf_$isolated -net_name clk_leaf_net_$isolated
    [$iterm getNet] setSigType CLOCK
    incr isolated
  }
}
puts "Buffers added beside loads of upper tree nets: $isolated"
estimate_parasitics -placement

# ---------------------------------------------------------------------------------------------------------
# Balance. The registers of the free tree and those behind each clock gate are brought level with the latest
# of these groups, judged by their median latency before any buffer is added: an early gate gets buffers in front of its clock input, and
# an early free tree gets buffers between the tap and its root. Run 26 only delayed early gates towards the
# median of all registers, which three quarters of them now sit behind gates, so the free tree stayed 0.3 ns
# ahead and a late gate stayed late. Each SRAM clock pin gets buffers until it is within 0.23 ns of the
# registers' median, and no later, since the read path from the macro is the longer one. Each round adds at
# most one buffer a pin and then times the whole tree again.
proc clock_latency {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
    set arrival [expr {1e9 * [$path arrival]}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Register clock pins by the clock gate or mux whose tree they hang on, "" for none
proc register_domains {} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_mux2_2}} continue
    set output [lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    if {[$output getNet] eq "NULL"} continue
    set nets [list [$output getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
          lappend nets [[$load findITerm X] getNet]
        } else {
          dict set domains [$iterm getName] [$inst getName]
        }
      }
    }
  }
  return $domains
}

set domains [register_domains]
set tap [$block findInst u_clk_trunk_tap]
set added 0
set free_added 0
for {set round 1} {$round <= 12} {incr round} {
  sta::worst_slack_cmd max
  set all {}
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set latency [clock_latency $pin]
    if {$latency eq ""} continue
    lappend all $latency
    set name [get_full_name $pin]
    dict lappend groups [expr {[dict exists $domains $name] ? [dict get $domains $name] : "free"}] $latency
  }
  set medians [dict map {group latencies} $groups {median $latencies}]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $medians]]
    set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $medians] 0]
  }
  set early {}
  dict for {group middle} $medians {
    if {$middle >= $target - 0.1} continue
    if {$group eq "free"} {
      lappend early free
    } elseif {[set clock_input [get_pins -quiet $group/CLK]] ne ""} {
      lappend early $clock_input
    }
  }
  set register_median [median $all]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"] {
    set latency [clock_latency $pin]
    if {$latency ne "" && $latency < $register_median - 0.23} {
      lappend early $pin
    }
  }
  puts [format "Balance round %d: target %.3f ns (%s), free tree's median %.3f ns, %d pins early" $round \
    $target $latest [dict get $medians free] [llength $early]]
  if {![llength $early]} break
  foreach pin $early {
    if {$pin eq "free"} {
      set loads [lmap iterm [[[$tap findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        get_pins [$iterm getName]
      }]
      lassign [$tap getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_free_delay_$free_added -net_name clk_free_delay_net_$free_added
      [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
      incr free_added
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_delay_$added -net_name clk_delay_net_$added
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    incr added
  }
  estimate_parasitics -placement
}
puts "Buffers added to balance gates and SRAM clock pins: $added, between the tap and the free tree: $free_added"


# In scan test the muxes pass clk to the pixel and SPI registers. Each mux's test input gets buffers until
# its registers' median latency is within 0.1 ns of the median of all registers, with test mode on.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set mux_added 0
for {set round 1} {$round <= 24} {incr round} {
  sta::worst_slack_cmd max
  set all {}
  set by_mux {}
  foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set latency [clock_latency $pin]
    if {$latency eq ""} continue
    lappend all $latency
    set name [get_full_name $pin]
    if {[dict exists $domains $name]} {
      dict lappend by_mux [dict get $domains $name] $latency
    }
  }
  set target [median $all]
  set early {}
  dict for {mux latencies} $by_mux {
    set test_input [get_pins -quiet $mux/A1]
    if {$test_input eq ""} continue
    set middle [median $latencies]
    puts [format "Scan test round %d: %s registers' median %.3f ns, all registers' %.3f ns" $round $mux $middle $target]
    if {$middle < $target - 0.1} {
      lappend early $test_input
    }
  }
  if {![llength $early]} break
  foreach pin $early {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_test_delay_$mux_added -net_name clk_test_delay_net_$mux_added
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    incr mux_added
  }
  estimate_parasitics -placement
}
puts "Buffers added to balance the clock muxes' test inputs: $mux_added"
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
sta::worst_slack_cmd max
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"] {
  puts [format "%s: %.3f ns" [get_full_name $pin] [clock_latency $pin]]
}

detailed_placement
estimate_parasitics -placement
write_db [file join $flow_build cts_tree.odb]
