# Floorplan and scan targets of the placed block
# Reads CHECK_DB (default: the placed checkpoint) and CHECK_START_DB (the
# checkpoint after the scan swap, for the starting utilization) and fails on the
# first target that the design misses. Every target is the plan's.

source [file dirname [info script]]/platform.tcl
set build_dir $::env(BUILD_DIR)
set check_db $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
}
set start_db $build_dir/scan.odb
if {[info exists ::env(CHECK_START_DB)]} {
  set start_db $::env(CHECK_START_DB)
}

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc area_of {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Starting utilization
# Standard cells after the scan swap, before any repair, with the macros, over
# the core; taps and end caps are left out.
set start_database [odb::dbDatabase_create]
odb::read_db $start_database $start_db
set block [[$start_database getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [area_of $master $dbu]}]
}
set start_util [expr {100.0 * $used / $core_area}]
verdict [expr {abs($start_util - 46.0) <= 0.5}] [format "starting utilization %.1f %% (46 %% planned)" $start_util]
odb::dbDatabase_destroy $start_database

# Placed design
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {$aspect >= 2.3 && $aspect <= 2.7}] [format "core %.2f x %.2f um, aspect %.2f (about 2.5:1, wide east-west)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]

# Macros
# Eighteen macros in nine columns, west to east slices 0 to 3, the descriptor
# macro, slices 4 to 7; in each column the even macro over the odd one; R0 or
# MY only, fixed, inside the core.
set column_order {0 1 2 3 8 4 5 6 7}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_bank\[([01])\]\.g_macro\[([0-8])\]} $name -> bank slice]} {
    verdict 0 "macro $name has no bank and slice in its name"
    continue
  }
  dict set macros $bank,$slice $inst
}
verdict [expr {[dict size $macros] == 18}] "[dict size $macros] macros of $macro_master (18 planned)"

set previous_x -1
set previous_right -1
set channels {}
foreach slice $column_order {
  if {![dict exists $macros 0,$slice] || ![dict exists $macros 1,$slice]} {
    verdict 0 "column of slice $slice is incomplete"
    continue
  }
  set even [dict get $macros 0,$slice]
  set odd [dict get $macros 1,$slice]
  set even_box [$even getBBox]
  set odd_box [$odd getBBox]
  verdict [expr {[$even_box yMin] >= [$odd_box yMax] && [$even_box xMin] == [$odd_box xMin]}] \
    "slice $slice: even macro over odd macro in one column"
  foreach inst [list $even $odd] {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict [expr {$orient in {R0 MY} && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} && $inside] \
      "[$inst getName]: $orient, [$inst getPlacementStatus], inside the core"
  }
  set x [$even_box xMin]
  verdict [expr {$x > $previous_x}] "slice $slice lies east of the column before it"
  if {$previous_right >= 0} {
    set gap [expr {($x - $previous_right) / double($dbu)}]
    if {$gap > 0.5} {
      lappend channels $gap
    }
  }
  set previous_x $x
  set previous_right [$even_box xMax]
}

# Keep-outs
# Columns stand back to back or leave a channel of at least 14 um, in which
# rows still get taps.
set narrow {}
foreach gap $channels {
  if {$gap < 14.0} {
    lappend narrow [format %.2f $gap]
  }
}
verdict [expr {[llength $narrow] == 0 && [llength $channels] >= 4}] \
  "[llength $channels] channels between columns, none under 14 um ([join $narrow {, }])"

# Pins by edge
proc edge_of {bterm core} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west [expr {abs($x - [$core xMin])}] east [expr {abs([$core xMax] - $x)}] \
    south [expr {abs($y - [$core yMin])}] north [expr {abs([$core yMax] - $y)}]]
  set best west
  dict for {edge distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return $best
}
set pin_rules {
  chk_* north
  slot_* south
  mchk_* south
  bru_in_* east
  bru_out_* west
  ring_* west
  scan_* west
  clk west
  ring_clk west
  rst_n west
  ring_rst_n west
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set wanted ""
  foreach {pattern edge} $pin_rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend misplaced "$name (no rule)"
  } elseif {[edge_of $bterm $die] ne $wanted} {
    lappend misplaced "$name ([edge_of $bterm $die], not $wanted)"
  }
}
verdict [expr {[llength $unplaced] == 0}] "every signal pin placed ([llength $unplaced] unplaced)"
verdict [expr {[llength $misplaced] == 0}] "every signal pin on its edge [lrange $misplaced 0 4]"

# Supply straps
# M1 rails, M5 straps, M8 and M9 mesh; nothing but vias and their pads on
# M6 and M7, so only shapes of 2 um or longer count.
set strap_layers [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < 2 * $dbu} {
        continue
      }
      dict set strap_layers [[$box getTechLayer] getName] 1
    }
  }
}
set strap_list [lsort [dict keys $strap_layers]]
verdict [expr {$strap_list eq [lsort {M1 M5 M8 M9}]}] "supply straps on [join $strap_list {, }] (M1, M5, M8, M9 planned)"

# Routing layers
# No signal wire above M7 yet, and the flow's routing settings stop at M7.
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer_name [list M8 M9] {
    if {[string match *$layer_name* [odb::dbWireDecoder_decode $wire]]} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire on M8 or M9 ($high_wires found)"
set settings {}
foreach script [glob [file dirname [info script]]/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {match layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    lappend settings $layers
  }
}
set wrong [lsearch -all -inline -not -regexp $settings {^M[12]-M[2-7]$}]
verdict [expr {[llength $settings] > 0 && [llength $wrong] == 0}] "routing settings [lsort -unique $settings] stop at M7"

# Scan chains
# Walk every chain from scan_in through the flops' SI and QN to scan_out:
# at most 400 flops, one clock domain, no synchronizer first stage at its end.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] in {CLK A}} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return ""
}
# The next element of a chain on a net: a flop's SI, the chain's scan_out port, or
# either of them behind buffers that repair inserted.
proc chain_next {net port depth} {
  if {$net eq "NULL" || $depth > 4} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        set found [chain_next [$out getNet] $port [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set chain_index 0
set all_scan_flops 0
while {[set scan_in [$block findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
  set port "scan_out\[$chain_index\]"
  set net [$scan_in getNet]
  set length 0
  set domains [dict create]
  set last ""
  set ended 0
  while {$length <= 1000} {
    set next [chain_next $net $port 0]
    if {$next eq "port"} {
      set ended 1
      break
    }
    if {$next eq ""} {
      break
    }
    incr length
    dict set domains [clock_root [$next findITerm CLK]] 1
    set last [string map {\\ {}} [$next getName]]
    set net [[$next findITerm QN] getNet]
  }
  set domain_list [dict keys $domains]
  verdict [expr {$ended && $length > 0 && $length <= 400 && [llength $domain_list] == 1 \
    && ![regexp {sync.*\.stage1} $last]}] \
    "chain $chain_index: $length flops, clock [join $domain_list {, }], ends on $last"
  incr all_scan_flops $length
  incr chain_index
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  } elseif {[string match DFF* [[$inst getMaster] getName]]} {
    verdict 0 "[$inst getName] is not a scan flop"
  }
}
verdict [expr {$chain_index > 0 && $all_scan_flops == $flop_count}] \
  "$chain_index chains hold $all_scan_flops of $flop_count scan flops"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
