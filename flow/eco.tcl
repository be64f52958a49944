# Timing and slew repair of the routed ibq on its extracted parasitics

source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/route.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_flow_dont_use
set_flow_rc

proc step_time {name start} {
  utl::info FLW 52 [format "%s took %d s." $name [expr {[clock seconds] - $start}]]
}

proc report_step {name} {
  utl::info FLW 80 [format "%s: setup %.1f ps, TNS %.2f ns, hold %.1f ps" $name \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Parasitics of the routed wires, read for each corner
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef
step_time "Extraction" $start
report_step "Routed"

# Cells as routed, to find the nets that the repair touches. The threshold
# flavours of a cell share one layout and its pins, so a change of flavour
# alone leaves the wires as they are.
proc cell_footprint {inst} {
  set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  return [list {*}[$inst getLocation] [$inst getOrient] $master]
}
set block [ord::get_db_block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_footprint $inst]
}

set_routing_layers -signal M2-M7 -clock M4-M7
source $flow_dir/grt_layers.tcl
global_route -start_incremental

# scan_mode
# The functional SDC holds scan_mode at 0, so buffer_ports left its port
# unbuffered: the port's driving cell reached its 30 loads across the die at
# 1.23 ns of slew. It gets a buffer here. The resizer skips a net that a
# case analysis holds constant, so scan_mode is left free while the slew is
# repaired.
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Scan outputs
# The chains were stitched after the ports were buffered, so each scan_out
# port hangs on the net of its chain's last flop. Sign-off wants a buffer
# between every port and the logic: each gets its own.
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} {
    continue
  }
  set index [regsub -all {[^0-9]} [$bterm getName] {}]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -load_pins [get_ports [$bterm getName]] \
    -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_out_buffer_$index -net_name scan_out_net_$index
  incr scan_outputs
}
if {$scan_outputs == 0} {
  utl::error FLW 82 "No scan_out port found."
}
utl::info FLW 83 "$scan_outputs scan outputs buffered."

# Repair
# Slew and capacitance first, then setup with scan_en held at 0, bounded as
# in the global-route stage, then hold with scan_en free at a margin of 5 ps.
set start [clock seconds]
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
step_time "Design repair" $start
report_step "Design repair"

set start [clock seconds]
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -repair_tns 30 \
  -max_iterations 400 -verbose
step_time "Setup repair" $start
report_step "Setup repair"

set start [clock seconds]
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_flow_dont_use
set_case_analysis 0 [get_ports scan_en]
step_time "Hold repair" $start
report_step "Hold repair"

# Legalization
# The legalizer sets every cell it passes to its row's orientation, which
# undid the global-route stage's mirroring of 26,726 cells and took the wires
# off 46,651 nets in a first run, and setting the orientation back after it
# moved cells off their rows. Cells that stand as they were routed are
# locked while it runs, so that only new and resized cells move.
set start [clock seconds]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
      && [dict get $routed_cells $name] eq [cell_footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 84 "[llength $locked] cells locked for legalization."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose cells were added, moved or resized are taken
# off for the router
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [cell_footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 81 "[dict size $changed_nets] nets touched by the repair, $destroyed wires taken off."

# Two rip-up rounds at most: the route keeps the overflow that the whole
# block's global route left, and more rounds work on that rather than on the
# new nets.
global_route -end_incremental -congestion_iterations 2 -allow_congestion
step_time "Legalization and incremental global route" $start

set start [clock seconds]
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 6 -verbose 1
step_time "Detailed route" $start

check_antennas
write_db $build_dir/eco.odb
