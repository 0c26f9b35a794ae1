# SDF and netlist of a final database at one sign-off corner, for the delay-annotated scan flush

foreach library $env(SCAN_SDF_LIBERTY) {
  read_liberty $library
}
read_db $env(SCAN_SDF_DB)

# Read the SPEF with its own divider and go back to '/' after it, as sign-off does
set spef $env(SCAN_SDF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

write_verilog $env(SCAN_SDF_OUT)/netlist.v
write_sdf -digits 4 -no_timestamp $env(SCAN_SDF_OUT)/chip.sdf
