# Slow and fast corners for the stages from the clock tree on

source [file dirname [info script]]/platform.tcl

set fast_liberty {}
foreach vt {LVT RVT SLVT} {
  lappend fast_liberty \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# The macro's typical view serves both corners, with the wider derate of the SDC.
proc read_corner_liberty {} {
  global slow_liberty fast_liberty macro_liberty platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $slow_liberty {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_liberty {
    read_liberty -corner fast $lib
  }
  read_liberty -corner slow $macro_liberty
  read_liberty -corner fast $macro_liberty
}

# Wire estimates of the stages from the clock tree on
proc set_flow_rc {scale} {
  set_estimate_rc $scale
}

# The worst setup slack of each clock, then the worst hold slack of each
# clock at each corner
proc report_clock_slack {file_name} {
  set channel [open $file_name w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $name]
      if {[llength $paths] > 0} {
        puts $channel [format "worst %-5s slack %-10s %8.1f ps" $kind $name \
          [get_property [lindex $paths 0] slack]]
      } else {
        puts $channel [format "worst %-5s slack %-10s no path" $kind $name]
      }
    }
  }
  close $channel
}
