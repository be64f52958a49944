# Floorplan of ibq: outline, macro block, taps and pins

source [file dirname [info script]]/platform.tcl
set build_dir $::env(BUILD_DIR)

read_views
read_slow_liberty
read_verilog $::env(NETLIST)
link_design ibq
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area_um2 $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area_um2 $master]}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr plain_flops
  }
}

# Every plain flop becomes a scan flop of the same flavour before placement.
# SDFHx1 is 0.27 um wider than DFFHQNx1, and so is each larger size.
set scan_flop_growth [expr {[master_area_um2 [$db findMaster SDFHx1_ASAP7_75t_R]] \
  - [master_area_um2 [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]
set scan_allowance [expr {$plain_flops * $scan_flop_growth}]

# Outline
# The outline was sized at 46% starting utilization (cells of the synthesized
# netlist, the scan flops' growth and the macros over the core) and is fixed
# from the RTL freeze on: core 213.408 x 86.400 um, 2.47:1. Height is a
# multiple of 2.16 um (eight rows, and 45 M4 tracks, so that macro pins sit on
# tracks); width a multiple of 0.432 um (eight sites, nine M5 tracks). The
# utilization that the netlist gives in it is reported, and a netlist that
# moves it more than a point from 46% stops the stage.
set utilization 0.46
set margin 2.16
set row_grid 2.16
set core_width 213.408
set core_height 86.400
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set start_utilization [expr {($cell_area + $scan_allowance + $macro_area) / ($core_width * $core_height)}]
if {abs($start_utilization - $utilization) > 0.01} {
  utl::error FLW 11 [format "Starting utilization %.1f%% is more than a point from the planned %.0f%%." \
    [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macro block
# Nine columns, west to east byte slices 0 to 3, the descriptors, slices 4 to 7.
# In each column the even bank's macro stands over the odd bank's. The macro's
# pins are on its left edge (R0), and mirrored columns (MY) face their pins east,
# so each 14 um channel serves the pin edges of the columns on both sides. The
# west channel serves slice 0 alone.
set column_slices {0 1 2 3 8 4 5 6 7}
set column_pin_edges {west east west east west east west east west}
set channel_width 14.0

# The north band is at least 18 um, 19.92 um on the row grid. The head loop's
# cone settles there over the width, beside the write side, and with the
# 15.6 um band of the first floorplan the global route of commit 5115377
# overflowed by 557, almost all of it on the horizontal layers in that band
# at the centre of the width (placement record, section North band and
# window band).
set north_band 18.0
set site_width 0.054

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  # Escaped or plain brackets, as the netlist writer left them
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_bank\[(\d+)\]\.g_macro\[(\d+)\]} $name -> bank slice]} {
    utl::error FLW 1 "Macro [$inst getName] has no bank and slice in its name."
  }
  dict set macros $bank,$slice $inst
}
if {[dict size $macros] != 18} {
  utl::error FLW 2 "Found [dict size $macros] macros of $macro_master, expected 18."
}

set macro_cell [$db findMaster $macro_master]
set macro_width [expr {double([$macro_cell getWidth]) / $dbu}]
set macro_height [expr {double([$macro_cell getHeight]) / $dbu}]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Column offsets from the block's west edge
set cursor 0.0
set column_x {}
foreach edge $column_pin_edges {
  if {$edge eq "west"} {
    set cursor [expr {$cursor + $channel_width}]
  }
  set cursor [snap_up $cursor $site_width]
  lappend column_x $cursor
  set cursor [expr {$cursor + $macro_width}]
}
set block_width $cursor

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

set block_x0 [snap_up [expr {$core_x0 + ($core_width - $block_width) / 2}] $site_width]
set even_y [expr {floor(($core_y1 - $north_band - $macro_height) / $row_grid) * $row_grid}]
set odd_y [expr {$even_y - [snap_up $macro_height $row_grid]}]
set block_y0 $odd_y
set block_y1 [expr {$even_y + $macro_height}]

set column_centres {}
foreach slice $column_slices edge $column_pin_edges x $column_x {
  set orient [expr {$edge eq "west" ? "R0" : "MY"}]
  set x [expr {$block_x0 + $x}]
  lappend column_centres [expr {$x + $macro_width / 2}]
  foreach bank {0 1} y [list $even_y $odd_y] {
    set inst [dict get $macros $bank,$slice]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

# Taps
# Rows are cut 2 um around the macros, so each 14 um channel keeps 10 um of rows
# with their own taps and end caps.
set ::env(TAP_CELL_NAME) $tap_master
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

# Pins
# North and south pins on M5, east and west on M4 and M6, all on tracks.
# Vertical tracks: M5 at 0.012 + n * 0.048. Horizontal: M4 at 0.012 + n * 0.048,
# M6 at 0.016 + n * 0.064.
set pin_length 0.192

proc track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc place_row {names layer side centre spacing} {
  global die_width die_height pin_length
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $spacing / 2.0}]
  switch $layer {
    M4 {set offset 0.012; set pitch 0.048; set width 0.024}
    M5 {set offset 0.012; set pitch 0.048; set width 0.024}
    M6 {set offset 0.016; set pitch 0.064; set width 0.032}
  }
  set start [track $start $offset $pitch]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $spacing}]
    switch $side {
      north {set location [list $position [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length]}
      south {set location [list $position [expr {$pin_length / 2}]]; set size [list $width $pin_length]}
      east {set location [list [expr {$die_width - $pin_length / 2}] $position]; set size [list $pin_length $width]}
      west {set location [list [expr {$pin_length / 2}] $position]; set size [list $pin_length $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc bits {name low count} {
  set names {}
  for {set i $low} {$i < $low + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set core_centre_x [expr {($core_x0 + $core_x1) / 2}]
set block_centre_y [expr {($block_y0 + $block_y1) / 2}]
set pin_spacing 0.144

# North: each byte's data and marks above its slice's column, the descriptor
# fields above the descriptor column, the credit at the centre
foreach slice $column_slices centre $column_centres {
  set names {}
  if {$slice == 8} {
    foreach port {chk_valid chk_first chk_last chk_brtag chk_brvalid} {
      lappend names {*}[port_bits $port]
    }
  } else {
    for {set lane 0} {$lane < 4} {incr lane} {
      set byte [expr {4 * $slice + $lane}]
      lappend names {*}[bits chk_data [expr {8 * $byte}] 8] "chk_start\[$byte\]" "chk_end\[$byte\]"
    }
  }
  place_row $names M5 north $centre $pin_spacing
}
place_row chk_credit M5 north $core_centre_x $pin_spacing

# South: slot i in the i-th eighth of the width, ready and the error flag at the centre
set slot_pitch [expr {$core_width / 8}]
for {set slot 0} {$slot < 8} {incr slot} {
  set names [concat \
    [bits slot_valid $slot 1] \
    [bits slot_len [expr {4 * $slot}] 4] \
    [bits slot_bytes [expr {120 * $slot}] 120] \
    [bits slot_poison $slot 1] \
    [bits slot_brvalid $slot 1] \
    [bits slot_brtag [expr {8 * $slot}] 8]]
  place_row $names M5 south [expr {$core_x0 + ($slot + 0.5) * $slot_pitch}] $pin_spacing
}
place_row {slot_ready mchk_err} M5 south $core_centre_x $pin_spacing

# Through bus at the height of the macro block: in on the east, out on the west, on M6
set bus_spacing 0.128
place_row [concat bru_in_valid [port_bits bru_in_data*]] M6 east $block_centre_y $bus_spacing
place_row [concat bru_out_valid [port_bits bru_out_data*]] M6 west $block_centre_y $bus_spacing

# West, below the macro block: ring, clocks and resets, scan
set names [concat \
  [port_bits ring_in_data*] ring_in_valid [port_bits ring_node_id*] \
  [port_bits ring_out_data*] ring_out_valid \
  ring_rst_n ring_clk clk rst_n \
  scan_en scan_mode [port_bits scan_in*] [port_bits scan_out*]]
set west_top [expr {$block_y0 - 4.0}]
set west_centre [expr {$west_top - ([llength $names] - 1) * $pin_spacing / 2.0}]
place_row $names M4 west $west_centre $pin_spacing

set unplaced 0
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    incr unplaced
    utl::warn FLW 3 "Port [$bterm getName] has no pin."
  }
}
if {$unplaced > 0} {
  utl::error FLW 4 "$unplaced ports have no pin."
}

# Pin check: each pin's centre on a track of its layer, no two pins overlap
set tracks {M4 {y 0.012 0.048} M5 {x 0.012 0.048} M6 {y 0.016 0.064}}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $tracks $layer]} {
        utl::error FLW 8 "Pin [$bterm getName] is on $layer."
      }
      lassign [dict get $tracks $layer] axis offset pitch
      set centre [expr {($axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set steps [expr {($centre - $offset) / $pitch}]
      if {abs($steps - round($steps)) > 1e-3} {
        utl::error FLW 9 "Pin [$bterm getName] on $layer is off its tracks."
      }
      lappend pin_boxes [list [$bterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set pin_boxes [lsort -integer -index 2 $pin_boxes]
for {set i 0} {$i < [llength $pin_boxes]} {incr i} {
  lassign [lindex $pin_boxes $i] name layer x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $pin_boxes]} {incr j} {
    lassign [lindex $pin_boxes $j] other other_layer ox0 oy0 ox1 oy1
    if {$ox0 >= $x1} {
      break
    }
    if {$layer eq $other_layer && $oy0 < $y1 && $y0 < $oy1} {
      utl::error FLW 10 "Pins $name and $other overlap."
    }
  }
}

# Macro check: inside the core, on the site and row grid, no overlap
set macro_boxes {}
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    utl::error FLW 5 "Macro [$inst getName] lies outside the core."
  }
  set site_offset [expr {fmod(($x0 - $core_x0) / $site_width + 1e-6, 1.0)}]
  set row_offset [expr {fmod(($y0 - $core_y0) / $row_grid + 1e-6, 1.0)}]
  if {$site_offset > 2e-6 || $row_offset > 2e-6} {
    utl::error FLW 6 "Macro [$inst getName] is off the placement grid."
  }
  foreach other $macro_boxes {
    lassign $other name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      utl::error FLW 7 "Macro [$inst getName] overlaps $name."
    }
  }
  lappend macro_boxes [list [$inst getName] $x0 $y0 $x1 $y1]
}

# Figures
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr tap_count
  }
}
set core_area [expr {$core_width * $core_height}]
set report [open $build_dir/floorplan.rpt w]
puts $report [format "netlist cell area       %10.1f um2 (%d instances, no macros)" $cell_area [expr {[llength [$block getInsts]] - $tap_count - 18}]]
puts $report [format "scan allowance          %10.1f um2 (%d plain flops x %.4f um2)" $scan_allowance $plain_flops $scan_flop_growth]
puts $report [format "macro area              %10.1f um2 (18 x %.3f x %.3f um)" $macro_area $macro_width $macro_height]
puts $report [format "core                    %10.3f x %.3f um = %.1f um2" $core_width $core_height $core_area]
puts $report [format "die                     %10.3f x %.3f um = %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "aspect ratio            %10.3f" [expr {$core_width / $core_height}]]
puts $report [format "utilization, netlist    %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "utilization, with scan  %10.1f %%" [expr {100 * ($cell_area + $scan_allowance + $macro_area) / $core_area}]]
puts $report [format "macro block             %10.3f x %.3f um at (%.3f %.3f)" $block_width [expr {$block_y1 - $block_y0}] $block_x0 $block_y0]
puts $report [format "north band              %10.3f um" [expr {$core_y1 - $block_y1}]]
puts $report [format "tap cells               %10d" $tap_count]
close $report
puts [read [open $build_dir/floorplan.rpt]]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
save_image -resolution 0.1 $build_dir/floorplan.png
