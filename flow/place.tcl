# Placement of ibq at the slow corner

source [file dirname [info script]]/platform.tcl
set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)

read_db $build_dir/scan.odb
read_slow_liberty
read_sdc $::env(SDC_FUNC)
set_flow_dont_use

# The functional SDC holds scan_en and scan_mode at 0. The flow leaves them
# free, so that the port buffers and repair serve their nets, which reach
# every flop and every reset synchronizer, for the shift mode.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Parasitics and derates
# The derates are the functional SDC's, held here for every SDC that the flow
# reads: 5% on-chip variation, and 10% on the macro, whose view is typical
# only.
set_estimate_rc $placement_rc_scale
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro_master]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro_master]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Through-bus stations
# Each station's cells are held to a region at its end of the macro block's
# height band: the east station beside the east pins, the west one beside the
# west pins.
set macro_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  if {$macro_box eq {}} {
    set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $macro_box x0 y0 x1 y1
    set macro_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $macro_box block_x0 block_y0 block_x1 block_y1

set station_width [expr {round(12.0 * $dbu)}]
set station_boxes [dict create \
  u_station_east [list [expr {[$core xMax] - $station_width}] $block_y0 [$core xMax] $block_y1] \
  u_station_west [list [$core xMin] $block_y0 [expr {[$core xMin] + $station_width}] $block_y1]]
set station_ports [dict create u_station_east bru_in u_station_west bru_out]

# Each station's flops, each beside its output inverter, stand in an array
# in its box, in the order of their bus pins along the edge. The placer takes
# them as fixed. A region for the stations made the placer diverge (GPL-0307).
proc bit_pin_y {block port_prefix flop_name} {
  if {[regexp {\[([0-9]+)\]} $flop_name -> bit]} {
    set bterm [$block findBTerm "${port_prefix}_data\[$bit\]"]
  } else {
    set bterm [$block findBTerm "${port_prefix}_valid"]
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 54 "No pin of ${port_prefix} for $flop_name."
  }
  return [[$bterm getBBox] yMin]
}

proc output_inverter {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc site_free {occupied x0 x1} {
  foreach interval $occupied {
    lassign $interval a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set station_cells {}
dict for {station box} $station_boxes {
  lassign $box x0 y0 x1 y1
  set flops {}
  set others {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "$station.*" $name]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [bit_pin_y $block [dict get $station_ports $station] $name] $inst]
    } else {
      lappend others $inst
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 50 "No flop of $station found."
  }

  # Groups of a flop and its inverter, from the top pin down; the clock gate
  # and its test-enable gate come last.
  set groups {}
  set grouped {}
  foreach entry [lsort -integer -decreasing -index 0 $flops] {
    set flop [lindex $entry 1]
    set inverter [output_inverter $flop]
    set group [list $flop]
    if {$inverter ne {} && [lsearch -exact $grouped $inverter] < 0} {
      lappend group $inverter
      lappend grouped $inverter
    }
    lappend groups $group
  }
  foreach inst $others {
    if {[lsearch -exact $grouped $inst] < 0} {
      lappend groups [list $inst]
    }
  }

  # Rows of the box: the placed cells (taps) in each, and the rows used
  set rows {}
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y >= $y0 && $row_y + $row_height <= $y1} {
      lappend rows [list $row_y [$row getOrient]]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox xMax] <= $x0 || [$ibox xMin] >= $x1 || [$ibox yMax] <= $y0 || [$ibox yMin] >= $y1} {
      continue
    }
    foreach row $rows {
      set row_y [lindex $row 0]
      if {[$ibox yMin] < $row_y + $row_height && [$ibox yMax] > $row_y} {
        dict lappend occupied $row_y [list [$ibox xMin] [$ibox xMax]]
      }
    }
  }

  # Rows spread evenly over the box's height, at five groups a row
  set row_step [expr {max(1, [llength $rows] / max(1, int(ceil([llength $groups] / 5.0))))}]
  set group_index 0
  for {set r 0} {$r < [llength $rows] && $group_index < [llength $groups]} {incr r $row_step} {
    lassign [lindex $rows $r] row_y orient
    set row_occupied [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    set x [expr {$x0 + $site_width}]
    while {$group_index < [llength $groups]} {
      set group [lindex $groups $group_index]
      set width 0
      foreach inst $group {
        incr width [[$inst getMaster] getWidth]
      }
      while {$x + $width <= $x1 - $site_width && ![site_free $row_occupied $x [expr {$x + $width}]]} {
        incr x $site_width
      }
      if {$x + $width > $x1 - $site_width} {
        break
      }
      foreach inst $group {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend row_occupied [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        lappend station_cells $inst
        incr x [[$inst getMaster] getWidth]
      }
      incr group_index
    }
  }
  if {$group_index < [llength $groups]} {
    utl::error FLW 55 "$station: [expr {[llength $groups] - $group_index}] cells did not fit its box."
  }
  utl::info FLW 51 "$station: [llength $groups] groups placed in its box."
}

# SC registers in the window band
# The SC registers stand in the window band, under the macro block, between
# the loop's logic above them and the compaction lanes below. Left free, the
# placer drew them south to the lanes (y = 7 to 45 um from 10% to 90%), the
# last gates of the SC paths followed them, and those paths ended the worst
# of the block. The band's full width lets each stand over its lane; a 70 um
# box at the centre read 22 ps worse after placement. The band is the 4.68 um
# under the macro block: the block stands 4.32 um lower than in the first
# floorplan, for a taller north band, and the compaction band keeps its height.
set sc_box [list [$core xMin] [expr {$block_y0 - round(4.68 * $dbu)}] [$core xMax] $block_y0]
set sc_region [odb::dbRegion_create $block sc_registers]
$sc_region setRegionType INCLUSIVE
odb::dbBox_create $sc_region {*}$sc_box
set sc_group [odb::dbGroup_create $sc_region sc_registers]
set sc_members 0
foreach inst [$block getInsts] {
  if {[string match "u_read_side.u_head_loop.sc_*_reg" [$inst getName]]} {
    $sc_group addInst $inst
    incr sc_members
  }
}
if {$sc_members == 0} {
  utl::error FLW 94 "No SC register found."
}
utl::info FLW 94 "$sc_members SC registers in the window band."

proc step_time {name start} {
  utl::info FLW 52 [format "%s took %d s." $name [expr {[clock seconds] - $start}]]
}

# Global placement
# The scan inputs' tie goes once the chains are stitched, so it gets no buffers.
set start [clock seconds]
set_dont_touch [get_nets scan_tie_low]
buffer_ports -inputs -outputs
# The phi coefficient sits a little below the placer's default of 1.05: at the
# default the placement of this netlist diverged (GPL-0307).
global_placement -timing_driven -routability_driven -density 0.60 -max_phi_coef 1.04
step_time "Global placement" $start
foreach inst $station_cells {
  $inst setPlacementStatus PLACED
}

# Output port buffers at their pins
# The placer draws each output's port buffer to the logic that drives it:
# at commit bf1c1d0 the buffers of chk_credit and slot_valid[0] stood 82.8
# and 76.7 um from their pins, so the timing model's pins carried that wire,
# and its clock-to-output missed the final database's by up to 6.0 ps at the
# typical and fast corners. Each buffer is moved beside its pin, and the
# repair below buffers the net to it.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"
      || [string match "scan_out*" [$bterm getName]]} {
    continue
  }
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set master [$driver getMaster]
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $driver setLocation $x $y
  incr moved
}
if {$moved == 0} {
  utl::error FLW 119 "No output port buffer found."
}
utl::info FLW 119 "$moved output port buffers moved to their pins."

set start [clock seconds]
unset_dont_touch [get_nets scan_tie_low]
source $flow_dir/scan_stitch.tcl
step_time "Scan stitching" $start

# Scan outputs
# The chains are stitched after the ports were buffered, so each scan_out
# port hangs on the net of its chain's last flop. Each gets a buffer of its
# own beside its pin.
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} {
    continue
  }
  set index [regsub -all {[^0-9]} [$bterm getName] {}]
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - $dbu)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $dbu)}]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -load_pins [get_ports [$bterm getName]] \
    -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_out_buffer_$index -net_name scan_out_net_$index \
    -location $location
  incr scan_outputs
}
if {$scan_outputs == 0} {
  utl::error FLW 56 "No scan_out port found."
}
utl::info FLW 57 "$scan_outputs scan outputs buffered."

# Repair and legalization
set start [clock seconds]
foreach flavour $threshold_flavours {
  repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_$flavour/L]
  repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_$flavour/H]
}
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
step_time "Design repair" $start

set start [clock seconds]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
step_time "Timing repair" $start

# Stall net split by kind of load
# The gate that takes the stall with the core's reset drives the hold
# multiplexers of the SC pass mask and, through an inverter, the head loop's
# clock-gate enable, and the repair buffers both kinds of load in one tree
# (a BUFx10 with 66 loads at commit 8c868d3). The pass mask's registers are
# clocked about 80 ps late and slot_ready has no minimum input delay, so the
# multiplexers need hold delay, while the enable's path takes the whole
# cycle. On one net the hold repair padded both or neither (clock-tree
# record, section Hold repair keep-out on the stall net's branches). The
# enable's branch is therefore driven from the gate itself, and the tree
# drives the multiplexers alone.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc source_net {net} {
  set driver [net_driver $net]
  while {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

set mask_muxes [dict create]
foreach inst [$block getInsts] {
  if {[string match "u_read_side.u_head_loop.sc_pass_mask*_reg" [$inst getName]]} {
    set driver [net_driver [[$inst findITerm D] getNet]]
    if {$driver ne {}} {
      dict set mask_muxes [$driver getName] 1
    }
  }
}
set source_counts [dict create]
foreach name [dict keys $mask_muxes] {
  set sources {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources [[source_net [$iterm getNet]] getName]
    }
  }
  foreach net_name [lsort -unique $sources] {
    dict incr source_counts $net_name
  }
}
set gate_net {}
set most 0
dict for {name count} $source_counts {
  if {$count > $most} {
    set most $count
    set gate_net [$block findNet $name]
  }
}
if {$most < [dict size $mask_muxes] / 2} {
  utl::error FLW 117 "No gate selects most of the SC pass mask's [dict size $mask_muxes] multiplexers ($most at most)."
}

# The buffer tree under the gate, and its loads that lead to a clock gate's
# enable through inverters and buffers
set tree_nets [list $gate_net]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_nets [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
}
set enable_loads {}
set direct_muxes {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[dict exists $mask_muxes [[$iterm getInst] getName]]} {
      if {$net eq $gate_net} {
        lappend direct_muxes $iterm
      }
      continue
    }
    if {![string match INV* $master_name]} {
      continue
    }
    set stage $iterm
    for {set level 0} {$level < 3} {incr level} {
      set stage_master [[[$stage getInst] getMaster] getName]
      if {[string match ICG* $stage_master]} {
        lappend enable_loads $iterm
        break
      }
      if {![regexp {^(INV|BUF)} $stage_master]} {
        break
      }
      set loads {}
      foreach load [[[[$stage getInst] getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set stage [lindex $loads 0]
    }
  }
}

set moved 0
foreach iterm $enable_loads {
  if {[$iterm getNet] ne $gate_net} {
    $iterm disconnect
    $iterm connect $gate_net
    incr moved
  }
}
if {[llength $enable_loads] > 0 && [llength $direct_muxes] > 0} {
  set mux_pins {}
  foreach iterm $direct_muxes {
    lappend mux_pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
      -filter "name == [[$iterm getMTerm] getName]"]
  }
  insert_buffer -net [get_nets [$gate_net getName]] -load_pins $mux_pins \
    -buffer_cell BUFx4_ASAP7_75t_L -buffer_name stall_mask_buffer -net_name stall_mask_net
}
utl::info FLW 118 [format "Stall gate net %s: %d of %d pass-mask multiplexers in its tree of %d nets;\
  %d clock-gate enable branches, %d moved to the gate; %d multiplexers given a buffer." \
  [$gate_net getName] $most [dict size $mask_muxes] [llength $tree_nets] [llength $enable_loads] $moved \
  [expr {[llength $enable_loads] > 0 ? [llength $direct_muxes] : 0}]]

set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
step_time "Detailed placement" $start

write_db $build_dir/place.odb
write_def $build_dir/place.def

# Reports
estimate_parasitics -placement
set timing_report $build_dir/place_timing.rpt
set channel [open $timing_report w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {[llength $paths] > 0} {
    puts $channel [format "worst setup slack %-10s %8.1f ps" $name [get_property [lindex $paths 0] slack]]
  } else {
    puts $channel [format "worst setup slack %-10s no path" $name]
  }
}
close $channel
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report

# Head loop: the worst path between the loop's registers, and the worst path
# back into the head itself
set loop_cells {}
set head_cells {}
foreach cell [get_cells *u_head_loop.*] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    lappend loop_cells $cell
    if {[string match *u_head_loop.head* [get_full_name $cell]]} {
      lappend head_cells $cell
    }
  }
}
if {[llength $loop_cells] == 0 || [llength $head_cells] == 0} {
  utl::error FLW 53 "No head-loop register found."
}
report_checks -path_delay max -from $loop_cells -to $loop_cells -fields {slew cap fanout} \
  -digits 1 > $build_dir/place_head_loop.rpt
report_checks -path_delay max -from $loop_cells -to $head_cells -fields {slew cap fanout} \
  -digits 1 >> $build_dir/place_head_loop.rpt

set loop_report $build_dir/place_loop.rpt
source $flow_dir/report_loop.tcl

set util_report_file $build_dir/place_util.rpt
source $flow_dir/report_util.tcl

# Congestion estimate from a global route that is not kept
# The clock nets, not yet buffered, are left out, and five rip-up rounds keep
# the estimate short.
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $build_dir/place_congestion.rpt -quiet {
  global_route_retried -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 5 -verbose
}
step_time "Global route estimate" $start

# Pictures: cells and pins without the grid, the stations and the head loop
# highlighted, then the estimate's congestion. Display settings need the GUI,
# which runs here without a screen.
proc save_pictures {build_dir} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -name "u_station_*" -type Inst -highlight 1
  select -name "u_read_side.u_head_loop.*" -type Inst -highlight 4
  save_image -resolution 0.1 $build_dir/place.png
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -resolution 0.1 $build_dir/place_congestion.png
}
gui::show "save_pictures $build_dir" false
