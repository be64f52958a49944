# Database in which one register's clock arrives late: six buffers are put
# between its clock pin and its leaf of the clock tree, made from a good
# database of ibq with clock trees. checks/clock_skew.tcl must fail the skew
# of clk.

source [file dirname [info script]]/../../flow/platform.tcl
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

set register ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_station_west.out_valid_reg"} {
    set register $inst
  }
}
if {$register eq ""} {
  error "register u_station_west.out_valid_reg not found"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set box [$register getBBox]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

$clock_pin disconnect
for {set index 0} {$index < 6} {incr index} {
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
global_connect

write_db $::env(CASE_OUTPUT)
