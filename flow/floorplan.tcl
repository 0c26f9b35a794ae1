# Floorplan: outline from utilization, pad ring, macro placement by region, rows and tracks
# Run as: openroad -exit flow/floorplan.tcl (make sets FLOW_BUILD)

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

flow_read_lefs
flow_read_libraries slow
read_verilog [file join $flow_build synth $design_top.v]
link_design $design_top
set block [ord::get_db_block]

# Supply nets of the core and of the pad ring, with the pads' supply pins joined to them
foreach {name type} {vdd POWER vss GROUND iovdd POWER iovss GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}
foreach {net pattern} {vdd {^vdd$} vss {^vss$} iovdd {^iovdd$} iovss {^iovss$}} {
  add_global_connection -net $net -pin_pattern $pattern -inst_pattern {u_pad_.*} [expr {[string match *ss $net] ? "-ground" : "-power"}]
}
global_connect

# The mapper's buffers go; the resizer puts back what timing needs
remove_buffers

# Outline. Utilization counts cells (with the scan flops they become), macros and nothing else.
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
      set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    }
  }
}

# Outline fixed at RTL freeze. A small change in the cell count must not move the die, so the outline comes
# from signoff/outline.txt and the cell area above only gives the starting utilization.
set outline_file [file join [file dirname [info script]] .. signoff outline.txt]
set outline [open $outline_file]
while {[gets $outline line] >= 0} {
  if {[regexp {^(die|core)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> kind x0 y0 x1 y1]} {
    set outline_box($kind) [list $x0 $y0 $x1 $y1]
  }
}
close $outline
if {![info exists outline_box(die)] || ![info exists outline_box(core)]} {
  error "$outline_file gives no die or core line"
}
lassign $outline_box(die) die_x0 die_y0 die_side die_y1
lassign $outline_box(core) core_origin core_y0 core_high core_y1
if {$die_x0 != 0 || $die_y0 != 0 || $die_y1 != $die_side || $core_y0 != $core_origin || $core_y1 != $core_high} {
  error "$outline_file: die and core must be squares, the die from the origin"
}
set core_side [expr {$core_high - $core_origin}]
puts [format "Outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f um, die %.2f um, start %.2f%%" \
  $cell_area $scan_area $macro_area $core_side $die_side \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_side * $core_side)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_origin $core_origin $core_high $core_high] \
  -site CoreSite

# The starting area, for the floorplan check
odb::dbDoubleProperty_create [ord::get_db_block] flow_start_area_um2 [expr {$cell_area + $scan_area + $macro_area}]

# Tracks on the cells' own pitches (the technology LEF's pitches miss the cell pins)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_height_um
make_fake_io_site -name IOLibCSite -width $pad_height_um -height $pad_height_um
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $pad_row_offset_um

# Sixteen pads a side, evenly spread, counted from the west end (south, north) or the south end (west, east)
set row_start [expr {$pad_row_offset_um + $pad_height_um}]
set row_length [expr {$die_side - 2 * $row_start}]
set pad_pitch [expr {$row_length / $pads_per_side}]
puts [format "Pad ring: row %.2f um, pitch %.3f um, gap between pads %.3f um" \
  $row_length $pad_pitch [expr {$pad_pitch - $pad_width_um}]]
foreach {side row} {south IO_SOUTH west IO_WEST east IO_EAST north IO_NORTH} {
  for {set position 1} {$position <= $pads_per_side} {incr position} {
    set pattern [format "u_pad_%s_%02d_*" $side $position]
    set found [get_cells $pattern]
    if {[llength $found] != 1} {
      error "pad query $pattern found [llength $found] instances"
    }
    set centre [expr {$row_start + ($position - 0.5) * $pad_pitch}]
    place_pad -row $row -location [expr {round($centre - $pad_width_um / 2)}] [get_full_name $found]
  }
}
place_corners sg13g2_Corner

# Fillers close every gap, so supply pads never abut another pad
foreach row {IO_SOUTH IO_WEST IO_EAST IO_NORTH} {
  place_io_fill -row $row \
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads outside each pad's outer pin, joined to it by the bond pad cell's 7 um bridge; the chip's ports
# sit on the I/O cells' pins
place_bondpad -bond bondpad_70x70_tm2 -offset {5.0 -77.0} u_pad_*
place_io_terminals u_pad_*/pad
remove_io_rows

# Macros by region. Each SRAM has its pins on the bottom edge in R0 and on the top edge in MX.
set macro_width 784.48
set macro_height 191.34
set macro_gap [expr {2 * $halo_um}]
set channel 180.0
set west_base 150.0

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query *${wrapper}.u_macro found [llength $found] instances"
  }
  return [lindex $found 0]
}

# Lower left corners on the 0.48 um site grid, which is also on the manufacturing grid
proc snap {value} {
  expr {floor($value / 0.48) * 0.48}
}

proc put_macro {wrapper x y orientation} {
  set inst [find_macro $wrapper]
  set x [snap [expr {$::core_origin + $x}]]
  set y [snap [expr {$::core_origin + $y}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list [expr {$x - $::core_origin}] [expr {$y - $::core_origin}]]
}

# West band: u_ls1 and u_ls0 face a shared channel, u_ls2 faces the threshold datapath above it
set y $west_base
put_macro u_ls1 0 $y MX
set y [expr {$y + $macro_height + $channel}]
put_macro u_ls0 0 $y R0
set y [expr {$y + $macro_height + $macro_gap}]
put_macro u_ls2 0 $y MX

# Northeast: two facing pairs at the east edge, each around its half of the read-modify-write datapath
set x [expr {$core_side - $macro_width}]
set y [expr {$core_side - $macro_height}]
put_macro u_acc0 $x $y R0
set y [expr {$y - $channel - $macro_height}]
put_macro u_acc1 $x $y MX
set y [expr {$y - $macro_gap - $macro_height}]
put_macro u_acc2 $x $y R0
set y [expr {$y - $channel - $macro_height}]
put_macro u_acc3 $x $y MX
set stack_bottom $y

# The void table beside the top pair, facing down into the run-sum area
set void_width 416.64
put_macro u_void_tab [expr {$core_side - $macro_width - $macro_gap - $void_width}] \
  [expr {$core_side - $macro_height}] R0

# Centre row of label tables, flush east under the accumulator stack, facing up into the labeler logic.
# Side by side they share one halo, since no pins lie on their sides. Placed from the east, so that
# snapping to the site grid only widens the gaps.
set line_width 416.64
set table_width 236.8
set row_y [expr {$stack_bottom - $channel - $macro_height}]
set x [expr {$core_side - $table_width}]
lassign [put_macro u_eq_void $x $row_y MX] x
set x [expr {$x - $halo_um - $table_width}]
lassign [put_macro u_eq_ball $x $row_y MX] x
set x [expr {$x - $halo_um - $line_width}]
put_macro u_lbl_line $x $row_y MX

# Every macro inside the core, apart from the others by at least one halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}
set halo_dbu [ord::microns_to_dbu $halo_um]
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] + $halo_dbu > [$b xMin] && [$b xMax] + $halo_dbu > [$a xMin] &&
        [$a yMax] + $halo_dbu > [$b yMin] && [$b yMax] + $halo_dbu > [$a yMin]} {
      error "[$first getName] and [$second getName] are closer than $halo_um um"
    }
  }
}

# Rows under the macros and their halos go, so no cell comes nearer than the halo
cut_rows -halo_width_x $halo_um -halo_width_y $halo_um

# Constant drivers near their loads
set tie_separation 5
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

write_db [file join $flow_build floorplan.odb]
