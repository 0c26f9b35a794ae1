# Puts six delay cells between one register's clock pin and its tree, so that its insertion delay passes
# 3.5 ns at the slow corner, for check_clock_tree.tcl.
# Run as: CHECK_DB=... CASE_DB=... openroad -exit tests/cases/checks/clock_late_register.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# The first scan flop whose clock pin is on a net of the tree
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set tree_net [$clock_pin getNet]
  if {$tree_net ne "NULL" && [$tree_net getSigType] eq "CLOCK"} break
}
puts "delaying the clock of [$inst getName] on [$tree_net getName]"
lassign [$inst getLocation] x y

$clock_pin disconnect
set net $tree_net
for {set index 0} {$index < 6} {incr index} {
  set cell [odb::dbInst_create $block $delay_master late_clock_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
write_db $::env(CASE_DB)
