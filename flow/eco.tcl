# Timing and slew repair of the routed ibq on its extracted parasitics

source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/route.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_flow_dont_use

# Nets that the repair makes or changes get a placement estimate at the
# calibrated scale, made here before the extracted parasitics are read over
# it. Without an estimate the parasitics source stays unset, and the resizer
# then gives those nets no wire at all: at commit baf922b a BUFx2 of the ECO
# (net wire26859) drove 59.2 fF once routed, with a slew of 286 ps, and set
# the final slack to -367.6 ps (sign-off record, section Balanced tree). A
# scratch session on the placed block of commit da6838e showed that the
# extracted file replaces the estimate: an estimate at three times the RC
# followed by a file written at x1.0 gave the x1.0 slack, +77.9 ps.
set_flow_rc $placement_rc_scale
estimate_parasitics -placement

proc step_time {name start} {
  utl::info FLW 52 [format "%s took %d s." $name [expr {[clock seconds] - $start}]]
}

proc report_step {name} {
  utl::info FLW 80 [format "%s: setup %.1f ps, TNS %.2f ns, hold %.1f ps" $name \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Parasitics of the routed wires, extracted in a session of their own
# (flow/extract.tcl), read for each corner
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef
report_step "Routed"

# Cells and nets as routed, to find the nets that the repair touches, clock
# nets among them. A cell that changes its master, even only its threshold
# flavour, loses the wires of its nets in the database (3,162 nets after
# flavour swaps in a trial).
proc cell_footprint {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set block [ord::get_db_block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_footprint $inst]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
source $flow_dir/grt_layers.tcl
global_route -start_incremental

# Repair
# Hold only, with scan_en free, at a margin of 10 ps. At 5 ps the ECO of
# commit baf922b left +5.2 ps of hold by its own figure, and sign-off's
# extraction then read -1.1 ps at FF on a scan input (scan_in[21] to a
# station register's SI pin). The ECO adds buffers and leaves the routed cells
# as they are: a setup repair here resized or swapped the flavour of 2,800
# cells in a trial, which took the wires off 3,737 nets (routing record,
# section ECO route). As at the clock-tree and global-route stages, it
# stays off the nets behind slot_ready. Setup is taken up by flavour swaps in
# the final stage, which keep every wire. The resizer's slew repair is not
# run here: at commit 7a3ffeb it buffered 211 long nets before the hold
# repair and took the wires off 387, and the block rerouted from them read
# -203.1 ps against -118.6 ps before the ECO (routing record, section ECO
# with slew repair). Repeaters on the long wires of failing paths, at commit
# b5db97d, gained 40 ps on the ECO's estimate, but the ECO's route ended at
# 4,837 violations (routing record, section Route and ECO of commit b5db97d).
#
# Useful skew at the SC registers
# The SC registers end the head loop's paths, while the paths that they start
# (into X1) have most of a cycle to spare. The clock-tree and global-route
# stages plan their clock 80 ps after the other registers'. On the routed
# block a leaf net of SC registers that still end failing paths gets up to
# four buffers of its own, next to its first register, bounded as below.
# Earlier runs delayed all 226 SC registers together (four buffers after the
# head loop's clock gate, two on each ungated leaf); at commit b5db97d the
# hold repair that followed put 596 delay cells into the routed block, and
# the ECO's route did not converge (routing record, section Clock tree moved
# by legalization). The hold repair below keeps 20 ps of setup slack where it
# pads, so that it does not put its delay on the D pins, where the long paths
# join the short ones.
#
# Pin slacks, since path objects kept across the buffer insertions below
# made the timer crash in a trial.
proc worst_pin_slack {pins property} {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set sc_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match "u_read_side.u_head_loop.sc_*_reg" [$inst getName]]} {
    dict lappend sc_leaves [[[$inst findITerm CLK] getNet] getName] [get_cells [$inst getName]]
  }
}
if {[dict size $sc_leaves] == 0} {
  utl::error FLW 113 "No SC register u_read_side.u_head_loop.sc_*_reg found."
}
set end_slacks [dict create]
set start_slacks [dict create]
dict for {net_name registers} $sc_leaves {
  dict set end_slacks $net_name [worst_pin_slack [get_pins -of_objects $registers -filter "name == D"] slack_max]
  dict set start_slacks $net_name \
    [worst_pin_slack [get_pins -of_objects $registers -filter "direction == output"] slack_max]
}
unset_case_analysis [get_ports scan_en]
set hold_slacks [dict create]
dict for {net_name registers} $sc_leaves {
  dict set hold_slacks $net_name \
    [worst_pin_slack [get_pins -of_objects $registers -filter "direction == input && name != CLK"] slack_min]
}
set_case_analysis 0 [get_ports scan_en]

# The count of buffers on a leaf is bounded three ways: the setup that its
# registers miss, the setup of the paths that they start (150 ps kept), and
# their hold, so that the hold repair that follows has little to add on the
# routed block (hold margin 10 ps plus the 25 ps of extra uncertainty below;
# each buffer counted at its slow-corner delay). On the route of commit
# b5db97d the SC registers' inputs held 2.0 to 24.7 ps of hold slack, so no
# leaf had room for a buffer there.
set dbu [$block getDbUnitsPerMicron]
set delay_plan {}
dict for {net_name registers} $sc_leaves {
  set end_slack [dict get $end_slacks $net_name]
  set start_slack [dict get $start_slacks $net_name]
  set hold_slack [dict get $hold_slacks $net_name]
  set buffers 0
  while {$buffers < 4 && $end_slack + 20.0 * $buffers < 0.0 && $start_slack - 20.0 * ($buffers + 1) > 150.0
      && $hold_slack - 20.0 * ($buffers + 1) > 35.0} {
    incr buffers
  }
  utl::info FLW 131 [format "SC leaf %s: %d registers, setup %.1f ps at their inputs, %.1f ps on the\
    paths that they start, hold %.1f ps; %d buffers." $net_name [llength $registers] $end_slack \
    $start_slack $hold_slack $buffers]
  if {$buffers > 0} {
    lappend delay_plan $net_name $registers $buffers
  }
}

set delayed_registers {}
set leaf_index 0
foreach {net_name registers buffers} $delay_plan {
  set pins [get_pins -of_objects $registers -filter "name == CLK"]
  lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
    -location $location -buffer_name sc_eco_leaf_delay_${leaf_index}_0 -net_name sc_eco_leaf_net_${leaf_index}_0
  for {set index 1} {$index < $buffers} {incr index} {
    set delayed_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$delayed_net getName]] \
      -location $location -buffer_name sc_eco_leaf_delay_${leaf_index}_$index \
      -net_name sc_eco_leaf_net_${leaf_index}_$index
  }
  lappend delayed_registers {*}$registers
  incr leaf_index
}
utl::info FLW 116 "Delay buffers on $leaf_index leaf nets of the SC registers, [llength $delayed_registers]\
  registers delayed."

# The planned offset of each SC register, for the clock-skew check
# (checks/clock_skew.tcl): the global-route stage's 80 ps and 20 ps for each
# buffer put in here.
set leaf_buffers [dict create]
foreach {net_name registers buffers} $delay_plan {
  dict set leaf_buffers $net_name $buffers
}
set plan_file [open $build_dir/eco_sc_plan.txt w]
puts $plan_file "# Planned clock offsets of the SC registers in ps, written by flow/eco.tcl"
dict for {net_name registers} $sc_leaves {
  set buffers [expr {[dict exists $leaf_buffers $net_name] ? [dict get $leaf_buffers $net_name] : 0}]
  foreach register $registers {
    puts $plan_file "[get_full_name $register] [format %.1f [expr {80.0 + 20.0 * $buffers}]]"
  }
}
close $plan_file
report_step "SC clock delayed"

set start [clock seconds]
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
source $flow_dir/clock_balance.tcl
set trunk_names [input_trunk_nets slot_ready 3]

# The nets of the paths from slot_ready to the clock gates' enables join the
# keep-out, whatever their depth. The repair counts no clock-gating check in
# its setup margin, and a placement buffer had taken the stall gate's input
# net out of the first three levels: in the first ECO run of commit 3da2cfe
# the repair put two HB4 cells (300 ps) on that net, which the head loop's
# clock-gate enable shares, and setup fell from -66.3 to -172.7 ps at that
# enable (routing record, section Route and ECO of commit b5db97d).
set enable_paths 0
foreach path_end [find_timing_paths -from [get_ports slot_ready] -to [get_pins -hierarchical */ENA] \
    -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend trunk_names [[$iterm getNet] getName]
    }
  }
  incr enable_paths
}
if {$enable_paths == 0} {
  utl::error FLW 127 "No path from slot_ready to a clock gate's enable found."
}
set trunk_nets [get_nets [lsort -unique $trunk_names]]
utl::info FLW 128 "[llength $trunk_nets] nets behind slot_ready kept out of the hold repair,\
  from $enable_paths paths to clock-gate enables."
set_dont_touch $trunk_nets

# The SC registers' clock runs through the buffers put in above, whose nets
# have only an estimate here. At commit 70436ae the repair left +10.0 ps of
# hold by that estimate, and the block extracted after the ECO's route read
# -11.0 ps at FF into sc_desc_err_reg, 140 ps behind its launching register.
# Their clock pins get 25 ps more hold uncertainty while the repair runs.
set sc_clock_pins {}
if {[llength $delayed_registers] > 0} {
  set sc_clock_pins [get_pins -of_objects $delayed_registers -filter "name == CLK"]
  set_clock_uncertainty -hold 35 $sc_clock_pins
}
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 5
if {[llength $sc_clock_pins] > 0} {
  unset_clock_uncertainty -hold $sc_clock_pins
}
unset_dont_touch $trunk_nets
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

# The wires of every net whose cells were added, moved or resized, or whose
# pins changed, are taken off for the router
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [cell_footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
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
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 81 "[dict size $changed_nets] nets touched by the repair, $destroyed wires taken off,\
  $unrouted signal nets without a wire."

# Two rip-up rounds at most: the route keeps the overflow that the whole
# block's global route left, and more rounds work on that rather than on the
# new nets.
global_route -end_incremental -congestion_iterations 2 -allow_congestion
step_time "Legalization and incremental global route" $start

# Detailed route
# On a routed block the router can stop with DRT-1231 on a pin of a net that
# the repair did not touch: its access points, found again, are blocked by
# the wires around it. That net's wire is taken off and the route run again,
# a few times at most. Six rounds left 82 violations at commit f77ef44 while
# the count still fell (122, 89, 82), so the bound is 16 rounds.
set start [clock seconds]
set routed 0
for {set attempt 1} {$attempt <= 5 && !$routed} {incr attempt} {
  set route_log {}
  if {![catch {tee -variable route_log [list detailed_route -output_drc $build_dir/eco_drc.rpt \
      -droute_end_iter 16 -verbose 1]} message]} {
    set routed 1
    break
  }
  if {![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    utl::error FLW 85 "Detailed route failed: $message"
  }
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 86 "No instance for the pin $pin."
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 87 "Attempt $attempt stopped at $pin; the wire of [$net getName] is taken off."
}
if {!$routed} {
  utl::error FLW 88 "Detailed route stopped on a pin without access in each of five attempts."
}
step_time "Detailed route" $start

check_antennas
write_db $build_dir/eco.odb
