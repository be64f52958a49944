# Fill, extraction and the final database, netlist and DEF of ibq

source [file dirname [info script]]/corners.tcl
set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/eco.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

proc report_step {name} {
  utl::info FLW 102 [format "%s: setup %.1f ps, TNS %.2f ns, hold %.1f ps" $name \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Flavour swaps on the ECO's routed block
# The parasitics are those of the ECO's database, extracted in a session of
# its own. No estimate is made here, so each net keeps its extracted values.
source $flow_dir/flavour_swap.tcl
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
report_step "ECO routed"
set wired [wired_nets]
set swapped [swap_slew_drivers]
report_step "Slew driver swaps"
set swapped [dict merge $swapped [swap_critical_flavours 10 8 2000]]
for {set round 1} {$round <= 3} {incr round} {
  if {[restore_hold_flavours $swapped 5 2000] == 0} {
    break
  }
}
report_step "Flavour swaps"
if {[wired_nets] != $wired} {
  utl::error FLW 103 "Nets with wires went from $wired to [wired_nets] in the flavour swaps."
}
utl::info FLW 104 "[dict size $swapped] cells swapped to SLVT; $wired nets keep their wires."

# Fill
# Decaps first, then plain fillers in the gaps that remain. The filler takes
# each gap's threshold flavour from its neighbours, so every flavour that the
# block uses has its own set (DPL-0050 otherwise).
set fill_masters {}
foreach flavour $threshold_flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
global_connect
check_placement

# The router's keep-outs are no part of the layout.
source $flow_dir/grid_keepout.tcl
remove_grid_v1_keepouts

write_db $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out taps, decaps and fillers, which have no function.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v

# Extraction at both corners' RC
# The platform's rules carry one model, which both corners use here; the
# sign-off run extracts on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

report_clock_slack $build_dir/final_timing.rpt
report_tns >> $build_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $build_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $build_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final_timing.rpt
set loop_report $build_dir/final_loop.rpt
source $flow_dir/report_loop.tcl
set util_report_file $build_dir/final_util.rpt
source $flow_dir/report_util.tcl

# Picture of the routed block, without the power grid
proc save_final_picture {build_dir} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -name "u_station_*" -type Inst -highlight 1
  save_image -resolution 0.1 $build_dir/final.png
}
gui::show "save_final_picture $build_dir" false
