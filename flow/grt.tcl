# Global routing of ibq and repair on its parasitics

source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/cts.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_flow_dont_use
unset_case_analysis [get_ports scan_en]
set_flow_rc $global_route_rc_scale

proc step_time {name start} {
  utl::info FLW 52 [format "%s took %d s." $name [expr {[clock seconds] - $start}]]
}

proc report_step {name} {
  utl::info FLW 80 [format "%s: setup %.1f ps, TNS %.2f ns, hold %.1f ps" $name \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Routing layers
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the grid.
# The adjustments keep a share of each layer's tracks for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
source $flow_dir/grt_layers.tcl

# The tree's trunk nets carry a double-spacing rule. With it the router,
# left with a small overflow after its rounds, dropped the rule from one
# clock net at a time and started its rounds again (GRT-0273), about twelve
# minutes a net. The rule is taken off every net before routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 66 "Non-default rule taken off $ndr_nets nets."

# The resizer legalizes each buffer that it inserts on global-route
# parasitics, which needs the detailed placer's rows. Without them the clock
# balancing's first buffer stopped OpenROAD with a floating-point exception in
# dpl::Opendp::pointOffMacro. The placement is legal already; the legalizer
# sets each cell to its row's orientation, so the mirroring is done again.
detailed_placement
optimize_mirroring

# The router weighs each net's resistance in its choice of layers. On the
# routed tree this took the worst setup slack on global-route parasitics from
# -379.0 to -281.6 ps at the same overflow (473 and 460).
set start [clock seconds]
global_route_retried -congestion_iterations 10 -congestion_report_file $build_dir/grt_congestion.rpt \
  -allow_congestion -resistance_aware -verbose
step_time "Global route" $start

# Repair on global-route parasitics
# Long nets detoured round the congested centre are driven by cells sized for
# the placement estimate. repair_design buffers the nets whose slew the route
# breaks, then repair_timing works on setup with scan_en held at 0, as the
# functional mode holds it (left free, the scan enable's tree took the repair's
# first passes at the 1.25 ns period). The setup repair is bounded to 1,200
# moves and to the worst 30% of the failing endpoints, about 35 minutes on
# this block. Hold is repaired last with scan_en free, so that the shift paths
# keep their hold buffers. The routed block's remaining hold misses are the
# ECO's: a margin of 20 ps here found 5,034 endpoints to repair, against 27
# buffers at 10 ps (clock-tree record).
set start [clock seconds]
estimate_parasitics -global_routing

# Early branches, again on the global route's parasitics
# The ungated tree's routed wires spread its leaves further: at commit
# a3888ee its registers arrived from 397 to 500 ps on extracted parasitics,
# against 371 to 408 ps estimated at the clock-tree stage.
# The SC registers keep their planned offset (clock-tree stage).
source $flow_dir/clock_balance.tcl
set late_sinks [list u_read_side.u_head_loop.sc_*_reg 80.0]
balance_clock_branches clk 10.0 90 BUFx4_ASAP7_75t_L grt_clock_delay -global_routing $late_sinks

# The balancing buffers stand where the cells that they feed stand. They are
# legalized and their nets routed now, before the repairs, so that the tree
# keeps the arrivals that it was balanced to (routing record, section Clock
# tree moved by legalization).
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental -resistance_aware -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_step "Clock balanced"
unset_case_analysis [get_ports scan_en]
step_time "Clock balancing" $start

# The detailed route lengthens the long nets again: with no margin here the
# release run's routed block had 522 pins over the slew limit at SS.
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
step_time "Design repair" $start

set start [clock seconds]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -repair_tns 30 \
  -max_iterations 1200 -verbose
step_time "Setup repair" $start

set start [clock seconds]
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set trunk_nets [get_nets [input_trunk_nets slot_ready 3]]
set_dont_touch $trunk_nets
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 10
unset_dont_touch $trunk_nets
set_flow_dont_use
step_time "Hold repair" $start

# The repaired cells are legalized inside an incremental global route, which
# then routes again only the nets of the cells that legalization moved or
# mirrored, as the stock flow does. The route stage's detailed router follows
# these guides. Routing the whole block again there instead gave -216.4 ps on
# global-route parasitics where this stage's estimate was -141.9 ps (routing
# record, section Estimate and route). An earlier incremental route at this
# point ran over 25 minutes at an overflow of 460 with the default rounds;
# the rounds are bounded here.
#
# The clock tree's cells stay where they are while the repaired cells are
# legalized. At commit b5db97d legalization moved 74 of the tree's drivers,
# the incremental route then took their nets round the congested centre
# (the net of clkbuf_0_clk_regs went from 120 to 186 guides), and the
# balanced arrivals moved by up to 55 ps: the SC registers came 36 ps
# earlier and the head half's mark registers 55 ps later, which took the
# worst setup slack from the repair's +0.2 ps to -132.8 ps (routing record,
# section Clock tree moved by legalization).
set_case_analysis 0 [get_ports scan_en]
report_step "Repaired"
set start [clock seconds]
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend clock_cells $inst
    }
  }
}
if {[llength $clock_cells] == 0} {
  utl::error FLW 129 "No clock tree cell found to hold in place."
}
utl::info FLW 130 "[llength $clock_cells] clock tree cells held in place for legalization."
global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -resistance_aware -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $build_dir/grt_congestion_final.rpt
step_time "Detailed placement and incremental global route" $start
estimate_parasitics -global_routing
report_step "Legalized and routed again"

write_db $build_dir/grt.odb

# Reports, with scan_en held at 0 as in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_clock_slack $build_dir/grt_timing.rpt
report_tns >> $build_dir/grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $build_dir/grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $build_dir/grt_timing.rpt
set loop_report $build_dir/grt_loop.rpt
source $flow_dir/report_loop.tcl
set util_report_file $build_dir/grt_util.rpt
source $flow_dir/report_util.tcl
