# Long buses of ibq against the bus plan: routed layers and register stations

source [file dirname [info script]]/common.tcl

set database [required_input CHECK_DB database]
set block [read_design $database]
# The Liberty views tell sequential cells from combinational ones
read_slow_liberty

source [file dirname [info script]]/bus_plan_buses.tcl

# Bars
# The layer plan covers long nets only: under 20 um a net has less than 2 ps
# of wire RC delay even on M2, so the router picks its layers. A quarter of a
# long net's length is left for pin access and stubs near its cells.
set layer_bar 75.0
set long_span 20.0
set over_macro_limit 10.0

# Routed length by layer
# Detailed routes are read from the nets' wires. Without wires the global
# route's guides are read: a guide is a row of gcells, and its wire runs from
# the centre of its first gcell to the centre of its last, so its length is
# its long side less its short side.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}

set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$wired > 0} {
  set source wires
  set source_text "detailed routes (wires of $wired nets)"
} elseif {$guided > 0} {
  set source guides
  set source_text "global-route guides ($guided nets; no net has a wire)"
} else {
  cannot_run "$database has neither wires nor global-route guides"
}

# Segments of one net as {layer x0 y0 x1 y1}, in um
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set previous [lrange [$wire getCoord [$decoder getJunctionValue]] end-1 end]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {$x0 != $x1 || $y0 != $y1} {
          lappend segments [list [[$decoder getLayer] getName] [um $x0] [um $y0] [um $x1] [um $y1]]
        }
      }
      set previous $point
    }
  }
  return $segments
}

proc guide_segments {net} {
  set segments {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set dx [um [$box dx]]
    set dy [um [$box dy]]
    set half [expr {min($dx, $dy) / 2}]
    if {abs($dx - $dy) < 1e-6} {
      continue
    }
    if {$dx > $dy} {
      set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      lappend segments [list [[$guide getLayer] getName] \
        [expr {[um [$box xMin]] + $half}] $y [expr {[um [$box xMax]] - $half}] $y]
    } else {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      lappend segments [list [[$guide getLayer] getName] \
        $x [expr {[um [$box yMin]] + $half}] $x [expr {[um [$box yMax]] - $half}]]
    }
  }
  return $segments
}

# Length of a segment over the macros
proc over_macros {x0 y0 x1 y1} {
  set length 0.0
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$y0 == $y1 && $y0 > $my0 && $y0 < $my1} {
      set length [expr {$length + max(0.0, min(max($x0, $x1), $mx1) - max(min($x0, $x1), $mx0))}]
    } elseif {$x0 == $x1 && $x0 > $mx0 && $x0 < $mx1} {
      set length [expr {$length + max(0.0, min(max($y0, $y1), $my1) - max(min($y0, $y1), $my0))}]
    }
  }
  return $length
}

# Total, share on the planned layers and a per-layer summary of a length table
proc layer_share {lengths planned} {
  set total 0.0
  set on_plan 0.0
  set columns {}
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
    if {$layer in $planned} {
      set on_plan [expr {$on_plan + $length}]
    }
    if {$length > 0} {
      lappend columns [format "%s %.0f" $layer $length]
    }
  }
  set share [expr {$total > 0 ? 100.0 * $on_plan / $total : 0.0}]
  list $total $share $columns
}

# Pin positions, for the span from a net's driver to its farthest sink
proc pin_centre {object} {
  set box [$object getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_span {net} {
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [pin_centre $iterm]
    } else {
      lappend sinks [pin_centre $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [pin_centre $bterm]
    } else {
      lappend sinks [pin_centre $bterm]
    }
  }
  set span 0.0
  if {$driver ne {}} {
    lassign $driver dx dy
    foreach sink $sinks {
      lassign $sink sx sy
      set span [expr {max($span, abs($sx - $dx) + abs($sy - $dy))}]
    }
  }
  return $span
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Distance from a point to a box, 0 inside
proc distance_to {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}
}

# Report
puts "Bus plan check of $database"
puts "Routes read: $source_text"
puts [format "Core %.1f x %.1f um, macro block from y = %.2f to %.2f um, channels %.1f um" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $block_y0 $block_y1 $channel_width]
foreach area [lsort [dict keys $areas]] {
  lassign [dict get $areas $area] x0 y0 x1 y1
  puts [format "  %-13s x %6.2f to %6.2f, y %6.2f to %6.2f um" $area $x0 $x1 $y0 $y1]
}
puts ""

set missed {}
dict for {key bus} $buses {
  set title [dict get $bus title]
  set planned [dict get $bus layers]
  set misses {}

  set nets [bus_nets $key]

  set lengths [dict create]
  set long_lengths [dict create]
  foreach layer $routing_layers {
    dict set lengths $layer 0.0
    dict set long_lengths $layer 0.0
  }
  set unrouted 0
  set long_nets 0
  set over_macro 0.0
  set repeaters 0
  set longest_span 0.0
  set longest_net ""
  set longest_length 0.0
  foreach net $nets {
    set segments [expr {$source eq "wires" ? [wire_segments $net] : [guide_segments $net]}]
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      incr unrouted
    }
    set span [driver_span $net]
    set long [expr {$span >= $long_span}]
    incr long_nets $long
    set net_length 0.0
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      if {$long} {
        dict set long_lengths $layer [expr {[dict get $long_lengths $layer] + $length}]
      }
      set net_length [expr {$net_length + $length}]
      set over_macro [expr {$over_macro + [over_macros $x0 $y0 $x1 $y1]}]
    }
    if {$span > $longest_span} {
      set longest_span $span
      set longest_net [plain [$net getName]]
      set longest_length $net_length
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      incr repeaters
    }
  }

  lassign [layer_share $lengths $planned] total share columns
  lassign [layer_share $long_lengths $planned] long_total long_share long_columns

  puts [format "%s: %d nets, %d of them driven by a buffer or inverter, %d without a route" \
    $title [llength $nets] $repeaters $unrouted]
  puts [format "  all nets, length (um): %s, total %.0f, %.1f %% on %s" \
    [join $columns ", "] $total $share [join $planned ", "]]
  puts [format "  long nets, length (um): %s, total %.0f" [join $long_columns ", "] $long_total]
  puts [format "  longest driver-to-sink span %.1f um (%s, %.1f um routed)" $longest_span $longest_net $longest_length]
  set ok [expr {$long_total > 0 && $long_share >= $layer_bar && $unrouted == 0}]
  if {!$ok} {
    lappend misses layers
  }
  verdict $ok [format "%s, layers: %d long nets (span of %.0f um or more), %.1f %% of their length on %s (bar %.0f %%)" \
    $title $long_nets $long_span $long_share [join $planned ", "] $layer_bar]
  if {[dict get $bus over_macro]} {
    set over_share [expr {$total > 0 ? 100.0 * $over_macro / $total : 100.0}]
    set ok [expr {$over_share <= $over_macro_limit}]
    if {!$ok} {
      lappend misses "over the macros"
    }
    verdict $ok [format "%s, channels: %.1f %% of the length over the macros (limit %.0f %%)" \
      $title $over_share $over_macro_limit]
  }

  foreach station [dict get $bus stations] {
    lassign $station station_title pattern area bits_per_slice
    set registers [matching_instances $pattern]
    if {[llength $registers] == 0} {
      cannot_run "no register of $station_title found"
    }
    set outside 0
    set worst 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
      set point [pin_centre $inst]
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      if {$area in {channel slice}} {
        regexp $pattern [plain [$inst getName]] -> bit
        set slice [expr {$bit / $bits_per_slice}]
        set box [dict get [expr {$area eq "channel" ? $channel_boxes : $slice_boxes}] $slice]
      } else {
        set box [dict get $areas $area]
      }
      if {![inside $point $box]} {
        incr outside
        set worst [expr {max($worst, [distance_to $point $box])}]
      }
    }
    set ok [expr {$outside == 0}]
    if {!$ok} {
      lappend misses $station_title
    }
    set count [llength $registers]
    verdict $ok [format "%s, %s: %d of %d in the %s (farthest %.1f um outside, mean at %.1f, %.1f um)" \
      $title $station_title [expr {$count - $outside}] $count \
      [dict get $area_names $area] $worst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  if {[llength $misses] > 0} {
    lappend missed "$title ([join $misses {, }])"
  }
  puts ""
}

if {[llength $missed] > 0} {
  puts "[llength $missed] of [dict size $buses] buses miss the plan: [join $missed {; }]"
}
finish "bus plan"
