# Antenna diodes from the routed wires, for the routing stage and the stage after the ECO

# Each gate's cumulative ratio is read from the routed wires as the kit's deck reads it in strict form
# (flow/antenna_ratios.py). On release 1.2's final layout the estimate came within -2.3 and +0.8 of the deck
# for all 96 gates that the deck put over 100 (runs/antenna.rst). A diode goes beside every gate above 170,
# and the flow stops if a gate stays above 177, which keeps the deck under 180 with that error.
set antenna_diode_threshold 170.0
set antenna_ratio_limit 177.0
set antenna_dir [file join $flow_build antenna]
file mkdir $antenna_dir [file join $flow_build report]
set antenna_report [open [file join $flow_build report antenna_$antenna_report_stem.txt] w]

proc antenna_note {line} {
  puts $line
  puts $::antenna_report $line
  flush $::antenna_report
}

# Gates above 100, worst first, each as the fields of a line of flow/antenna_ratios.py
proc antenna_estimate {round} {
  set database [file join $::antenna_dir round_$round.odb]
  set ratios [file join $::antenna_dir ratios_$round.txt]
  write_db $database
  set lefs [lmap master $::sram_masters { file join $::sram_dir lef $master.lef }]
  set output [exec -ignorestderr openroad -python -no_splash -exit [file join $::flow_root flow antenna_ratios.py] \
    --odb $database --lef {*}$lefs --out $ratios --above 100]
  antenna_note [lindex [split $output \n] end]
  file delete $database
  set gates {}
  set stream [open $ratios]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 14} {
      error "unread line in $ratios: $line"
    }
    lappend gates $fields
  }
  close $stream
  set counts {}
  foreach level {150 180 200} {
    set above 0
    foreach gate $gates {
      if {[lindex $gate 0] > $level} {
        incr above
      }
    }
    lappend counts $above
  }
  antenna_note [format "round %s: %d gates above 100, %d above 150, %d above 180, %d above 200, highest %s" \
    $round [llength $gates] {*}$counts [expr {[llength $gates] ? [lindex $gates 0 0] : "under 100"}]]
  return $gates
}

proc antenna_above {gates level} {
  lmap gate $gates { if {[lindex $gate 0] <= $level} continue; set gate }
}

# A diode beside each gate: a macro pin's just outside the halo, on the edge that holds the pin, a cell's in
# the cell's row at the pin. The caller legalizes. Diode names continue after those already placed.
proc antenna_place_diodes {gates round} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^antenna_routed_(\d+)$} [$inst getName] -> number] && $number >= $count} {
      set count [expr {$number + 1}]
    }
  }
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [ord::microns_to_dbu $::halo_um]
  set placed {}
  foreach gate $gates {
    lassign $gate ratio
    lassign [lrange $gate 8 13] name pin - - x y
    set inst [$block findInst $name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
      error "no pin $name/$pin of the estimate in the database"
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set side [lindex [lsort -integer -index 0 [list \
        [list [expr {$y - [$box yMin]}] bottom] [list [expr {[$box yMax] - $y}] top] \
        [list [expr {$x - [$box xMin]}] left] [list [expr {[$box xMax] - $x}] right]]] 0 1]
      switch $side {
        bottom { set y [expr {[$box yMin] - $halo - $height}] }
        top { set y [expr {[$box yMax] + $halo}] }
        left { set x [expr {[$box xMin] - $halo - $width}] }
        right { set x [expr {[$box xMax] + $halo}] }
      }
    } else {
      set y [lindex [$inst getLocation] 1]
    }
    set diode [odb::dbInst_create $block $master antenna_routed_$count]
    incr count
    $diode setLocation [expr {$x - $width / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    odb::dbStringProperty_create $diode antenna_gate $name/$pin
    lappend placed $diode
    antenna_note [format "round %s: %-72s %6.1f  %s" $round $name/$pin $ratio [$diode getName]]
  }
  return $placed
}

# Legalization of the new diodes alone, every other cell held in place
proc antenna_legalize {diodes} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc antenna_check_limit {gates} {
  set over 0
  foreach gate [antenna_above $gates $::antenna_ratio_limit] {
    antenna_note [format "above %.0f: %s/%s %s" $::antenna_ratio_limit [lindex $gate 8] [lindex $gate 9] [lindex $gate 0]]
    incr over
  }
  if {$over} {
    error "$over gates above a cumulative antenna ratio of $::antenna_ratio_limit"
  }
}
