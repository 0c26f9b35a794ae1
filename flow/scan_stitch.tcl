# Scan chain stitching by location and clock branch, on a globally placed or placed database.
# Runs inside flow/place.tcl after global placement (FLOW_PLACE_HOOKS = flow/scan_stitch.tcl), or alone:
#   SCAN_STITCH_DB=place.odb SCAN_STITCH_OUT=build/flow/scan openroad -exit flow/scan_stitch.tcl

namespace eval scan_stitch {
  variable chain_count 8
  variable first_stage_pattern {*.stage1_reg}
  variable lockup_master sg13g2_dllrq_1
  variable tie_master sg13g2_tiehi
  # A branch with at most this many flops in a band (3.5% of a chain) moves to a neighbouring band
  variable fragment_limit 40
  variable dbu
}

# Driver of a net as {instance pin} or {port name}, NULL when nothing drives it
proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return NULL
}

# Clock branch of a clock pin's net: the first driver that is not a buffer (a clock gate, a clock mux,
# a pad), with a mark for an odd number of inverters on the way
proc scan_stitch::clock_branch {net} {
  variable branch_of_net
  if {[info exists branch_of_net($net)]} {
    return $branch_of_net($net)
  }
  set inverted 0
  set current $net
  while {1} {
    set driver [driver $current]
    if {$driver eq "NULL"} {
      set branch "undriven:[$current getName]"
      break
    }
    lassign $driver inst pin
    if {$inst eq "port"} {
      set branch "port:$pin"
      break
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      set current [[$inst findITerm A] getNet]
      continue
    }
    if {[regexp {^sg13g2_inv_\d+$} $master]} {
      set inverted [expr {!$inverted}]
      set current [[$inst findITerm A] getNet]
      continue
    }
    set branch "[$inst getName]/$pin"
    break
  }
  if {$inverted} {
    append branch " inverted"
  }
  set branch_of_net($net) $branch
  return $branch
}

# Flip-flops whose D pin a net reaches, through buffers
proc scan_stitch::data_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "D" && [string match sg13g2_sdf* $master]} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[data_loads $out]
      }
    }
  }
  return $found
}

# The net on an output pin, created when the pin is open
proc scan_stitch::output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Net that drives a pin through buffers only, for checking where the scan enable comes from
proc scan_stitch::source_net {net} {
  while {1} {
    set driver [driver $net]
    if {$driver eq "NULL" || [lindex $driver 0] eq "port"} {
      return $net
    }
    lassign $driver inst pin
    if {![regexp {^sg13g2_(buf_\d+)$} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Serpentine through elements {x y members branch}, in columns from west to east or east to west, the first
# column upward or downward
proc scan_stitch::serpentine {elements eastward upward} {
  variable dbu
  if {[llength $elements] < 2} {
    return $elements
  }
  set xs [lmap element $elements {lindex $element 0}]
  set ys [lmap element $elements {lindex $element 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set width [expr {max(1.0, $x_max - $x_min)}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]

  # Column width that minimizes the wire of a serpentine through evenly spread points
  set column [expr {sqrt(3.0 * $width * $height / [llength $elements])}]
  set column [expr {min(max($column, 10.0 * $dbu), 400.0 * $dbu)}]
  set columns [dict create]
  foreach element $elements {
    set offset [expr {$eastward ? [lindex $element 0] - $x_min : $x_max - [lindex $element 0]}]
    dict lappend columns [expr {int($offset / $column)}] $element
  }
  set order {}
  foreach index [lsort -integer [dict keys $columns]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 1 [dict get $columns $index]]
    set upward [expr {!$upward}]
  }
  return $order
}

proc scan_stitch::centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc scan_stitch::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_stitch::path_length {elements} {
  set length 0.0
  set previous [lindex $elements 0]
  foreach element [lrange $elements 1 end] {
    set length [expr {$length + [distance $previous $element]}]
    set previous $element
  }
  return $length
}

# Ways through the flops of one branch, as {first last length order}: a serpentine from either side, and
# a loop out along one half of the group and back along the other, which leaves the chain on the side
# where it came in
proc scan_stitch::routes {elements} {
  set orders {}
  foreach eastward {1 0} {
    foreach upward {1 0} {
      lappend orders [serpentine $elements $eastward $upward]
    }
  }
  if {[llength $elements] >= 8} {
    set sorted [lsort -real -index 1 $elements]
    set middle [expr {[llength $sorted] / 2}]
    set south [lrange $sorted 0 [expr {$middle - 1}]]
    set north [lrange $sorted $middle end]
    foreach eastward {1 0} {
      foreach {out back upward} [list $south $north 1 $south $north 0 $north $south 1 $north $south 0] {
        set first [serpentine $out $eastward $upward]
        set best ""
        foreach return_upward {1 0} {
          set second [serpentine $back [expr {!$eastward}] $return_upward]
          set gap [distance [lindex $first end] [lindex $second 0]]
          if {$best eq "" || $gap < $best} {
            set best $gap
            set order [concat $first $second]
          }
        }
        lappend orders $order
      }
    }
  }
  return [lmap order $orders {
    list [lindex $order 0] [lindex $order end] [path_length $order] $order
  }]
}

# Shortest chain through the branch groups in the given order, choosing each group's route, from the point
# start to the point end; returns {length route_indices}
proc scan_stitch::chain_length {group_routes sequence start end} {
  set costs [list 0.0]
  set ends [list $start]
  set paths [list {}]
  foreach group $sequence {
    set routes [lindex $group_routes $group]
    set new_costs {}
    set new_ends {}
    set new_paths {}
    set index 0
    foreach route $routes {
      lassign $route first last length
      set best ""
      foreach cost $costs point $ends path $paths {
        set total [expr {$cost + [distance $point $first] + $length}]
        if {$best eq "" || $total < $best} {
          set best $total
          set best_path $path
        }
      }
      lappend new_costs $best
      lappend new_ends $last
      lappend new_paths [concat $best_path $index]
      incr index
    }
    set costs $new_costs
    set ends $new_ends
    set paths $new_paths
  }
  set best ""
  foreach cost $costs point $ends path $paths {
    set total [expr {$cost + [distance $point $end]}]
    if {$best eq "" || $total < $best} {
      set best $total
      set best_path $path
    }
  }
  return [list $best $best_path]
}

# Order of one band: the flops of each clock branch together, the branches in the order and with the
# routes that give the shortest wire from the scan-in pad to the scan-out mux
proc scan_stitch::order_band {elements start end} {
  set groups [dict create]
  foreach element $elements {
    dict lappend groups [lindex $element 3] $element
  }
  set group_routes [lmap key [dict keys $groups] {routes [dict get $groups $key]}]
  set count [llength $group_routes]

  # Start from the branches sorted by their middle from west to east, then move one branch at a time to
  # any place in the order where the chain gets shorter, until no move helps
  set middles {}
  set index 0
  foreach key [dict keys $groups] {
    set xs [lmap element [dict get $groups $key] {lindex $element 0}]
    lappend middles [list $index [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]
    incr index
  }
  set sequence [lmap item [lsort -real -index 1 $middles] {lindex $item 0}]
  lassign [chain_length $group_routes $sequence $start $end] best choice
  set improved 1
  while {$improved} {
    set improved 0
    for {set from 0} {$from < $count} {incr from} {
      for {set to 0} {$to < $count} {incr to} {
        if {$to == $from} continue
        set group [lindex $sequence $from]
        set trial [linsert [lreplace $sequence $from $from] $to $group]
        lassign [chain_length $group_routes $trial $start $end] length trial_choice
        if {$length < $best - 1.0} {
          set best $length
          set sequence $trial
          set choice $trial_choice
          set improved 1
        }
      }
    }
  }
  set order {}
  foreach group $sequence route $choice {
    lappend order {*}[lindex $group_routes $group $route 3]
  }
  return $order
}

# Eight bands from south to north with equal flop counts, then each small group of a branch in a band
# moves to the neighbouring band that has more of that branch, against as many flops of a branch that both
# bands hold, taken from the edge of the neighbour
proc scan_stitch::bands {elements count fragment_limit} {
  set elements [lsort -real -index 1 $elements]
  set total 0
  foreach element $elements {
    incr total [llength [lindex $element 2]]
  }
  set bands {}
  set band {}
  set taken 0
  foreach element $elements {
    lappend band $element
    incr taken [llength [lindex $element 2]]
    if {[llength $bands] < $count - 1 && $taken >= $total * ([llength $bands] + 1) / $count} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  set moved 1
  while {$moved} {
    set moved 0
    set candidates {}
    for {set index 0} {$index < $count} {incr index} {
      foreach {key flops} [branch_counts [lindex $bands $index]] {
        if {$flops <= $fragment_limit} {
          lappend candidates [list $flops $index $key]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate flops index key
      set here [branch_counts [lindex $bands $index]]
      if {![dict exists $here $key] || [dict get $here $key] > $fragment_limit} continue
      set flops [dict get $here $key]
      set target ""
      foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$neighbour < 0 || $neighbour >= $count} continue
        set there [branch_counts [lindex $bands $neighbour]]
        if {![dict exists $there $key]} continue
        if {$target eq "" || [dict get $there $key] > [dict get $target_counts $key]} {
          set target $neighbour
          set target_counts $there
        }
      }
      if {$target eq ""} continue

      # Flops that go back: the branch shared by both bands whose flops nearest the border lie closest to it
      set northward [expr {$target > $index}]
      set border [expr {$northward ? [tcl::mathfunc::max {*}[lmap element [lindex $bands $index] {lindex $element 1}]] :
        [tcl::mathfunc::min {*}[lmap element [lindex $bands $index] {lindex $element 1}]]}]
      set best ""
      foreach {shared shared_flops} $target_counts {
        if {$shared eq $key || ![dict exists $here $shared] || $shared_flops <= $flops} continue
        set members {}
        foreach element [lindex $bands $target] {
          if {[lindex $element 3] eq $shared} {
            lappend members $element
          }
        }
        set members [lsort -real [expr {$northward ? "-increasing" : "-decreasing"}] -index 1 $members]
        set back {}
        set back_flops 0
        foreach element $members {
          if {$back_flops >= $flops} break
          lappend back $element
          incr back_flops [llength [lindex $element 2]]
        }
        set reach [expr {abs([lindex $back end 1] - $border)}]
        if {$best eq "" || $reach < $best} {
          set best $reach
          set returned $back
        }
      }
      if {$best eq ""} continue
      set leaving {}
      set staying {}
      foreach element [lindex $bands $index] {
        if {[lindex $element 3] eq $key} {
          lappend leaving $element
        } else {
          lappend staying $element
        }
      }
      set target_elements {}
      foreach element [lindex $bands $target] {
        if {$element ni $returned} {
          lappend target_elements $element
        }
      }
      lset bands $index [concat $staying $returned]
      lset bands $target [concat $target_elements $leaving]
      set moved 1
    }
  }
  return $bands
}

proc scan_stitch::branch_counts {elements} {
  set counts [dict create]
  foreach element $elements {
    dict incr counts [lindex $element 3] [llength [lindex $element 2]]
  }
  return $counts
}

# Database: the one in memory inside the flow, or the one named in SCAN_STITCH_DB
set scan_stitch::standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$scan_stitch::standalone} {
  source [file join [file dirname [info script]] settings.tcl]
  set_thread_count $flow_threads
  read_db $::env(SCAN_STITCH_DB)
  flow_read_libraries slow
}

# Local variables throughout, because the script is also sourced by place.tcl at its top level
apply {{} {
  namespace upvar scan_stitch chain_count chain_count first_stage_pattern first_stage_pattern \
    lockup_master lockup_master tie_master tie_master standalone standalone fragment_limit fragment_limit \
    dbu dbu
  set start_time [clock milliseconds]
  if {[info exists ::env(SCAN_STITCH_OUT)]} {
    set out_dir [file normalize $::env(SCAN_STITCH_OUT)]
  } else {
    set out_dir [file join $::flow_build scan]
  }
  file mkdir $out_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Scan flops and their clock branches; a plain flop or a stitched scan input stops the run
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        error "scan: [$inst getName] already has its scan input connected; stitch an unstitched database"
      }
      lappend flops $inst
    } elseif {[regexp {^sg13g2_(df|dl[hl]|sdl)} $master] && $master ne $lockup_master} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain]} {
    error "scan: [llength $plain] flops or latches have no scan twin, first [lrange $plain 0 2]"
  }
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan: [$inst getName] has no clock"
    }
    set branch($inst) [scan_stitch::clock_branch $clock_net]
    if {[string match *inverted $branch($inst)]} {
      error "scan: [$inst getName] is clocked on the falling edge of $branch($inst)"
    }
  }
  set branches [lsort -unique [lmap inst $flops {set branch($inst)}]]
  puts "Scan flops: [llength $flops] on [llength $branches] clock branches"
  foreach name $branches {
    puts "  $name"
  }

  # Scan enable: every scan input select must come from the scan_en pad
  set scan_pad [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_pad_*_scan_en]
  if {[llength $scan_pad] != 1} {
    error "scan: the scan_en pad query found [llength $scan_pad] instances"
  }
  set scan_enable_net [[[$block findInst [lindex $scan_pad 0]] findITerm p2c] getNet]
  set enable_faults 0
  foreach inst $flops {
    set iterm [$inst findITerm SCE]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $scan_enable_net
    } elseif {[scan_stitch::source_net [$iterm getNet]] ne $scan_enable_net} {
      incr enable_faults
    }
  }
  if {$enable_faults} {
    error "scan: $enable_faults scan flops take their scan enable from another net than [$scan_enable_net getName]"
  }

  # Chain ends: the core side of pix_data[i] and the scan-out mux in front of res_data[i]
  set names [lmap inst [$block getInsts] {$inst getName}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pad [lsearch -all -inline -glob $names "u_pad_*_pix_data_$chain"]
    if {[llength $pad] != 1} {
      error "scan: pad query for pix_data\[$chain\] found [llength $pad] instances"
    }
    set pad [$block findInst [lindex $pad 0]]
    set scan_in_pad($chain) $pad
    set scan_in_net($chain) [[$pad findITerm p2c] getNet]
    set pad [lsearch -all -inline -glob $names "u_pad_*_res_data_$chain"]
    if {[llength $pad] != 1} {
      error "scan: pad query for res_data\[$chain\] found [llength $pad] instances"
    }
    set scan_out_pad($chain) [lindex $pad 0]
    set mux [lsearch -all -inline -regexp $names "g_scan_out\\\\?\\\[$chain\\\\?\\\]\\.u_scan_mux\\.u_cell$"]
    if {[llength $mux] != 1} {
      error "scan: scan-out mux query for res_data\[$chain\] found [llength $mux] instances"
    }
    set scan_out_pin($chain) [[$block findInst [lindex $mux 0]] findITerm A1]
  }

  # Synchronizer first stages travel with the flop they feed, so that no chain ends on one and no
  # lockup latch follows one: the second stage comes next in the chain, on the same clock branch.
  set partner_of {}
  set first_stages 0
  foreach inst $flops {
    if {![string match $first_stage_pattern [$inst getName]]} continue
    set loads [scan_stitch::data_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] != 1} {
      error "scan: synchronizer stage [$inst getName] feeds [llength $loads] flops, not one"
    }
    set next [lindex $loads 0]
    if {$branch($next) ne $branch($inst)} {
      error "scan: synchronizer stages [$inst getName] and [$next getName] are on different clock branches"
    }
    dict set partner_of $inst $next
    incr first_stages
  }
  puts "Synchronizer first stages kept ahead of their second stage: $first_stages"

  # Elements to order: single flops, and first and second stages as pairs
  set elements {}
  set paired [dict values $partner_of]
  foreach inst $flops {
    if {$inst in $paired} continue
    set members [list $inst]
    if {[dict exists $partner_of $inst]} {
      lappend members [dict get $partner_of $inst]
    }
    set x 0.0
    set y 0.0
    foreach member $members {
      set box [$member getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $members]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $members]}]
    }
    lappend elements [list $x $y $members $branch($inst)]
  }

  # Eight bands from south to north, chain i in band i, which lies nearest the heights of its own
  # pix_data and res_data pads. Each chain runs through its band one clock branch at a time.
  set band_elements [scan_stitch::bands $elements $chain_count $fragment_limit]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [scan_stitch::centre [$scan_in_pad($chain) getBBox]]
    set end [scan_stitch::centre [[$scan_out_pin($chain) getInst] getBBox]]
    set chain_order($chain) {}
    foreach element [scan_stitch::order_band [lindex $band_elements $chain] $start $end] {
      lappend chain_order($chain) {*}[lindex $element 2]
    }
  }

  # Stitching: scan inputs from the previous flop, through a lockup latch where the clock branch
  # changes. The latch is open while the launching clock is low, so the data it passes reaches the
  # next flop half a period after the launch edge, whatever skew lies between the two branches.
  set lockup [$db findMaster $lockup_master]
  set tie [$db findMaster $tie_master]
  set lockups {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order $chain_order($chain)
    set previous ""
    set count 0
    set position 0
    foreach inst $order {
      incr position
      set scan_in [$inst findITerm SCD]
      if {$previous eq ""} {
        $scan_in connect $scan_in_net($chain)
        set previous $inst
        continue
      }
      set data_net [scan_stitch::output_net $previous Q "scan_chain${chain}_${position}_q"]
      if {$branch($previous) eq $branch($inst)} {
        $scan_in connect $data_net
        set previous $inst
        continue
      }

      # Lockup latch beside the launching flop, its reset tied off by its own tie cell
      set name "u_scan_lockup_${chain}_$count"
      set latch [odb::dbInst_create $block $lockup $name]
      set tie_cell [odb::dbInst_create $block $tie ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie_cell findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $scan_in connect $latch_net
      foreach supply {VDD VSS} {
        set supply_net [[$previous findITerm $supply] getNet]
        foreach cell [list $latch $tie_cell] {
          [$cell findITerm $supply] connect $supply_net
        }
      }
      lassign [$previous getLocation] x y
      $latch setOrient [$previous getOrient]
      $latch setLocation [expr {$x + [[$previous getMaster] getWidth]}] $y
      $latch setPlacementStatus PLACED
      $tie_cell setOrient [$previous getOrient]
      $tie_cell setLocation [expr {$x + [[$previous getMaster] getWidth] + [$lockup getWidth]}] $y
      $tie_cell setPlacementStatus PLACED
      lappend lockups [list $chain $name [$previous getName] [$inst getName] $branch($previous) $branch($inst)]
      incr count
      set previous $inst
    }

    # Chain end to the scan-out mux, whose tied-off input is freed; a tie cell left with no load goes
    set old_net [$scan_out_pin($chain) getNet]
    $scan_out_pin($chain) disconnect
    if {$old_net ne "NULL" && [$old_net getITermCount] == 1 && [llength [$old_net getBTerms]] == 0} {
      set only [lindex [$old_net getITerms] 0]
      if {[string match sg13g2_tie* [[[$only getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$only getInst]
        odb::dbNet_destroy $old_net
      }
    }
    $scan_out_pin($chain) connect [scan_stitch::output_net $previous Q "scan_chain${chain}_out"]
    set lockup_count($chain) $count
  }

  # Chain report: one line a chain, then one a lockup latch, then the order of every chain
  set report_file [file join $out_dir chains.txt]
  set report [open $report_file w]
  puts $report "# chain length lockups wire_um scan_in_pad scan_out_pad first_flop last_flop"
  puts $report "# wire_um: Manhattan distance from the scan-in pad through every flop to the scan-out mux"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order $chain_order($chain)
    set points [list [$scan_in_pad($chain) getBBox]]
    foreach inst $order {
      lappend points [$inst getBBox]
    }
    lappend points [[$scan_out_pin($chain) getInst] getBBox]
    set wire 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
      set a [lindex $points [expr {$index - 1}]]
      set b [lindex $points $index]
      set wire [expr {$wire + abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0 +
        abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0}]
    }
    puts $report [format "chain %d %d %d %.0f %s %s %s %s" $chain [llength $order] $lockup_count($chain) \
      [expr {$wire / $dbu}] [$scan_in_pad($chain) getName] $scan_out_pad($chain) \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  puts $report "# lockup chain latch launching_flop capturing_flop launching_branch capturing_branch"
  foreach entry $lockups {
    puts $report "lockup [join $entry]"
  }
  close $report
  set order_file [open [file join $out_dir chain_order.txt] w]
  puts $order_file "# chain position flop clock_branch (position 1 is next to pix_data, the last next to res_data)"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach inst $chain_order($chain) {
      incr position
      puts $order_file "$chain $position [$inst getName] $branch($inst)"
    }
  }
  close $order_file

  set lengths [lmap chain [lsort -integer [array names chain_order]] {llength $chain_order($chain)}]
  puts "Scan chains: lengths $lengths, [llength $lockups] lockup latches, report $report_file"

  # Legalize the latches and tie cells, with the flow's padding
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  if {$standalone} {
    check_placement -verbose
    write_db [file join $out_dir chenille_chip.odb]
    write_verilog [file join $out_dir chenille_chip.v]
  }
  puts [format "Scan stitching took %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
}}
