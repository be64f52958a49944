# Later clock at the SC registers by fixed buffers (ECO of the routed block)
#
# Ran inside flow/eco.tcl of commits 5c25d25 to 70576a3, ahead of the hold
# repair: four buffers after the head loop's clock gate, and two on each leaf
# of the ungated SC registers. It needs the session's $block. Commit a6fd827
# replaced it with a delay on each leaf, bounded by the setup of the launched
# paths and by hold (flow/eco.tcl). It is not part of the build or of CI. To
# run it again: check out commit 70576a3 and run make eco.
# Useful skew at the SC registers behind the head loop's clock gate
# On the route of commit 7b3fa84 these registers (slot tags, offsets, lengths
# and branch flags) ended the worst paths (-89.1 to -106.1 ps), while the next
# worst endpoints, the ungated SC registers, stood at -69.8 ps and the paths
# that the SC registers start have most of a cycle to spare. Four buffers go
# on the gate's output net, next to the gate, so that its enable keeps its
# timing. The hold repair below pads their short inputs; it keeps 20 ps of
# setup slack where it pads, so that it does not put its delay on the D
# pins, where the long paths join the short ones.
set sc_register [$block findInst {u_read_side.u_head_loop.sc_slot_brtag\[0\]_reg}]
if {$sc_register eq "NULL"} {
  utl::error FLW 113 "No SC register u_read_side.u_head_loop.sc_slot_brtag\[0\]_reg found."
}
set sc_gate {}
set clock_net [[$sc_register findITerm CLK] getNet]
while {$sc_gate eq {}} {
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 114 "No clock gate found above the SC registers."
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[string match ICG* $driver_master]} {
    set sc_gate $driver_inst
  } elseif {[string match BUF* $driver_master]} {
    set clock_net [[$driver_inst findITerm A] getNet]
  } else {
    utl::error FLW 114 "No clock gate found above the SC registers ($driver_master)."
  }
}
lassign [$sc_gate getLocation] gate_x gate_y
set dbu [$block getDbUnitsPerMicron]
for {set index 0} {$index < 4} {incr index} {
  set gate_net [[$sc_gate findITerm GCLK] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$gate_net getName]] \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
    -buffer_name sc_eco_clock_delay_$index -net_name sc_eco_clock_net_$index
}
utl::info FLW 115 "Four buffers after [$sc_gate getName] ahead of the SC registers' tree."

# The ungated SC registers (slot valid bits, pass mask) were the next worst
# (-69.8 and -56.5 ps). Their clock pins get two buffers of their own on each
# leaf net. They hold their value through a multiplexer that slot_ready
# selects, and the hold repair's setup margin keeps its delay off the
# slot_ready net that the clock gates' enables share.
set ungated_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match "u_read_side.u_head_loop.sc_*_reg" [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set gated 0
  set walk $net
  while {1} {
    set driver [$walk getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {[$driver getInst] eq $sc_gate} {
      set gated 1
      break
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set walk [[[$driver getInst] findITerm A] getNet]
  }
  if {!$gated} {
    dict lappend ungated_pins [$net getName] [get_pins "[$inst getName]/CLK"]
  }
}
set leaf_index 0
dict for {net_name pins} $ungated_pins {
  lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
    -location $location -buffer_name sc_eco_leaf_delay_${leaf_index}_0 -net_name sc_eco_leaf_net_${leaf_index}_0
  set first_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$first_net getName]] \
    -location $location -buffer_name sc_eco_leaf_delay_${leaf_index}_1 -net_name sc_eco_leaf_net_${leaf_index}_1
  incr leaf_index
}
utl::info FLW 116 "Two buffers ahead of the ungated SC registers on each of $leaf_index leaf nets."
