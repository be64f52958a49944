# Insertion delay and skew of the clock trees of ibq at the slow corner

source [file dirname [info script]]/common.tcl

set skew_limit 100.0
set macro_offset_limit 50.0

# Useful skew at the SC registers of the head loop. The clock-tree and
# global-route stages plan them 80 ps after the other registers
# (flow/cts.tcl, flow/grt.tcl). The ECO stage may delay some of their leaf
# nets further and writes every SC register's planned offset to a file
# (flow/eco.tcl), given in CHECK_SC_PLAN: a register or a pattern and its
# offset in ps on each line. They form a group of their own: each, less its
# offset, must lie in the same window round the registers' mean as the
# registers.
source $repository_dir/flow/clock_balance.tcl
set late_pattern u_read_side.u_head_loop.sc_*_reg
set late_sinks [list $late_pattern 80.0]
set plan_path [optional_input CHECK_SC_PLAN "plan of the SC registers' clock offsets"]
set planned [dict create]
set plan_patterns {}
if {$plan_path ne ""} {
  set channel [open $plan_path]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      close $channel
      cannot_run "$plan_path line $line_number not understood: $line"
    }
    lassign $line name offset
    if {[string first * $name] >= 0} {
      lappend plan_patterns $name $offset
    } else {
      dict set planned $name $offset
    }
  }
  close $channel
  if {[dict size $planned] == 0 && [llength $plan_patterns] == 0} {
    cannot_run "$plan_path plans no register"
  }
}

# Planned offset of a late register's clock pin
proc planned_offset {pin_name} {
  global plan_path planned plan_patterns late_sinks
  if {$plan_path eq ""} {
    return [late_sink_offset $pin_name $late_sinks]
  }
  set register [file dirname $pin_name]
  if {[dict exists $planned $register]} {
    return [dict get $planned $register]
  }
  foreach {pattern offset} $plan_patterns {
    if {[string match $pattern $register]} {
      return $offset
    }
  }
  cannot_run "$plan_path plans no offset for $register"
}
set clock_names {clk ring_clk}


set path [required_input CHECK_DB "database with clock trees"]
if {![string match *.odb $path]} {
  cannot_run "$path is not a database (.odb); the clock trees need placement"
}
set spef_path [optional_input CHECK_SPEF "parasitics file"]
if {[info exists ::env(SDC_FUNC)] && $::env(SDC_FUNC) ne ""} {
  set sdc_path [required_input SDC_FUNC "functional SDC"]
} else {
  set sdc_path $repository_dir/constraints/ibq_func.sdc
}
if {![file readable $sdc_path]} {
  cannot_run "functional SDC $sdc_path cannot be read"
}

set block [read_design $path]
read_slow_liberty
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_path} message]} {
  cannot_run "$sdc_path: $message"
}

# Parasitics
# Without a SPEF the wires are estimated from placement as the flow estimates
# them, with clock wires on M5.
if {$spef_path ne ""} {
  if {[catch {read_spef $spef_path} message]} {
    cannot_run "$spef_path: $message"
  }
  set parasitics "SPEF $spef_path"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

# Sinks
# Registers are the flops of each clock; the macros' clock pins (rclk and
# wclk) count apart. The active edge is the rising one, except for flops that
# take the falling edge.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_count [llength $macro_masters]
set macro_clock_pins {}
foreach master [lsort -unique $macro_masters] {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}

proc pin_figures {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set master_name [[[$iterm getInst] getMaster] getName]
  set edge [expr {[regexp {^S?DFFL} $master_name] ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return [list "" [$iterm getNet]]
  }
  return [list [expr {($early + $late) / 2.0}] [$iterm getNet]]
}

foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    cannot_run "clock $clock_name is not defined by $sdc_path"
  }
  set source_port [get_full_name [lindex [get_property $clock sources] 0]]

  set groups [dict create registers {} late {} macros {}]
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $late_pattern [string map {\\ {}} [$inst getName]]]} {
      dict lappend groups late $pin
    } else {
      dict lappend groups registers $pin
    }
  }
  foreach pin $macro_clock_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [dict get [net_clock_path $net] root] eq $source_port} {
      dict lappend groups macros $pin
    }
  }

  set unclocked {}
  set misrouted {}
  set untreed 0
  set buffer_depths {}
  set arrivals [dict create registers {} late {} macros {}]
  set pin_names [dict create registers {} late {} macros {}]
  dict for {group pins} $groups {
    foreach pin $pins {
      lassign [pin_figures $pin] arrival net
      if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      dict lappend arrivals $group $arrival
      dict lappend pin_names $group [get_full_name $pin]
      if {$net eq "NULL"} {
        lappend misrouted "[get_full_name $pin] (unconnected)"
        continue
      }
      set clock_path [net_clock_path $net]
      if {[dict get $clock_path root] ne $source_port || [dict get $clock_path inverters] % 2 != 0} {
        lappend misrouted "[get_full_name $pin] ([dict get $clock_path root] [dict get $clock_path stop],\
          [dict get $clock_path inverters] inverters)"
      }
      set depth [expr {[dict get $clock_path buffers] + [dict get $clock_path inverters]}]
      lappend buffer_depths $depth
      if {$depth == 0} {
        incr untreed
      }
    }
  }

  foreach group {registers late macros} {
    set values [dict get $arrivals $group]
    if {[llength $values] == 0} {
      dict set figures $clock_name $group [dict create count 0]
      continue
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set figures $clock_name $group [dict create count [llength $values] \
      minimum $minimum mean $mean maximum $maximum range [expr {$maximum - $minimum}] \
      earliest [lindex [dict get $pin_names $group] [lsearch -exact -real $values $minimum]] \
      latest [lindex [dict get $pin_names $group] [lsearch -exact -real $values $maximum]]]
  }
  dict set figures $clock_name pins [dict create \
    registers [expr {[llength [dict get $groups registers]] + [llength [dict get $groups late]]}] \
    macros [llength [dict get $groups macros]]]
  dict set figures $clock_name late_pins [dict get $pin_names late]
  dict set figures $clock_name late_arrivals [dict get $arrivals late]
  dict set figures $clock_name unclocked $unclocked
  dict set figures $clock_name misrouted $misrouted
  dict set figures $clock_name untreed $untreed
  if {[llength $buffer_depths] > 0} {
    dict set figures $clock_name depth \
      [list [tcl::mathfunc::min {*}$buffer_depths] [tcl::mathfunc::max {*}$buffer_depths]]
  } else {
    dict set figures $clock_name depth {- -}
  }
}

# Clock network size
set network [dict create]
foreach clock_name $clock_names {
  dict set network $clock_name [dict create buffer 0 inverter 0 gate 0]
}
foreach inst [$block getInsts] {
  set kind [clock_cell_kind [$inst getMaster]]
  if {$kind eq "other"} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set root [dict get [net_clock_path [$output getNet]] root]
  foreach clock_name $clock_names {
    if {$root eq [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]} {
      dict set network $clock_name $kind [expr {[dict get $network $clock_name $kind] + 1}]
    }
  }
}

# Table
puts "Clock arrival at each clock pin: the active edge, midway between its early and late"
puts "arrival, so that the 5% derate cancels. Slow corner, $sdc_path with propagated clocks."
puts "Parasitics: $parasitics."
puts "Registers are flops; the macros' clock pins are rclk and wclk. Skew = max - min over the registers."
if {$plan_path eq ""} {
  puts "Late: registers $late_pattern, planned [lindex $late_sinks 1] ps after the registers' mean."
} else {
  puts "Late: registers $late_pattern, planned after the registers' mean as $plan_path gives."
}
puts "design: $path"
puts ""
puts [format "%-9s %-10s %6s %9s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps" "range ps"]
foreach clock_name $clock_names {
  foreach group {registers late macros} {
    set row [dict get $figures $clock_name $group]
    if {[dict get $row count] == 0} {
      puts [format "%-9s %-10s %6d" $clock_name $group 0]
      continue
    }
    puts [format "%-9s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name $group [dict get $row count] \
      [dict get $row minimum] [dict get $row mean] [dict get $row maximum] [dict get $row range]]
  }
}
puts ""
foreach clock_name $clock_names {
  set row [dict get $figures $clock_name registers]
  if {[dict get $row count] > 0} {
    puts "$clock_name earliest register [dict get $row earliest], latest [dict get $row latest]"
  }
}
puts ""
puts [format "%-9s %8s %10s %6s %16s" clock buffers inverters gates "buffers to sink"]
foreach clock_name $clock_names {
  set row [dict get $network $clock_name]
  puts [format "%-9s %8d %10d %6d %16s" $clock_name [dict get $row buffer] [dict get $row inverter] \
    [dict get $row gate] [join [dict get $figures $clock_name depth] " to "]]
}
puts ""

# Verdicts
foreach clock_name $clock_names {
  set registers [dict get $figures $clock_name registers]
  set pin_count [dict get $figures $clock_name pins]
  set sink_count [expr {[dict get $pin_count registers] + [dict get $pin_count macros]}]
  set unclocked [dict get $figures $clock_name unclocked]
  set misrouted [dict get $figures $clock_name misrouted]
  set untreed [dict get $figures $clock_name untreed]
  set detail [expr {[llength $unclocked] > 0 ? ", [llength $unclocked] without, [lrange $unclocked 0 2]" : ""}]
  verdict [expr {[dict get $pin_count registers] > 0 && [llength $unclocked] == 0}] \
    "$clock_name: every one of $sink_count register and macro clock pins has an arrival$detail"
  set detail [expr {[llength $misrouted] > 0 ? ", [llength $misrouted] not, [lrange $misrouted 0 2]" : ""}]
  verdict [expr {[llength $misrouted] == 0}] \
    "$clock_name: every sink is reached from its port through buffers, even inverters and clock gates only$detail"
  verdict [expr {$sink_count > 0 && $untreed == 0}] \
    "$clock_name: clock tree built ($untreed of $sink_count sinks have no buffer on their path)"
  if {[dict get $registers count] > 0} {
    verdict [expr {[dict get $registers range] <= $skew_limit}] \
      [format "%s: register skew %.1f ps (at most %.0f ps)" $clock_name [dict get $registers range] $skew_limit]
  }
}

# The late registers, each less its planned offset, stand in the registers'
# window. They are on clk only.
set late [dict get $figures clk late]
set register_count [dict get $figures clk registers count]
verdict [expr {[dict get $late count] > 0}] "clk: [dict get $late count] late registers ($late_pattern) with an arrival"
if {[dict get $late count] > 0 && $register_count > 0} {
  set mean [dict get $figures clk registers mean]
  set low [expr {$mean - $skew_limit / 2.0}]
  set high [expr {$mean + $skew_limit / 2.0}]
  set shifted {}
  foreach pin_name [dict get $figures clk late_pins] arrival [dict get $figures clk late_arrivals] {
    lappend shifted [list [expr {$arrival - [planned_offset $pin_name]}] $pin_name]
  }
  set shifted [lsort -real -index 0 $shifted]
  lassign [lindex $shifted 0] first first_pin
  lassign [lindex $shifted end] last last_pin
  verdict [expr {$first >= $low && $last <= $high}] \
    [format "clk: late registers less their offsets %.1f to %.1f ps (%s, %s), within %.1f to %.1f ps (registers' mean +/- %.0f ps)" \
      $first $last $first_pin $last_pin $low $high [expr {$skew_limit / 2.0}]]
}
foreach clock_name $clock_names {
  if {$clock_name ne "clk" && [dict get $figures $clock_name late count] > 0} {
    verdict 0 "$clock_name: [dict get $figures $clock_name late count] late registers, planned on clk only"
  }
}

# The macros are clocked from clk only, two clock pins each.
set macros [dict get $figures clk macros]
verdict [expr {[dict get $macros count] == 2 * $macro_count && $macro_count > 0}] \
  "clk: [dict get $macros count] macro clock pins with an arrival ([expr {2 * $macro_count}] expected)"
if {[dict get $macros count] > 0 && [dict get $figures clk registers count] > 0} {
  set register_mean [dict get $figures clk registers mean]
  set offset [expr {max([dict get $macros maximum] - $register_mean, $register_mean - [dict get $macros minimum])}]
  verdict [expr {$offset <= $macro_offset_limit}] \
    [format "clk: macro clock pins %.1f to %.1f ps, at most %.1f ps from the registers' mean %.1f ps (at most %.0f ps)" \
      [dict get $macros minimum] [dict get $macros maximum] $offset $register_mean $macro_offset_limit]
}
puts "INFO  insertion delay is reported, not judged"

finish clock_skew
