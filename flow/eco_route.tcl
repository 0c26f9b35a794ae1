# Routing of the nets that an ECO step changes, on an otherwise routed database

# Checksum of a net's wire in the database's own encoding
proc wire_checksum {net} {
  set wire [$net getWire]
  set text {}
  if {$wire ne "NULL"} {
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend text [$wire getOpcode $i] [$wire getData $i]
    }
  }
  return [zlib crc32 $text]
}

# Nets whose wire differs from the routed database
proc changed_wires {checksums nets} {
  set changed {}
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $checksums $name] || [dict get $checksums $name] ne [wire_checksum $net]} {
      lappend changed $name
    }
  }
  return $changed
}

# Nets with Metal1 or Metal2 wiring over one of the boxes; a new or resized cell can have its pins there
proc wires_over {boxes nets} {
  if {![llength $boxes]} {
    return {}
  }
  # Boxes by 10 um bin, so that each segment is held only to the boxes near it
  set bin [ord::microns_to_dbu 10.0]
  set binned [dict create]
  foreach box $boxes {
    lassign $box left bottom right top
    for {set i [expr {$left / $bin}]} {$i <= $right / $bin} {incr i} {
      for {set j [expr {$bottom / $bin}]} {$j <= $top / $bin} {incr j} {
        dict lappend binned $i,$j $box
      }
    }
  }
  set tech [ord::get_db_tech]
  set low [list [$tech findLayer Metal1] [$tech findLayer Metal2]]
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net $nets {
    $decoder begin [$net getWire]
    set layer NULL
    set previous {}
    set over 0
    while {!$over} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op <= $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$previous eq {}} {
          set previous [list $x $y]
        }
        if {$layer in $low} {
          lassign $previous x0 y0
          for {set i [expr {min($x, $x0) / $bin}]} {$i <= max($x, $x0) / $bin} {incr i} {
            for {set j [expr {min($y, $y0) / $bin}]} {$j <= max($y, $y0) / $bin} {incr j} {
              if {![dict exists $binned $i,$j]} continue
              foreach box [dict get $binned $i,$j] {
                lassign $box left bottom right top
                if {min($x, $x0) <= $right && max($x, $x0) >= $left && min($y, $y0) <= $top
                    && max($y, $y0) >= $bottom} {
                  set over 1
                }
              }
            }
          }
        }
        set previous [list $x $y]
      }
    }
    if {$over} {
      lappend found $net
    }
  }
  return $found
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Only new and resized cells are legalized; every other cell is locked in place meanwhile
proc legalize_changed {masters} {
  set locked {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed "$name [[$inst getMaster] getName]"
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Fill, routing of the nets without wires, and antenna rounds as in the first routing. Every other net
# must keep the wire that it has in checksums, and cells holds the masters that the routing was made for.
proc route_changed_nets {checksums cells stem} {
  set block [ord::get_db_block]
  set report_dir [file join $::flow_build report]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set touched [unrouted_nets]
  set routed_again [dict create]
  foreach name $touched {
    dict set routed_again $name 1
  }

  # The router rips up any net with guides near a marker, so a kept net gives up its guides and keeps its
  # wire, unless its Metal1 or Metal2 wiring crosses a cell that is new or resized since that routing, where
  # the cell's new pins can need its place. The clock trunk, on its non-default rule, is kept too although the
  # router reads its wires back at the default width and marks six spacing errors on them: routed again, the
  # trunk came out open on clk_trunk_1, clk_trunk_2 and core_clk.
  # Fill cells have no signal pins, so those that filler placement renames or moves are left out
  set changed_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $cells $name] || [dict get $cells $name] ne $master} {
      set box [$inst getBBox]
      lappend changed_boxes [list [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] \
        [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}]]
    }
  }
  set kept {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed_again [$net getName]]} {
      lappend kept $net
    }
  }
  set movable [wires_over $changed_boxes $kept]
  set free [dict create]
  foreach net $movable {
    dict set free $net 1
  }
  foreach net $kept {
    if {![dict exists $free $net]} {
      $net clearGuides
    }
  }

  # The router writes the trunk's wires back as it read them, at the default width, even though it leaves
  # them in place; copies are kept aside and put back after routing
  set trunk_copies {}
  foreach net $kept {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend trunk_copies $net $copy
  }
  # The trunk's markers as read back never clear, and from the 18th pass on the router's wider passes rip up
  # the new wires around them again and again, so the routing ends after 17 passes
  set route_args [list -output_drc [file join $report_dir ${stem}_drc.rpt] -droute_end_iter 16 -verbose 1 \
    -or_seed 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file [file join $report_dir ${stem}_antennas_$round.rpt]]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    foreach name [unrouted_nets] {
      if {![dict exists $routed_again $name]} {
        lappend touched $name
        dict set routed_again $name 1
      }
    }
    detailed_route {*}$route_args
  }
  set antenna_nets [check_antennas -report_file [file join $report_dir ${stem}_antennas.rpt]]
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  set restored {}
  foreach {net copy} $trunk_copies {
    if {[wire_checksum $net] ne [dict get $checksums [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
      [odb::dbWire_create $net] append $copy
      lappend restored [$net getName]
    }
    odb::dbWire_destroy $copy
  }
  note "route: trunk wires put back on [llength $restored] nets: $restored"
  # The trunk's own markers, between a trunk net and itself or a supply rail, are those of the re-read; any
  # other marker fails the stage
  set drc_stream [open [file join $report_dir ${stem}_drc.rpt]]
  set trunk_markers 0
  set markers 0
  foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} [read $drc_stream]] {
    set nets [lmap source $sources { if {![regexp {^net:(.*)$} $source -> name]} continue; set name }]
    set trunk 0
    set other 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        incr trunk
      } elseif {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr other
      }
    }
    if {$trunk > 0 && $other == 0 && [llength $nets] == [llength $sources]} {
      incr trunk_markers
    } else {
      incr markers
    }
  }
  close $drc_stream
  if {$markers > 0} {
    error "detailed routing ended with $markers violations besides the trunk's, see ${stem}_drc.rpt"
  }

  # Every other net must come out of routing with the wire that it had
  set moved {}
  set unexpected {}
  set kept [lmap net $kept { if {[dict exists $routed_again [$net getName]]} continue; set net }]
  foreach name [changed_wires $checksums $kept] {
    if {[dict exists $free [$block findNet $name]]} {
      lappend moved $name
    } else {
      lappend unexpected $name
    }
  }
  note "route: [llength $touched] nets routed again, $markers violations and $trunk_markers on the trunk as read\
    back, $antenna_nets antenna nets"
  note "route: [llength $kept] nets kept, of which [llength $movable] were free to move over changed\
    cells, and [llength $moved] moved: $moved"
  note "route: [llength $unexpected] other kept nets changed: [lrange $unexpected 0 19]"
  if {[llength $unexpected] > 0} {
    error "[llength $unexpected] nets away from the ECO changed their route: [lrange $unexpected 0 9]"
  }
}
