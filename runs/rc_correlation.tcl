# Wire estimates of a routed block against an extraction of it, at SS.
# Prints the worst setup slack, the TNS and the worst slack into the SC
# registers and back to the loop's registers: first on the extraction, then
# on the placement estimate at several scales of the platform's layer values,
# with the ratio of extracted to estimated wire capacitance over every 20th
# net. With RC_GRT_DB set it prints, instead, the global-route estimate of
# that database, routed again with the flow's layers, at several scales.
# With RC_PLACE_DB set it prints the placement estimate of a placed database
# with ideal clocks, at the platform's values and at the flow's scale.
# Generator of the figures in the routing record, section Estimate and
# extraction, and in the placement record, section Calibrated estimate and
# the loop's mapping.
#
#   RC_DB=build/ibq/final.odb RC_SPEF=build/signoff/parasitics/SS.spef \
#     openroad -exit -threads 4 runs/rc_correlation.tcl
#   RC_GRT_DB=build/ibq/grt.odb openroad -exit -threads 4 runs/rc_correlation.tcl
#   RC_PLACE_DB=build/ibq/place.odb openroad -exit -threads 4 runs/rc_correlation.tcl

source [file dirname [info script]]/../flow/platform.tcl
if {[info exists ::env(RC_GRT_DB)]} {
  read_db $::env(RC_GRT_DB)
} elseif {[info exists ::env(RC_PLACE_DB)]} {
  read_db $::env(RC_PLACE_DB)
} else {
  read_db $::env(RC_DB)
}
read_slow_liberty
if {![info exists ::env(RC_PLACE_DB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro_master]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro_master]

set sc_pins [get_pins -hierarchical u_read_side.u_head_loop.sc_*/D]
set loop_pins [get_pins -hierarchical u_read_side.u_head_loop.head_mask*/D]

proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    utl::error FLW 99 "No path found for the correlation ($args)."
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_line {label} {
  global sc_pins loop_pins
  puts [format "%-32s WNS %7.1f ps  TNS %7.2f ns  SC %7.1f ps  loop %7.1f ps" $label \
    [worst_slack -path_group clk] [expr {[total_negative_slack -max] / 1000.0}] \
    [worst_slack -to $sc_pins] [worst_slack -to $loop_pins]]
}

proc wire_caps {nets} {
  set caps {}
  foreach net $nets {
    lappend caps [$net wire_capacitance [sta::cmd_scene] max]
  }
  return $caps
}

if {[info exists ::env(RC_PLACE_DB)]} {
  foreach scale [list 1.0 $placement_rc_scale] {
    set_estimate_rc $scale
    estimate_parasitics -placement
    report_line "placement estimate x$scale"
  }
} elseif {[info exists ::env(RC_GRT_DB)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  source [file dirname [info script]]/../flow/grt_layers.tcl
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_iterations 10 -allow_congestion -resistance_aware
  foreach scale {1.0 1.15 1.3} {
    set_estimate_rc $scale
    estimate_parasitics -global_routing
    report_line "global-route estimate x$scale"
  }
} else {
  set sample {}
  set index 0
  foreach net [get_nets -hierarchical *] {
    incr index
    if {$index % 20 == 0} {
      lappend sample $net
    }
  }

  read_spef $::env(RC_SPEF)
  report_line "extraction"
  set extracted [wire_caps $sample]

  foreach scale {1.0 1.25 1.3 1.5} {
    set_estimate_rc $scale
    estimate_parasitics -placement
    report_line "placement estimate x$scale"
    if {$scale == 1.0} {
      set estimated_sum 0.0
      set extracted_sum 0.0
      set nets 0
      foreach estimate [wire_caps $sample] extract $extracted {
        if {$estimate > 0.0} {
          set estimated_sum [expr {$estimated_sum + $estimate}]
          set extracted_sum [expr {$extracted_sum + $extract}]
          incr nets
        }
      }
      puts [format "wire capacitance of %d nets: estimate %.3f pF, extraction %.3f pF, ratio %.3f" \
        $nets [expr {$estimated_sum * 1e12}] [expr {$extracted_sum * 1e12}] \
        [expr {$extracted_sum / $estimated_sum}]]
    }
  }
}
