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

set start [clock seconds]
global_route -congestion_iterations 10 -congestion_report_file $build_dir/grt_congestion.rpt \
  -allow_congestion -verbose
step_time "Global route" $start

# Repair on global-route parasitics
set start [clock seconds]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# scan_en stays free and the kit's delay cells serve hold repair, as at the
# clock tree stage.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_flow_dont_use
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt \
  -allow_congestion
step_time "Repair after global route" $start

# Antennas
set start [clock seconds]
repair_antennas -iterations 5 -ratio_margin 10
check_placement
step_time "Antenna repair" $start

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
