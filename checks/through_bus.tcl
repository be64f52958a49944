# Structure of the resolved-branch update bus through ibq: every bit from its
# east pin to its west pin through exactly two flops on clk

source [file dirname [info script]]/common.tcl

set bit_count 192
set cone_limit 5000

set path [design_input]
set block [read_design $path]
read_slow_liberty

# Cell kinds
# Sequential cells are known from Liberty: flops, clock gates and latches by
# their names, and any other sequential cell or macro as such.
set data_kinds [dict create]
proc data_kind {master} {
  global data_kinds
  set name [$master getName]
  if {![dict exists $data_kinds $name]} {
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master isSequential]} {
      switch -regexp -- $name {
        {^S?DFF|^SDF} {set kind flop}
        {^ICG} {set kind gate}
        {^DHL|^DLL} {set kind latch}
        default {set kind sequential}
      }
    } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      set kind constant
    } else {
      set kind logic
    }
    dict set data_kinds $name $kind
  }
  return [dict get $data_kinds $name]
}

set flop_masters 0
foreach inst [$block getInsts] {
  if {[data_kind [$inst getMaster]] eq "flop"} {
    incr flop_masters
  }
}
if {$flop_masters == 0} {
  cannot_run "no flop found in $path (Liberty not linked?)"
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# Forward trace from an input port
# Walks through logic and through flops (D to Q or QN, one stage each) up to
# a third stage. The scan path is left out: SI pins are not followed, and
# scan_out ports do not count as ends. Returns the flops entered at each
# stage, the ports reached with their stage, the clock-gate enables reached,
# and every other sequential pin reached as a fault.
proc forward {port_name} {
  global cone_limit
  set result [dict create flops {1 {} 2 {} 3 {}} ports {} gates {} faults {}]
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    dict lappend result faults "port $port_name missing or unconnected"
    return $result
  }
  set queue [list [list [$bterm getNet] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net stage
    set key "[$net getId],$stage"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    if {[dict size $seen] > $cone_limit} {
      dict lappend result faults "cone larger than $cone_limit nets"
      break
    }
    foreach other [$net getBTerms] {
      set name [$other getName]
      if {$name ne $port_name && [$other getIoType] eq "OUTPUT" && ![string match scan_out* $name]} {
        dict lappend result ports [list $name $stage]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [data_kind [$inst getMaster]]
      if {$kind eq "logic"} {
        foreach next [output_nets $inst] {
          lappend queue [list $next $stage]
        }
      } elseif {$kind eq "flop" && $pin eq "D"} {
        set next_stage [expr {$stage + 1}]
        dict set result flops $next_stage [lsort -unique [concat [dict get $result flops $next_stage] $inst]]
        if {$next_stage < 3} {
          foreach next [output_nets $inst] {
            lappend queue [list $next $next_stage]
          }
        }
      } elseif {$kind eq "flop" && $pin eq "SI"} {
        continue
      } elseif {$kind eq "gate" && $pin eq "ENA"} {
        dict lappend result gates [list [$inst getName] $stage]
      } else {
        dict lappend result faults "reaches $kind pin [display_name $inst]/$pin after $stage flops"
      }
    }
  }
  return $result
}

# Sources of a net through logic: input ports, flops, constants, and other
# sequential cells or undriven nets as they are found
proc sources {net} {
  global cone_limit
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[dict size $seen] > $cone_limit} {
      lappend found [list fault "cone larger than $cone_limit nets"]
      break
    }
    set driven 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [list port [$bterm getName]]
        set driven 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driven 1
      set inst [$iterm getInst]
      set kind [data_kind [$inst getMaster]]
      if {$kind eq "logic"} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      } elseif {$kind eq "flop"} {
        lappend found [list flop $inst]
      } else {
        lappend found [list $kind [$inst getName]]
      }
    }
    if {!$driven} {
      lappend found [list fault "undriven net [$net getName]"]
    }
  }
  return [lsort -unique $found]
}

proc describe_ports {ports} {
  set words {}
  foreach entry $ports {
    lassign $entry name stage
    lappend words "$name after $stage [expr {$stage == 1 ? "flop" : "flops"}]"
  }
  if {[llength $words] == 0} {
    return "no port"
  }
  return [join $words ", "]
}

# Instance names without the escapes of Verilog
proc display_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc describe {sources} {
  set words {}
  foreach source $sources {
    lassign $source kind object
    if {$kind eq "flop"} {
      lappend words "flop [display_name $object]"
    } else {
      lappend words "$kind [string map {\\ {}} $object]"
    }
  }
  if {[llength $words] == 0} {
    return nothing
  }
  return [join $words ", "]
}

# Backward chain of one output port: the flop that drives it, the flop that
# drives that flop's D, and the port that drives the first flop's D. Returns
# {first_flop second_flop faults}.
proc backward {out_name in_name} {
  set faults {}
  set bterm [[ord::get_db_block] findBTerm $out_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list "" "" [list "port $out_name missing or unconnected"]]
  }
  set chain {}
  set net [$bterm getNet]
  set load $out_name
  foreach stage {2 1} {
    set found [sources $net]
    if {[llength $found] != 1 || [lindex $found 0 0] ne "flop"} {
      lappend faults "$load is driven by [describe $found], not by one flop (stage $stage)"
      return [list "" "" $faults]
    }
    set flop [lindex $found 0 1]
    set chain [linsert $chain 0 $flop]
    set load "[display_name $flop]/D"
    set net [pin_net $flop D]
    if {$net eq ""} {
      lappend faults "$load is unconnected"
      return [list "" "" $faults]
    }
  }
  set found [sources $net]
  if {$found ne [list [list port $in_name]]} {
    lappend faults "$load is driven by [describe $found], not by $in_name alone (stage 1)"
  }
  return [list {*}$chain $faults]
}

proc describe_flops {stages} {
  set words {}
  dict for {stage flops} $stages {
    set names {}
    foreach flop $flops {
      lappend names [display_name $flop]
    }
    lappend words "stage $stage: [join $names {, }]"
  }
  return [join $words "; "]
}

# Clock of a bus flop: from clk, through exactly the clock gates expected
proc clock_faults {flop gate_count} {
  set net [pin_net $flop CLK]
  if {$net eq ""} {
    return [list "[display_name $flop]/CLK is unconnected"]
  }
  set clock_path [net_clock_path $net]
  set faults {}
  if {[dict get $clock_path root] ne "clk" || [dict get $clock_path inverters] % 2 != 0} {
    lappend faults "[display_name $flop] is clocked from [dict get $clock_path root] [dict get $clock_path stop]\
      with [dict get $clock_path inverters] inverters, not from clk"
  }
  if {[dict get $clock_path gates] != $gate_count} {
    lappend faults "[display_name $flop] has [dict get $clock_path gates] clock gates on its clock, not $gate_count"
  }
  return $faults
}

proc gate_of {flop} {
  set net [pin_net $flop CLK]
  if {$net eq ""} {
    return ""
  }
  return [lindex [dict get [net_clock_path $net] gate_names] 0]
}

proc station_of {flop} {
  return [lindex [split [display_name $flop] ./] 0]
}

# Valid
# The valid registers load every cycle, so their clocks have no gate.
set valid_faults {}
lassign [backward bru_out_valid bru_in_valid] valid_first valid_second faults
set valid_faults [concat $valid_faults $faults]
set valid_forward [forward bru_in_valid]
set valid_faults [concat $valid_faults [dict get $valid_forward faults]]
if {$valid_first ne ""} {
  foreach flop [list $valid_first $valid_second] {
    set valid_faults [concat $valid_faults [clock_faults $flop 0]]
  }
  if {[dict get $valid_forward flops 1] ne [list $valid_first] \
      || [dict get $valid_forward flops 2] ne [list $valid_second] \
      || [llength [dict get $valid_forward flops 3]] > 0} {
    lappend valid_faults "bru_in_valid enters flops [describe_flops [dict get $valid_forward flops]]"
  }
}
if {[dict get $valid_forward ports] ne [list [list bru_out_valid 2]]} {
  lappend valid_faults "bru_in_valid reaches [describe_ports [dict get $valid_forward ports]],\
    not bru_out_valid after 2 flops alone"
}

# Data
# Each data register is gated by the valid that it captures with: the first
# station's gate by bru_in_valid, the second's by the first valid register.
set data_faults [dict create]
set data_gates [dict create]
set stations [dict create 1 {} 2 {}]
for {set bit 0} {$bit < $bit_count} {incr bit} {
  set in_name "bru_in_data\[$bit\]"
  set out_name "bru_out_data\[$bit\]"
  lassign [backward $out_name $in_name] first second faults
  set data_forward [forward $in_name]
  set faults [concat $faults [dict get $data_forward faults]]
  if {[dict get $data_forward ports] ne [list [list $out_name 2]]} {
    lappend faults "$in_name reaches [describe_ports [dict get $data_forward ports]], not $out_name after 2 flops alone"
  }
  if {[llength [dict get $data_forward gates]] > 0} {
    lappend faults "$in_name reaches clock-gate enables [dict get $data_forward gates]"
  }
  if {$first ne ""} {
    if {[dict get $data_forward flops 1] ne [list $first] || [dict get $data_forward flops 2] ne [list $second] \
        || [llength [dict get $data_forward flops 3]] > 0} {
      lappend faults "$in_name enters flops [describe_flops [dict get $data_forward flops]]"
    }
    foreach flop [list $first $second] stage {1 2} expected [list [list port bru_in_valid] [list flop $valid_first]] {
      set faults [concat $faults [clock_faults $flop 1]]
      dict lappend stations $stage [station_of $flop]
      set gate [gate_of $flop]
      if {$gate eq ""} {
        continue
      }
      dict set data_gates $gate $stage
      set enable [pin_net [$block findInst $gate] ENA]
      set found [expr {$enable eq "" ? {} : [sources $enable]}]
      if {$valid_first eq "" || $found ne [list $expected]} {
        lappend faults "the stage-$stage gate $gate of $out_name is enabled by [describe $found],\
          not by [describe [list $expected]]"
      }
    }
  }
  if {[llength $faults] > 0} {
    dict set data_faults $bit $faults
  }
}

# The valid path reaches exactly the data registers' clock gates: the first
# station's from the port, the second's after one flop.
set expected_gates {}
dict for {gate stage} $data_gates {
  lappend expected_gates [list $gate [expr {$stage - 1}]]
}
if {[lsort [dict get $valid_forward gates]] ne [lsort $expected_gates]} {
  lappend valid_faults "bru_in_valid reaches clock-gate enables [lsort [dict get $valid_forward gates]],\
    not the data registers' gates [lsort $expected_gates]"
}

# Table
puts "Each bit of bru_in_data and bru_in_valid must reach its bru_out bit through exactly"
puts "two flops in series and nothing else: no other port, flop, latch, clock-gate enable"
puts "or macro, and no path with fewer or more flops. The scan path (SI pins, scan_out ports)"
puts "is left out. The flops are clocked from clk, the data flops through one clock gate"
puts "enabled by the valid they capture with, the valid flops without a gate."
puts "design: $path"
puts ""
puts [format "%-14s %5s %6s %-22s %-22s" bus bits failed "stage-1 flops in" "stage-2 flops in"]
set valid_stations [list [expr {$valid_first eq "" ? "-" : [station_of $valid_first]}] \
  [expr {$valid_second eq "" ? "-" : [station_of $valid_second]}]]
puts [format "%-14s %5d %6d %-22s %-22s" bru_in_valid 1 [expr {[llength $valid_faults] > 0}] {*}$valid_stations]
puts [format "%-14s %5d %6d %-22s %-22s" bru_in_data $bit_count [dict size $data_faults] \
  [join [lsort -unique [dict get $stations 1]] ,] [join [lsort -unique [dict get $stations 2]] ,]]
puts [format "clock gates of the data flops: %s" [string map {\\ {}} [join [lsort [dict keys $data_gates]] ", "]]]
puts ""

foreach fault [lrange $valid_faults 0 9] {
  puts "      bru_in_valid: [string map {\\ {}} $fault]"
}
set listed 0
dict for {bit faults} $data_faults {
  foreach fault $faults {
    if {$listed < 10} {
      puts "      bru_in_data\[$bit\]: [string map {\\ {}} $fault]"
    }
    incr listed
  }
}
if {$listed > 10} {
  puts "      ([expr {$listed - 10}] more faults)"
}

verdict [expr {[llength $valid_faults] == 0}] "bru_in_valid to bru_out_valid through exactly two flops on clk"
verdict [expr {[dict size $data_faults] == 0}] \
  "bru_in_data to bru_out_data through exactly two flops on clk, gated by the valid\
    ([expr {$bit_count - [dict size $data_faults]}] of $bit_count bits)"

finish through_bus
