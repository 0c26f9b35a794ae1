# Antenna diodes beside gates at the far end of long nets

# Gate area and partial metal area of each input pin, from the LEF files. The antenna models in odb hand
# their areas to Tcl only through an output argument, so they are read from the text.
array set antenna_gate_area {}
array set antenna_metal_area {}
foreach lef $lef_files {
  set file [open $lef]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      set key $macro/$pin
      if {![info exists antenna_gate_area($key)] || $area > $antenna_gate_area($key)} {
        set antenna_gate_area($key) $area
      }
    }
    if {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)} $line -> area]} {
      set key $macro/$pin
      set antenna_metal_area($key) [expr {[info exists antenna_metal_area($key)] ? $antenna_metal_area($key) + $area : $area}]
    }
  }
  close $file
}

# The kit's antenna deck and check_antennas credit a driver's diffusion to a gate even where only a higher metal
# joins the two. Without that credit, every wire on the gate's side below the joining layer counts, and run 17
# broke Ant.b (200) that way on nine SRAM inputs and one cell input (runs/antenna.rst). Ahead of the final
# global route we judge each input by the ratio it would reach if the whole direct wire to the nearest
# diffusion on its net (driver or diode) lay on its side, at the 0.2 um width of Metal2 to Metal5:
#   (partial metal area + 0.2 um * Manhattan distance) / gate area
# The estimate is coarse: at 150 it asked for 7,762 diodes in release 1.2, where that layout's own wires, read
# with the diodes set aside, put 498 gates over 150 (runs/antenna.rst). A diode goes beside every input above
# 300, which on release 1.2's clock tree database covers 414 of those 498 gates with 3,304 diodes in place of
# 8,592. The antenna stage after the ECO (flow/antenna.tcl) reads the routed wires and takes the rest.
#
# A diode counts for the gate it was placed for, for any gate within 5 um of it, and for a gate farther from
# the driver than the diode is. The route from the driver then meets the diode first. In run 27 a diode placed
# for one load of a cluster was counted for a neighbour 18.5 um away and nearer the driver, and the router
# brought 278 um of Metal3 to that neighbour first and joined the diode only on Metal4 (ratio 200.5).
set antenna_ratio_threshold 300.0
set antenna_wire_width_um 0.2
set antenna_diode_reach_um 5.0
# Diode names continue after those that an earlier stage placed
set antenna_diode_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^antenna_input_(\d+)$} [$inst getName] -> number] && $number >= $antenna_diode_count} {
    set antenna_diode_count [expr {$number + 1}]
  }
}

# Manhattan distance from a gate to the diffusion that protects it. Each source is x, y and the gate that a
# diode was placed for; the driver comes first.
proc antenna_source_distance {gate x y sources} {
  lassign [lindex $sources 0] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set reach [ord::microns_to_dbu $::antenna_diode_reach_um]
  foreach source [lrange $sources 1 end] {
    lassign $source diode_x diode_y owner
    set to_diode [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
    set diode_to_driver [expr {abs($diode_x - $driver_x) + abs($diode_y - $driver_y)}]
    if {$owner eq $gate || $to_diode <= $reach || $diode_to_driver < $distance} {
      set distance [expr {min($distance, $to_diode)}]
    }
  }
  return $distance
}

# Gate that a diode was placed for, kept on the diode as a property
proc antenna_diode_owner {diode} {
  set property [odb::dbStringProperty_find $diode antenna_gate]
  return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

proc antenna_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# One pass of the query over every net. With place set, a diode goes beside each input above the threshold,
# worst first, and the number placed is returned. Without it, the inputs still above the threshold are listed
# in ::antenna_left. Legalization is left to the caller.
proc antenna_diode_pass {place groups_name cells_name} {
  upvar $groups_name groups $cells_name cells
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode_width [$diode_master getWidth]
  set diode_height [$diode_master getHeight]
  set halo [ord::microns_to_dbu $::halo_um]
  set area_scale [expr {[ord::microns_to_dbu $::antenna_wire_width_um] / double([ord::microns_to_dbu 1.0]) ** 2}]
  set placed 0
  set ::antenna_left {}

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue

    # Driver, loads and diodes of the net
    set drivers {}
    set loads {}
    set sources {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        lappend sources [list {*}[antenna_pin_xy $iterm] [antenna_diode_owner [$iterm getInst]]]
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $drivers] != 1 || $loads eq ""} continue
    set driver [lindex $drivers 0]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set sources [linsert $sources 0 [antenna_pin_xy $driver]]

    # Loads above the threshold, worst first
    set candidates {}
    foreach load $loads {
      set key [[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]
      if {![info exists ::antenna_gate_area($key)]} continue
      set metal [expr {[info exists ::antenna_metal_area($key)] ? $::antenna_metal_area($key) : 0.0}]
      lassign [antenna_pin_xy $load] x y
      lappend candidates [list $load $key $x $y $metal]
    }
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate load key x y metal
      set distance [antenna_source_distance [$load getName] $x $y $sources]
      lappend ranked [list [expr {($metal + $area_scale * $distance) / $::antenna_gate_area($key)}] {*}$candidate]
    }

    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lassign $entry - load key x y metal
      set distance [antenna_source_distance [$load getName] $x $y $sources]
      set ratio [expr {($metal + $area_scale * $distance) / $::antenna_gate_area($key)}]
      if {$ratio <= $::antenna_ratio_threshold} continue
      if {!$place} {
        lappend ::antenna_left [list $ratio [[$load getInst] getName]/[[$load getMTerm] getName]]
        continue
      }

      # A macro pin's diode goes just outside the halo, on the edge that holds the pin; a cell's goes in its
      # row, and detailed placement moves it to the nearest free site
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set box [$inst getBBox]
        set side [lindex [lsort -integer -index 0 [list \
          [list [expr {$y - [$box yMin]}] bottom] [list [expr {[$box yMax] - $y}] top] \
          [list [expr {$x - [$box xMin]}] left] [list [expr {[$box xMax] - $x}] right]]] 0 1]
        switch $side {
          bottom { set y [expr {[$box yMin] - $halo - $diode_height}] }
          top { set y [expr {[$box yMax] + $halo}] }
          left { set x [expr {[$box xMin] - $halo - $diode_width}] }
          right { set x [expr {[$box xMax] + $halo}] }
        }
        incr groups([$master getName]\ [regsub {\[\d+\]$} [[$load getMTerm] getName] {}])
      } else {
        set y [lindex [$inst getLocation] 1]
        incr groups(standard\ cells)
        incr cells($key)
      }
      set diode [odb::dbInst_create $block $diode_master antenna_input_$::antenna_diode_count]
      incr ::antenna_diode_count
      $diode setLocation [expr {$x - $diode_width / 2}] $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      odb::dbStringProperty_create $diode antenna_gate [$load getName]
      lappend sources [list {*}[antenna_pin_xy [$diode findITerm A]] [$load getName]]
      incr placed
    }
  }
  return $placed
}

# Diodes with legal placement. Detailed placement can push a diode far enough from its gate, most often along a
# crowded macro edge, that the gate needs another, so the query runs again after each legalization.
proc place_antenna_diodes {stage} {
  array set groups {}
  array set cells {}
  set rounds {}
  for {set round 0} {$round < 3} {incr round} {
    set placed [antenna_diode_pass 1 groups cells]
    lappend rounds $placed
    if {$placed == 0} break
    global_connect
    detailed_placement
  }
  antenna_diode_pass 0 groups cells

  # Report
  puts [format "Antenna diodes %s: %d at a ratio above %.0f (by round: %s)" $stage \
    [tcl::mathop::+ {*}$rounds] $::antenna_ratio_threshold [join $rounds " "]]
  foreach group [lsort [array names groups]] {
    puts [format "  %-44s %6d" $group $groups($group)]
  }
  set counts [lsort -integer -decreasing -index 1 [lmap key [array names cells] {list $key $cells($key)}]]
  foreach entry [lrange $counts 0 4] {
    puts [format "    %-42s %6d" {*}$entry]
  }
  set left [lsort -real -decreasing -index 0 $::antenna_left]
  puts [format "  left above %.0f with no diode near: %d" $::antenna_ratio_threshold [llength $left]]
  foreach entry $left {
    puts [format "    %-60s %6.0f" [lindex $entry 1] [lindex $entry 0]]
  }
}
