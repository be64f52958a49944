# Power grid of ibq: M1 rails, M5 straps, M8 and M9 mesh fed on M9

source [file dirname [info script]]/platform.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Macro columns and the macro block's height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns {}
set band_y0 {}
set band_y1 {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  set band_y0 [expr {$band_y0 eq {} ? [$box yMin] : min($band_y0, [$box yMin])}]
  set band_y1 [expr {$band_y1 eq {} ? [$box yMax] : max($band_y1, [$box yMax])}]
}
set merged {}
foreach column [lsort -integer -index 0 $columns] {
  lassign $column x0 x1
  if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1] + 100} {
    lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
  } else {
    lappend merged [list $x0 $x1]
  }
}

# Core strap pitch from the macro pairs
# Each pair of macro columns has its pins on its two outer edges, so the
# write data from the north pins above a pair turn west or east from its
# centre line, and the read data leave it the same way. A strap column there
# is crossed by no bus, while a column elsewhere over a pair stands in the
# path of one macro's write data: at a 10.8 um pitch the routes of commits
# 076baee and 8c868d3 left most of their violations at the columns x = 68.1,
# 89.7 and 143.7 um in the north band, and with the stacks to the rails
# taken off the worst of them, the drop under it rose to 3.81%. The core
# straps therefore stand at a third of the pairs' pitch, with one VSS and VDD
# pair centred on each macro pair and two in each channel, 2.6 um from its
# macro edges.
set pair_centers {}
foreach span $merged {
  lassign $span x0 x1
  if {$x1 - $x0 > round(8.0 * $dbu)} {
    lappend pair_centers [expr {($x0 + $x1) / 2}]
  }
}
if {[llength $pair_centers] < 2} {
  utl::error FLW 27 "Fewer than two macro pairs found."
}
set pair_pitch [expr {double([lindex $pair_centers end] - [lindex $pair_centers 0]) \
  / ([llength $pair_centers] - 1)}]
for {set index 1} {$index < [llength $pair_centers]} {incr index} {
  set step_between [expr {[lindex $pair_centers $index] - [lindex $pair_centers $index-1]}]
  if {abs($step_between - $pair_pitch) > 0.01 * $dbu} {
    utl::error FLW 28 "The macro pairs do not stand at one pitch."
  }
}
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch [expr {round($pair_pitch / 3.0) / double($dbu)}]
set vss_center [expr {double([lindex $pair_centers 0] - [$core xMin]) / $dbu \
  - ($strap_width + $strap_spacing) / 2.0}]
set strap_offset [expr {fmod($vss_center, $strap_pitch)}]
utl::info FLW 29 [format "Core M5 straps at a %.3f um pitch, offset %.3f um, from %d macro pairs." \
  $strap_pitch $strap_offset [llength $pair_centers]]

# Core grid
# The M1 rails have no M2 followpins, unlike the platform's own grid: the via
# stacks from the M5 straps reach M1 through small M2 pads, and the rails carry
# microamperes over 4.4 um at most. M2 keeps the track over each rail.
# Each M5 strap's stacks down to the rails put pads on M2 to M4 at every
# rail of its net, and those to M8 put pads on M6 and M7. At a 5.4 um M5 pitch
# the route of commit 0a7db07 left its shorts at three of those columns.
# M8 straps are 0.5 um wide, so that the M6 and M7 pads of each stack from M5
# stay under M6's largest width (0.64 um). At a 5.4 um pitch they cut the M5
# runs from the macros' pins, which set the drop, to half, and the M9 straps,
# the block's supply pins, stand at the same pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 0.5 -spacing 2.2 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M5}

# Cut pitches above M6 keep the V6 and V7 arrays at the deck's 45 nm spacing
# and the V8 arrays clear of the wide-metal check.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macro's supply pins are horizontal M4 stripes. M5 straps at 1.92 um give
# each macro three straps per rail across its 6.08 um width.
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.84 -pitch 1.92 -offset 0.5
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch 0.078

pdngen

# Straps in the macro channels
# The rows in a channel end at the macros, so a row end is fed from one side
# only: at commit 2d23ded the rows of one channel ended 8 um from their only
# strap and read 3.86% of drop on VSS (limit 3%), and the next worst rows,
# 5.7 um from theirs, read 2.75% at commit bf1c1d0 (power grid record). Every
# row end in a channel is therefore kept within 4.5 um of a strap of each
# rail. The core straps at a third of the pairs' pitch stand 2.6 um from each
# channel's macro edges, so this step adds a strap only if the macros move.
# A new strap goes 3 um from the macro edge, clear of the macros' M4 pins, or
# midway between two straps. It is a copy of the channel's own strap column,
# VSS and VDD together, with its via stacks down to the rails and up to M8,
# over the macro block's height. The copy takes the M6 and M7 patches that
# the grid generator puts on each stack to M8 too: without them the M6 pads
# of the M5-M6 and M6-M7 vias, 46 and 54 nm wide, merge to a shape that
# bends, and the copies of commit 076baee carried 26 M6.AUX.3 markers.
proc copy_strap_column {net_name strap_box band_y0 band_y1 shift} {
  set block [ord::get_db_block]
  set swire {}
  foreach candidate [[$block findNet $net_name] getSWires] {
    if {[lsearch -exact [$candidate getWires] $strap_box] >= 0} {
      set swire $candidate
    }
  }
  set copied 0
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$center >= [$strap_box xMin] && $center <= [$strap_box xMax] && [$box yMin] >= $band_y0
          && [$box yMax] <= $band_y1} {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
          [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
      }
      continue
    }
    if {![$box isVia]} {
      continue
    }
    lassign [$box getViaXY] x y
    if {$x < [$strap_box xMin] || $x > [$strap_box xMax] || $y < $band_y0 || $y > $band_y1} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      utl::error FLW 22 "A via of the $net_name strap at x = [$strap_box xMin] has no block via."
    }
    odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
    incr copied
  }
  odb::dbSBox_create $swire [$strap_box getTechLayer] [expr {[$strap_box xMin] + $shift}] $band_y0 \
    [expr {[$strap_box xMax] + $shift}] $band_y1 STRIPE
  return $copied
}

set reach [expr {round(4.5 * $dbu)}]
set edge_gap [expr {round(3.0 * $dbu)}]
set step [expr {round(0.048 * $dbu)}]

# Channels: the gaps between neighbouring macro columns
set channel_report {}
for {set index 1} {$index < [llength $merged]} {incr index} {
  set channel_x0 [lindex $merged [expr {$index - 1}] 1]
  set channel_x1 [lindex $merged $index 0]

  # The channel's straps of each rail that cross the macro block's height
  set straps [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] > $channel_x0
            && [$box xMax] < $channel_x1 && [$box yMin] <= $band_y0 && [$box yMax] >= $band_y1} {
          dict lappend straps $net_name $box
        }
      }
    }
    if {[llength [dict get $straps $net_name]] == 0} {
      utl::error FLW 23 [format "No %s strap in the channel at x = %.3f to %.3f um." $net_name \
        [expr {double($channel_x0) / $dbu}] [expr {double($channel_x1) / $dbu}]]
    }
  }

  # New strap positions, as shifts of the channel's first VSS strap
  set source_vss [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $straps VSS]] 0]
  set source_vdd {}
  foreach box [dict get $straps VDD] {
    if {$source_vdd eq {} || abs([$box xMin] - [$source_vss xMin]) < abs([$source_vdd xMin] - [$source_vss xMin])} {
      set source_vdd $box
    }
  }
  set positions [lsort -integer [lmap box [dict get $straps VSS] {$box xMin}]]
  set targets {}
  if {[lindex $positions 0] - $channel_x0 > $reach} {
    lappend targets [expr {$channel_x0 + $edge_gap}]
  }
  if {$channel_x1 - [lindex $positions end] > $reach} {
    lappend targets [expr {$channel_x1 - $edge_gap - [$source_vdd xMax] + [$source_vss xMin]}]
  }
  set all_positions [lsort -integer [concat $positions $targets]]
  for {set gap 1} {$gap < [llength $all_positions]} {incr gap} {
    set left [lindex $all_positions [expr {$gap - 1}]]
    set right [lindex $all_positions $gap]
    if {$right - $left > 2 * $reach} {
      lappend targets [expr {($left + $right) / 2}]
    }
  }
  foreach target $targets {
    set shift [expr {round(double($target - [$source_vss xMin]) / $step) * $step}]
    set vias 0
    incr vias [copy_strap_column VSS $source_vss $band_y0 $band_y1 $shift]
    incr vias [copy_strap_column VDD $source_vdd $band_y0 $band_y1 $shift]
    lappend channel_report [format "channel x = %.3f to %.3f um: VSS and VDD strap at x = %.3f um, %d vias" \
      [expr {double($channel_x0) / $dbu}] [expr {double($channel_x1) / $dbu}] \
      [expr {double([$source_vss xMin] + $shift) / $dbu}] $vias]
  }
}
foreach line $channel_report {
  utl::info FLW 24 $line
}

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Straps over each macro: M5 wires of the rail within the macro's width that
# cross at least three quarters of its height (pdngen trims them to the pins)
set report [open $build_dir/pdn.rpt w]
foreach line $channel_report {
  puts $report $line
}
set fewest 1000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set counts {}
  foreach net_name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        set overlap [expr {min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin])}]
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
            && $overlap >= 0.75 * [$box getDY]} {
          incr count
        }
      }
    }
    lappend counts $count
    set fewest [expr {min($fewest, $count)}]
  }
  puts $report [format "%-45s VDD %d VSS %d" [$inst getName] {*}$counts]
}
close $report
if {$fewest < 3} {
  utl::error FLW 20 "A macro has $fewest M5 straps on a rail; three are needed."
}
utl::info FLW 21 "Every macro has at least $fewest M5 straps on each rail."

write_db $build_dir/pdn.odb
