# Detailed routing of ibq on M2 to M7

source [file dirname [info script]]/corners.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/grt.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_flow_rc $global_route_rc_scale

# The detailed router follows the guides of the global-route stage, whose
# routes the repairs and legalization there kept up to date. The routing
# layers are set as there.
set_routing_layers -signal M2-M7 -clock M4-M7
set guided_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided_nets
  }
}
if {$guided_nets == 0} {
  utl::error FLW 89 "The global-route stage's database holds no guides."
}
utl::info FLW 90 "$guided_nets nets with the global-route stage's guides."

# V1 keep-outs round the grid's arrays (flow/grid_keepout.tcl)
source [file dirname [info script]]/grid_keepout.tcl
add_grid_v1_keepouts 0.030

# The search is bounded to its first rounds. Unbounded, the router left
# 5,703 violations after four rounds, 2,249 after six and 1,321 after nine,
# at five minutes a round on 12 threads, from the global route's overflow of
# 460, and would have run on for hours. Ten rounds, as at commits 8c868d3 and
# 70436ae, stopped while the count still fell (175, 78, 30 in the last three),
# so the bound is 24 rounds. The router stops by itself at no violation.
set start [clock seconds]
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 24 \
  -drc_report_iter_step 5 -verbose 1
utl::info FLW 52 [format "Detailed route took %d s." [expr {[clock seconds] - $start}]]

# Antennas
# The kit has no diode cell, so violations are only reported here, before the
# database is written: a failing command after write_db made make delete the
# checkpoint of a one-hour route.
check_antennas

write_db $build_dir/route.odb
