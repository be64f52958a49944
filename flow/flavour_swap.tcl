# Threshold flavour swaps on the setup-critical paths of the routed ibq
#
# A cell and its SLVT twin have the same size and pins, so a swap keeps every
# wire and needs no route. The resizer's own flavour move estimates the nets of
# each swapped cell again and drops their extracted parasitics (a trial on the
# placed block with a file written at 1.6 times the platform's RC showed those
# nets at the 1.0 estimate afterwards), so the swaps go through replace_cell,
# which keeps them. Registers and clock cells keep their flavour, because a
# faster clock-to-output takes hold margin from the next stage.

proc flavour_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}SL]
  if {[llength $twin] == 0} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

# The cells that drive the data path of each path given
proc path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} {
        continue
      }
      if {[[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set cells [get_full_name $inst] [get_name [get_lib_cells -of_objects $inst]]
    }
  }
  return $cells
}

# Rounds of swaps: every cell on the worst path of each endpoint within the
# margin goes to its SLVT twin. Returns the swapped cells with their former
# masters. The slack bounds of find_timing_paths are in the timer's time unit,
# which the ASAP7 Liberty sets to 1 ps, so the margins pass unscaled.
proc swap_critical_flavours {margin_ps max_rounds max_paths} {
  set swapped [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
      -slack_max $margin_ps]
    set count 0
    dict for {name master} [path_cells $paths] {
      set twin [flavour_twin $master]
      if {$twin eq ""} {
        continue
      }
      if {![dict exists $swapped $name]} {
        dict set swapped $name $master
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      incr count
    }
    utl::info FLW 100 [format "Flavour swap round %d: %d paths, %d cells swapped, setup %.1f ps, TNS %.2f ns." \
      $round [llength $paths] $count [expr {[sta::worst_slack_cmd max] * 1e12}] \
      [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Swapped cells on paths within the hold margin go back to their former
# masters
proc restore_hold_flavours {swapped margin_ps max_paths} {
  set paths [find_timing_paths -path_delay min -group_path_count $max_paths -endpoint_path_count 1 \
    -slack_max $margin_ps]
  set restored 0
  dict for {name master} [path_cells $paths] {
    if {[dict exists $swapped $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      incr restored
    }
  }
  utl::info FLW 101 [format "%d swapped cells restored on %d paths within the hold margin, hold %.1f ps." \
    $restored [llength $paths] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $restored
}

# Drivers of the pins over the slew limit go to their SLVT twin, which drives
# the same wire harder. Returns the swapped cells with their former masters.
proc swap_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
        continue
      }
      dict set drivers [get_full_name $inst] [get_name [get_lib_cells -of_objects $inst]]
    }
  }
  set swapped [dict create]
  dict for {name master} $drivers {
    set twin [flavour_twin $master]
    if {$twin eq ""} {
      continue
    }
    dict set swapped $name $master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  }
  utl::info FLW 105 [format "%d drivers of pins over the slew limit, %d swapped, %d pins over it now." \
    [dict size $drivers] [dict size $swapped] [sta::max_slew_violation_count]]
  return $swapped
}
