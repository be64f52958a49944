# Long buses of ibq as the bus plan defines them: nets, planned layers and
# station areas, found by query. Sourced after common.tcl, with the block and
# its Liberty views loaded.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

# Plan figures, in um
# The bands below the macro block follow the floorplan's estimates of 8, 20
# and 5 um, scaled to the height the block leaves.
set window_band_height 9.0
set output_band_height 6.0
set centre_width 70.0
set station_region_width 12.0

# Floorplan by query
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set macro_boxes {}
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {g_bank\[(\d)\]\.g_macro\[(\d)\]} [plain [$inst getName]] -> bank slice]} {
    cannot_run "macro [$inst getName] has no bank and slice in its name"
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  lappend macro_boxes [list $x0 [um [$box yMin]] $x1 [um [$box yMax]]]
  dict set columns $slice [list $x0 $x1 [$inst getOrient]]
}
if {[llength $macro_boxes] != 18} {
  cannot_run "found [llength $macro_boxes] macros of $macro_master, expected 18"
}

set block_y0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set block_y1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]

# Channels
# A column faces its channel with its pin edge: west when unmirrored (R0),
# east when mirrored (MY). The channel width is the widest gap between columns.
set edges [lsort -real [concat {*}[lmap {slice column} $columns {lrange $column 0 1}]]]
set channel_width 0.0
foreach {left right} [lrange $edges 1 end-1] {
  set channel_width [expr {max($channel_width, $right - $left)}]
}
set slice_boxes [dict create]
set channel_boxes [dict create]
dict for {slice column} $columns {
  lassign $column x0 x1 orient
  if {$orient eq "R0"} {
    set channel [list [expr {$x0 - $channel_width}] $x0]
  } else {
    set channel [list $x1 [expr {$x1 + $channel_width}]]
  }
  dict set channel_boxes $slice [list {*}[lindex $channel 0] $block_y0 [lindex $channel 1] $block_y1]
  dict set slice_boxes $slice [list [expr {min($x0, [lindex $channel 0])}] \
    [expr {$block_y0 - $window_band_height}] [expr {max($x1, [lindex $channel 1])}] $block_y0]
}

set centre_x [expr {($core_x0 + $core_x1) / 2}]
set window_y0 [expr {$block_y0 - $window_band_height}]
set areas [dict create \
  north_band [list $core_x0 $block_y1 $core_x1 $core_y1] \
  window_band [list $core_x0 $window_y0 $core_x1 $block_y0] \
  centre [list [expr {$centre_x - $centre_width / 2}] $window_y0 [expr {$centre_x + $centre_width / 2}] $block_y0] \
  below_window [list $core_x0 $core_y0 $core_x1 $window_y0] \
  output_band [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $output_band_height}]] \
  east_region [list [expr {$core_x1 - $station_region_width}] $block_y0 $core_x1 $block_y1] \
  west_region [list $core_x0 $block_y0 [expr {$core_x0 + $station_region_width}] $block_y1]]

set area_names {
  north_band "north band"
  window_band "window band"
  centre "centre of the window band"
  below_window "compaction and output bands"
  output_band "output band"
  east_region "east station region"
  west_region "west station region"
  channel "channel of its slice"
  slice "window band under its slice"
}

# Buses
# A segment runs from the outputs of its start (ports, registers or macro pins)
# through combinational cells to the data inputs of its end. Its nets lie on
# both cones. A segment that ends at "driven" takes the start's output nets only.
set in_registers {^u_write_side\.in_(data|start|end|first|last|brtag)\[\d+\]_reg$|^u_write_side\.in_brvalid_reg$}
set hold_registers {^u_read_side\.g_bank\[\d\]\.u_bank_read\.hold_lane\[(\d+)\]_reg$}
set byte_data_registers {^u_read_side\.g_bank\[\d\]\.u_byte_half\.data\[(\d+)\]_reg$}
set byte_error_registers {^u_read_side\.g_bank\[\d\]\.u_byte_half\.err\[(\d+)\]_reg$}
set byte_half_registers {^u_read_side\.g_bank\[\d\]\.u_byte_half\.(data|err)\[\d+\]_reg$}
set mark_half_registers {^u_read_side\.u_(head|next)_half\.\w+?(\[\d+\])?_reg$}
set head_loop_registers {^u_read_side\.u_head_loop\.\w+?(\[\d+\])?_reg$}
set x1_registers {^u_compact\.g_slot\[\d\]\.u_x1\.x1_\w+?(\[\d+\])?_reg$|^u_compact\.x1_group_err_reg$}
set x2_registers {^u_compact\.g_slot\[\d\]\.u_x2\.x2_\w+?(\[\d+\])?_reg$|^u_compact\.x2_group_err_reg$}
set out_registers {^u_compact\.u_slot_out\.(slot_\w+?|out_valid)(\[\d+\])?_reg$}
set east_station {^u_station_east\.out_\w+?(\[\d+\])?_reg$}
set west_station {^u_station_west\.out_\w+?(\[\d+\])?_reg$}

set buses {}
proc bus {key name layers} {
  dict set ::buses $key [dict create title $name layers $layers segments {} stations {} over_macro 0]
}
proc segment {key from to} {
  dict with ::buses $key {
    lappend segments [list $from $to]
  }
}
# A station's area is a named area, or a per-slice area ("channel" or "slice")
# with the number of register bits per slice.
proc station {key name pattern area {bits_per_slice 0}} {
  dict with ::buses $key {
    lappend stations [list $name $pattern $area $bits_per_slice]
  }
}

bus chunk_write "chunk write" {M5 M6 M7}
segment chunk_write {ports {^chk_(data|start|end|first|last|brtag)\[|^chk_brvalid$}} [list registers $in_registers]
segment chunk_write [list registers $in_registers] {macro_pins {^wdata_in}}
station chunk_write "input register" $in_registers north_band

bus bank_reads "bank reads" {M4 M5 M6}
dict set buses bank_reads over_macro 1
segment bank_reads {macro_pins {^rdata_out}} [list registers "$hold_registers|$byte_half_registers|$mark_half_registers"]
station bank_reads "hold registers" $hold_registers channel 44
station bank_reads "byte halves, data" $byte_data_registers slice 32
station bank_reads "byte halves, error flags" $byte_error_registers slice 4
station bank_reads "mark halves" $mark_half_registers centre

bus window "window" {M4 M5 M6}
segment window [list registers $byte_half_registers] [list registers $x1_registers]
segment window [list registers $mark_half_registers] driven
station window "head loop and SC registers" $head_loop_registers centre
station window "X1 registers" $x1_registers below_window

bus slots "slots" {M5 M6 M7}
segment slots [list registers $x2_registers] [list registers $out_registers]
segment slots [list registers $out_registers] {ports {^slot_(valid|bytes|len|poison|brvalid|brtag)\[}}
station slots "X2 registers" $x2_registers below_window
station slots "OUT registers" $out_registers output_band

bus through "through bus" {M6}
segment through {ports {^bru_in_}} [list registers $east_station]
segment through [list registers $east_station] [list registers $west_station]
segment through [list registers $west_station] {ports {^bru_out_}}
station through "station S1" $east_station east_region
station through "station S2" $west_station west_region

# Netlist queries
set instances_by_name [dict create]
foreach inst [$block getInsts] {
  dict set instances_by_name [plain [$inst getName]] $inst
}

proc matching_instances {pattern} {
  set found {}
  dict for {name inst} $::instances_by_name {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

proc is_storage {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

# Start nets and end pins of one side of a segment
proc start_nets {side} {
  lassign $side kind pattern
  set nets {}
  switch $kind {
    ports {
      foreach bterm [$::block getBTerms] {
        if {[regexp $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
          lappend nets [$bterm getNet]
        }
      }
    }
    registers {
      foreach inst [matching_instances $pattern] {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [is_signal [$iterm getNet]]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    macro_pins {
      foreach inst [matching_instances {g_macro\[\d\]\.u_sram\.u_macro$}] {
        foreach iterm [$inst getITerms] {
          if {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getIoType] eq "OUTPUT" \
              && [is_signal [$iterm getNet]]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc end_nets {side} {
  lassign $side kind pattern
  set nets {}
  switch $kind {
    ports {
      foreach bterm [$::block getBTerms] {
        if {[regexp $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
          lappend nets [$bterm getNet]
        }
      }
    }
    registers {
      foreach inst [matching_instances $pattern] {
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL" && [is_signal [$iterm getNet]]} {
          lappend nets [$iterm getNet]
        }
      }
    }
    macro_pins {
      foreach inst [matching_instances {g_macro\[\d\]\.u_sram\.u_macro$}] {
        foreach iterm [$inst getITerms] {
          if {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getIoType] eq "INPUT" \
              && [is_signal [$iterm getNet]]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Cones through combinational cells, stopping at registers, latches and macros
proc forward_cone {nets} {
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [is_storage $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [is_signal [$output getNet]]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $seen
}

proc backward_cone {nets} {
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "OUTPUT" || [is_storage $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [is_signal [$input getNet]]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $seen
}

proc segment_nets {from to} {
  set starts [start_nets $from]
  if {[llength $starts] == 0} {
    cannot_run "no start of segment {$from} found"
  }
  if {$to eq "driven"} {
    return [lsort -unique $starts]
  }
  set ends [end_nets $to]
  if {[llength $ends] == 0} {
    cannot_run "no end of segment {$to} found"
  }
  set forward [forward_cone $starts]
  set backward [backward_cone $ends]
  set nets {}
  dict for {net flag} $forward {
    if {[dict exists $backward $net]} {
      lappend nets $net
    }
  }
  return $nets
}

proc bus_nets {key} {
  set nets {}
  foreach pair [dict get $::buses $key segments] {
    lappend nets {*}[segment_nets {*}$pair]
  }
  lsort -unique $nets
}
