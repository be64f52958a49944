# Detailed routing of ibq on M2 to M7

source [file dirname [info script]]/corners.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/grt.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_flow_rc

set start [clock seconds]
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1
utl::info FLW 52 [format "Detailed route took %d s." [expr {[clock seconds] - $start}]]

# Antennas left after routing
set start [clock seconds]
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
  incr rounds
}
utl::info FLW 52 [format "Antenna rounds: %d, %d s." $rounds [expr {[clock seconds] - $start}]]

write_db $build_dir/route.odb
