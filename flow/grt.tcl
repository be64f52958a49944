# Global routing of ibq, repair on its parasitics and antenna repair

source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/cts.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_flow_dont_use
unset_case_analysis [get_ports scan_en]
set_flow_rc

proc step_time {name start} {
  utl::info FLW 52 [format "%s took %d s." $name [expr {[clock seconds] - $start}]]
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

# The router weighs each net's resistance in its choice of layers. On the
# routed tree this took the worst setup slack on global-route parasitics from
# -379.0 to -281.6 ps at the same overflow (473 and 460).
set start [clock seconds]
global_route -congestion_iterations 10 -congestion_report_file $build_dir/grt_congestion.rpt \
  -allow_congestion -resistance_aware -verbose
step_time "Global route" $start

# No repair on global-route parasitics
# repair_design on the incremental global route had not finished its first
# pass after 20 minutes, so this stage routes the repaired tree as it stands,
# and the last timing repair is left to an ECO on the routed database.

# Antennas
# The kit has no diode cell (GRT-0246), so antennas are left to the check
# after detailed routing.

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
set util_report_file $build_dir/grt_util.rpt
source $flow_dir/report_util.tcl
