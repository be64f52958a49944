# Hand-off views of ibq from the final database: LEF, netlist, SDC, and the
# timing model and SPEF of one corner a run (CORNER = slow or fast)
#
# Each corner's model is written in a session of its own: with both corners
# loaded, the fast model took the slow corner's clock-to-output delays.

source [file dirname [info script]]/platform.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
if {$corner eq "slow"} {
  foreach lib $slow_liberty {
    read_liberty $lib
  }
} elseif {$corner eq "fast"} {
  source [file dirname [info script]]/corners.tcl
  foreach lib $fast_liberty {
    read_liberty $lib
  }
} else {
  utl::error FLW 70 "CORNER must be slow or fast, not $corner."
}
read_liberty $macro_liberty

# The model's arcs count from the clock pin, so the views are written from
# the SDC's clocks and port budgets without the driving cell of the inputs.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_input_transition 0 [all_inputs]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/ibq_$corner.spef
read_spef $view_dir/ibq_$corner.spef
write_timing_model -library_name ibq_$corner -cell_name ibq $view_dir/ibq_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ibq.lef
  write_verilog $view_dir/ibq.v
  write_sdc -no_timestamp $view_dir/ibq_func.sdc
}
