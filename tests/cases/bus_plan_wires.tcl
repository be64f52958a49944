# Placed ibq with an L-shaped wire on every bus net, as input for the bus plan check
# WIRE_LAYERS "planned" draws each bus on its planned layers, "low" on M2 and M3.

set root [file dirname [info script]]/../..
source $root/checks/common.tcl
read_design $root/build/ibq/place.odb
read_slow_liberty
source $root/checks/bus_plan_buses.tcl

set tech [ord::get_db_tech]

# First planned layer of a direction, or the other direction's layer when the
# bus has none: the through bus is planned on M6 alone.
proc pick_layer {layers direction fallback} {
  foreach name $layers {
    if {[[$::tech findLayer $name] getDirection] eq $direction} {
      return $name
    }
  }
  return $fallback
}

proc pin_point {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# From the driver to each sink: along x on the horizontal layer, then along y
# on the vertical layer
proc draw_wire {net horizontal vertical} {
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [pin_point $iterm]
    } else {
      lappend sinks [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [pin_point $bterm]
    } else {
      lappend sinks [pin_point $bterm]
    }
  }
  if {$driver eq {} || [llength $sinks] == 0} {
    return 0
  }
  lassign $driver x0 y0
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach sink $sinks {
    lassign $sink x1 y1
    $encoder newPath [$::tech findLayer $horizontal] ROUTED
    $encoder addPoint $x0 $y0
    if {$x1 != $x0} {
      $encoder addPoint $x1 $y0
    }
    if {$y1 != $y0} {
      if {$vertical ne $horizontal} {
        set levels [lsort [list [string index $horizontal 1] [string index $vertical 1]]]
        $encoder addTechVia [$::tech findVia "VIA[join $levels {}]"]
      }
      $encoder addPoint $x1 $y1
    }
  }
  $encoder end
  return 1
}

set wired 0
dict for {key bus} $buses {
  if {$::env(WIRE_LAYERS) eq "planned"} {
    set layers [dict get $bus layers]
    set horizontal [pick_layer $layers HORIZONTAL {}]
    set vertical [pick_layer $layers VERTICAL $horizontal]
    if {$horizontal eq {}} {
      set horizontal $vertical
    }
  } else {
    set horizontal M2
    set vertical M3
  }
  foreach net [bus_nets $key] {
    if {[$net getWire] eq "NULL"} {
      incr wired [draw_wire $net $horizontal $vertical]
    }
  }
  puts "$key: $horizontal along x, $vertical along y"
}
puts "wires drawn on $wired nets"
write_db $::env(OUTPUT)
