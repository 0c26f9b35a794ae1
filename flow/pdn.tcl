# Power grid: core ring joined to the supply pads, TopMetal1 and TopMetal2 straps, Metal1 rails, and a
# Metal5 grid over every SRAM tied to its Metal4 supply pins and up to TopMetal1

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

read_db [file join $flow_build scan.odb]

# Supply pins onto the pad ring's nets
add_global_connection -net vdd -pin_pattern {^VDD$} -power
add_global_connection -net vss -pin_pattern {^VSS$} -ground
add_global_connection -net vdd -pin_pattern {^VDD!$} -power
add_global_connection -net vdd -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net vss -pin_pattern {^VSS!$} -ground
add_global_connection -net vdd -pin_pattern {^vdd$} -power
add_global_connection -net vss -pin_pattern {^vss$} -ground
add_global_connection -net iovdd -pin_pattern {^iovdd$} -power
add_global_connection -net iovss -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power vdd -ground vss

# Core grid. TopMetal2 lines wider than 5 um keep 5 um to any line beside them (TM2.bR), so the ring's
# two nets stand 5 um apart and the straps, at most 5 um wide, are spread far apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {10.0 10.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids: Metal5 stripes every 10 um alternate VDD and VSS, so each macro's short VDD! pins near its
# pin edge and its VDDARRAY! and VSS! pins above them are all crossed, in R0 and in MX
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db [file join $flow_build pdn.odb]
