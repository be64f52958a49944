# Through-bus netlist with two faults, made from a good netlist of ibq
# Bit 7 skips the second station: its west flop takes bru_in_data[7] directly.
# Bit 9 passes a third flop: a new flop sits between the west station and the
# pin bru_out_data[9]. checks/through_bus.tcl must fail on both bits.

source [file dirname [info script]]/../../flow/platform.tcl
read_views
read_verilog $::env(CASE_SOURCE)
link_design ibq
set block [ord::get_db_block]

# The flop behind an output pin, through its inverter or buffer
proc driving_flop {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm D] ne "NULL"} {
        return $inst
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  error "no flop found behind $port_name"
}

# Bit 7
set west_flop [driving_flop "bru_out_data\[7\]"]
set data_pin [$west_flop findITerm D]
$data_pin disconnect
$data_pin connect [[$block findBTerm "bru_in_data\[7\]"] getNet]

# Bit 9
# The cell that drives the pin now drives the new flop, which drives the pin.
set port_net [[$block findBTerm "bru_out_data\[9\]"] getNet]
set new_net [odb::dbNet_create $block extra_flop_d]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set extra [odb::dbInst_create $block $master extra_flop]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $new_net
  }
}
[$extra findITerm D] connect $new_net
[$extra findITerm CLK] connect [[$block findBTerm clk] getNet]
[$extra findITerm QN] connect $port_net

write_verilog $::env(CASE_OUTPUT)
