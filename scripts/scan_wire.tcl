# Routed wire of the scan chains on a final database: every scan input (a flop's SCD pin, a lockup latch's D
# pin) is traced back through the buffers and delay cells before it to the flop, latch or pad that launches the
# bit, and the nets on the way are summed by their routed length. A net that also feeds functional loads is
# counted whole and reported as shared, since its wire serves both. Writes one line a figure.
# Environment: SCAN_WIRE_DB, the database; SCAN_WIRE_OUT, the report.

foreach name {SCAN_WIRE_DB SCAN_WIRE_OUT} {
  if {![info exists ::env($name)]} {
    error "scan_wire: $name is not set"
  }
}
if {![file exists $::env(SCAN_WIRE_DB)]} {
  error "scan_wire: no database at $::env(SCAN_WIRE_DB)"
}
read_db $::env(SCAN_WIRE_DB)
set block [ord::get_db_block]

proc is_path_cell {master} {
  return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]
}
proc is_scan_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {($pin eq "SCD" && [string match sg13g2_sdf* $master])
    || ($pin eq "D" && [string match u_scan_lockup_* [[$iterm getInst] getName]])}]
}

set chain_nets [dict create]
set path_cells [dict create]
set scan_inputs 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![is_scan_input $iterm]} continue
    incr scan_inputs
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      dict set chain_nets [$net getName] $net
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {![is_path_cell [[$cell getMaster] getName]]} break
      dict set path_cells [$cell getName] [[$cell getMaster] getName]
      set net [[$cell findITerm A] getNet]
    }
  }
}
if {$scan_inputs == 0} {
  error "scan_wire: no scan input pins in $::env(SCAN_WIRE_DB)"
}

# Routed length of a net's wire in database units, summed over its segments
proc wire_length {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op <= $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous ne {}} {
        lassign $previous x0 y0
        incr length [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      set previous [list $x $y]
    }
  }
  return $length
}

# A net is shared when one of its loads is neither a scan input nor a cell on a traced path
set total 0
set shared_total 0
set shared 0
set unrouted {}
dict for {name net} $chain_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set length [wire_length $net]
  set total [expr {$total + $length}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_scan_input $iterm]} continue
    if {[dict exists $path_cells [[$iterm getInst] getName]]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr shared
    set shared_total [expr {$shared_total + $length}]
    break
  }
}
if {[llength $unrouted]} {
  error "scan_wire: [llength $unrouted] chain nets have no wire: [lrange $unrouted 0 9]"
}
set delay_cells 0
dict for {name master} $path_cells {
  if {[string match sg13g2_dlygate* $master]} {
    incr delay_cells
  }
}
set stream [open $::env(SCAN_WIRE_OUT) w]
foreach line [list \
    "database $::env(SCAN_WIRE_DB)" \
    "scan inputs $scan_inputs" \
    "chain nets [dict size $chain_nets]" \
    "chain nets shared with functional loads $shared" \
    [format "routed chain wire mm %.1f" [expr {[ord::dbu_to_microns $total] / 1000.0}]] \
    [format "of it on shared nets mm %.1f" [expr {[ord::dbu_to_microns $shared_total] / 1000.0}]] \
    "buffers and delay cells on the chains [dict size $path_cells]" \
    "of them delay cells $delay_cells"] {
  puts $line
  puts $stream $line
}
close $stream
