# Scan: every flop becomes its scan twin before the power grid (the swap crashes once the grid exists).
# Chains are stitched by location after global placement; until then the scan inputs stay open and
# every scan enable hangs on the scan_en pad, so that the placer and the resizer see its real fanout.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db [file join $flow_build floorplan.odb]
flow_read_libraries slow
set block [ord::get_db_block]

scan_replace

# Scan enable from its pad, found by the pad's name
set scan_pad [get_cells u_pad_*_scan_en]
if {[llength $scan_pad] != 1} {
  error "scan_en pad query found [llength $scan_pad] instances"
}
set scan_enable [[sta::sta_to_db_inst $scan_pad] findITerm p2c]
set scan_enable_net [$scan_enable getNet]

set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable_net
  incr scan_flops
}
puts "Scan flops: $scan_flops"

write_db [file join $flow_build scan.odb]
