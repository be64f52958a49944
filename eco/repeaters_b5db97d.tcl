# Repeaters on the long wires of failing paths (ECO of the routed block)
#
# Ran inside flow/eco.tcl of commits 3da2cfe to b5db97d, after the start of
# the incremental global route and ahead of the hold repair. It needs the
# session's $block, $build_dir and the procedure report_step of that
# flow/eco.tcl. Commit 70576a3 took it out: at b5db97d it gained 40 ps on the
# ECO's estimate, but the ECO's route ended at 4,837 violations (routing
# record, section Route and ECO of commit b5db97d). It is not part of the
# build or of CI. To run it again: check out commit b5db97d and run make eco.
# Repeaters on long wires
# At commit f77ef44 the worst paths ran through one net of the head loop's
# cone, a BUFx6f at x = 157 um with its three loads at x = 53 to 58 um, whose
# routed wire took 350 ps at SS (76 fF). The flavour swaps cannot shorten a
# wire, and the resizer's setup repair stops OpenROAD on the routed block
# (routing record, section Route of commit 70436ae). Each wire of a failing
# path that takes more than 60 ps from its driver to its load, and each net
# with a load over the slew limit, therefore gets one repeater, midway
# between the driver and the loads beyond 30 um of it, which it then drives.
# Each repeater is timed at once on the routed parasitics of the other nets
# and kept only if it gains.
set dbu [$block getDbUnitsPerMicron]
set repeater_wire_ps 60.0
set repeater_reach [expr {30.0 * $dbu}]
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
# The paths' pins are taken first: a property query searches again, and the
# path objects then no longer hold.
set path_pins {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 0.0] {
  lappend path_pins [[$path_end path] pins]
}
set long_wires [dict create]
foreach pins $path_pins {
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set load [lindex $pins $index]
    set driver [lindex $pins [expr {$index + 1}]]
    if {[sta::sta_to_db_pin $load] eq "NULL" || [sta::sta_to_db_pin $driver] eq "NULL"} {
      continue
    }
    if {[get_property $load is_clock]} {
      break
    }
    if {[get_property $load direction] ne "input" || [get_property $driver direction] ne "output"} {
      continue
    }
    set wire_ps [expr {[pin_arrival $load] - [pin_arrival $driver]}]
    if {$wire_ps <= $repeater_wire_ps} {
      continue
    }
    set net [[sta::sta_to_db_pin $driver] getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $long_wires $name] || [lindex [dict get $long_wires $name] 2] < $wire_ps} {
      dict set long_wires $name [list $driver $load $wire_ps]
    }
  }
}

# Nets with a load over the slew limit join them. At commit f77ef44 the
# sign-off found 24 such pins at SS, the worst on the net above.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_nets 0
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set load [get_pins -quiet $pin_name]
  if {$load eq "" || [get_property $load direction] ne "input"} {
    continue
  }
  set net [[sta::sta_to_db_pin $load] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $long_wires [$net getName]]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  dict set long_wires [$net getName] [list $driver $load -1.0]
  incr slew_nets
}
utl::info FLW 125 "$slew_nets more nets with a load over the slew limit."

set repeaters 0
set rejected 0
dict for {net_name entry} $long_wires {
  lassign $entry driver critical_load wire_ps
  set reason [expr {$wire_ps < 0 ? "slew" : [format "%.1f ps of wire" $wire_ps]}]
  set driver_xy [pin_xy $driver]
  if {$driver_xy eq {}} {
    continue
  }
  lassign $driver_xy driver_x driver_y
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set load_xy [pin_xy $load]
    if {$load_xy eq {}} {
      continue
    }
    lassign $load_xy x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $repeater_reach} {
      lappend far_pins $load
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far_pins] == 0} {
    utl::info FLW 124 "Net $net_name ($reason): no load beyond 30 um; no repeater."
    continue
  }
  set count [llength $far_pins]
  set location [list [expr {($driver_x + double($sum_x) / $count) / 2.0 / $dbu}] \
    [expr {($driver_y + double($sum_y) / $count) / 2.0 / $dbu}]]
  set slack_before [get_property $critical_load slack_max]
  set worst_before [sta::worst_slack_cmd max]
  set total_before [sta::total_negative_slack_cmd max]
  set slew_before [sta::max_slew_violation_count]
  set buffer_name eco_repeater_$repeaters
  set repeater_net_name eco_repeater_net_$repeaters
  set buffer_name [get_full_name [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $net_name] \
    -load_pins $far_pins -location $location -buffer_name $buffer_name -net_name $repeater_net_name]]
  set slack_after [get_property $critical_load slack_max]
  set worst_after [sta::worst_slack_cmd max]
  set total_after [sta::total_negative_slack_cmd max]
  set slew_after [sta::max_slew_violation_count]

  # A repeater that gains less than 5 ps at the critical load (for a slew
  # net, that leaves as many pins over the limit), or that makes the block's
  # worst slack, its total negative slack or its slew count worse through
  # another of its loads, is taken out again, and its loads go back to the
  # routed net.
  if {$wire_ps < 0} {
    set gained [expr {$slew_after < $slew_before}]
  } else {
    set gained [expr {$slack_after >= $slack_before + 5.0}]
  }
  if {!$gained || $worst_after < $worst_before || $total_after < $total_before
      || $slew_after > $slew_before} {
    set buffer [$block findInst $buffer_name]
    set original_net [$block findNet $net_name]
    set repeater_net [[$buffer findITerm Y] getNet]
    foreach iterm [$repeater_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $original_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $repeater_net
    incr rejected
    utl::info FLW 121 [format "Net %s (%s): slack %.1f ps and %d slew pins with a repeater against\
      %.1f ps and %d; no repeater." $net_name $reason $slack_after $slew_after $slack_before $slew_before]
    continue
  }
  utl::info FLW 122 [format "Net %s (%s): repeater at (%.1f, %.1f) um for %d loads; slack %.1f ps\
    and %d slew pins against %.1f ps and %d." $net_name $reason {*}$location $count $slack_after \
    $slew_after $slack_before $slew_before]
  incr repeaters
}
utl::info FLW 123 "$repeaters repeaters on [dict size $long_wires] nets, $rejected taken out."

# A net whose repeater was taken out keeps the resizer's estimate of its
# near loads only, so the extracted wires are read again. The driver's net
# of a repeater that stays then carries its whole routed wire again, which
# errs on the slow side until the route, and the repeater's own net keeps
# its estimate.
if {$rejected > 0} {
  read_spef -corner slow $build_dir/route.spef
  read_spef -corner fast $build_dir/route.spef
}
report_step "Repeaters"
