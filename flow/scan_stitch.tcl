# Scan chains of ibq, stitched by location after global placement
# Sourced by place.tcl on the placed design.

set block [ord::get_db_block]
set chain_limit 400

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Follows a net back through buffers, inverters and clock gates to a port or to
# another cell's output. Returns {port NAME} or {cell ITERM}.
proc trace_back {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      set through [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $through] getNet]
      continue
    }
    return [list cell $driver]
  }
  return [list none {}]
}

# A net left with its driver alone goes, with a tie or buffer that drives it,
# and so on back along the buffers
proc remove_idle_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIEHI|TIELO|BUF)} $master]} {
      return
    }
    set input NULL
    if {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Clock domain of a flop: the port at the root of its clock net, kept by net
set clock_roots [dict create]
proc clock_domain {inst} {
  global clock_roots
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $clock_roots $key]} {
    lassign [trace_back $net] kind what
    if {$kind ne "port"} {
      utl::error FLW 40 "Clock of [$inst getName] does not trace back to a port."
    }
    dict set clock_roots $key $what
  }
  return [dict get $clock_roots $key]
}

# A synchronizer's first stage: the stage1 register of ibq_sync or
# ibq_reset_sync by name, or by structure a flop that samples a flop of
# another domain or an asynchronous reset pin.
set asynchronous_ports {rst_n ring_rst_n}

proc first_stage {inst domain} {
  global asynchronous_ports
  set name [string map {\\ {}} [$inst getName]]
  if {[string match *sync*.stage1* $name]} {
    return 1
  }
  lassign [trace_back [[$inst findITerm D] getNet]] kind what
  if {$kind eq "port"} {
    return [expr {$what in $asynchronous_ports}]
  }
  if {$kind eq "cell"} {
    set source [$what getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
      return [expr {[clock_domain $source] ne $domain}]
    }
  }
  return 0
}

# Flops by clock domain
set flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  dict lappend flops $domain $inst
  if {[first_stage $inst $domain]} {
    dict set first_stages [$inst getName] 1
  }
}

# Chains: at least one per domain, the rest shared by flop count
set chain_count [llength [get_ports scan_in*]]
set flop_count 0
dict for {domain members} $flops {
  incr flop_count [llength $members]
}
set chains_of [dict create]
set spare $chain_count
dict for {domain members} $flops {
  set need [expr {max(1, int(ceil([llength $members] / double($chain_limit))))}]
  dict set chains_of $domain $need
  incr spare -$need
}
while {$spare > 0} {
  set longest ""
  set longest_length 0
  dict for {domain members} $flops {
    set length [expr {double([llength $members]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr spare -1
}
if {$spare < 0} {
  utl::error FLW 41 "$flop_count flops need more than $chain_count chains of $chain_limit."
}

# Each domain's flops are cut into horizontal bands of equal count, one chain
# a band. A chain runs east along the upper half of its band and back west
# along the lower half, so both its ends lie near the scan pins on the west.
set chains {}
dict for {domain members} $flops {
  set records {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend records [list $inst [$box xMin] [$box yMin]]
  }
  set sorted [lsort -integer -index 2 [lsort -integer -index 1 $records]]
  set count [dict get $chains_of $domain]
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set band [lrange $sorted $first $last]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set order [lmap record [concat $upper $lower] {lindex $record 0}]
    lappend chains [list $domain $order [lindex $band 0 2]]
  }
}

# No chain ends on a synchronizer's first stage
set fixed {}
foreach chain $chains {
  lassign $chain domain order
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [dict exists $first_stages [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {[dict exists $first_stages [[lindex $order $end] getName]]} {
    utl::error FLW 42 "A chain of $domain holds only synchronizer first stages."
  }
  set last_flop [lindex $order $end]
  set order [concat [lreplace $order $end $end] [list $last_flop]]
  lappend fixed [list $domain $order [lindex $chain 2]]
}

# Scan ports by domain: the domains in order of name take consecutive port
# numbers (clk scan_in[0] up, ring_clk the last), so the constraints can name a
# domain's ports. Within a domain, chains in order of height meet the pins in
# order of height.
set chains {}
set ports {}
set next_port 0
foreach domain [lsort [dict keys $flops]] {
  set domain_chains {}
  foreach chain $fixed {
    if {[lindex $chain 0] eq $domain} {
      lappend domain_chains $chain
    }
  }
  set domain_ports {}
  foreach chain $domain_chains {
    set box [[lindex [[$block findBTerm "scan_in\[$next_port\]"] getBPins] 0] getBBox]
    lappend domain_ports [list $next_port [$box yMin]]
    incr next_port
  }
  lappend chains {*}[lsort -integer -index 2 $domain_chains]
  lappend ports {*}[lsort -integer -index 1 $domain_ports]
}

# Stitch
set tie_net [$block findNet scan_tie_low]
set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
puts $report "Synchronizer first stages, never last in a chain:"
foreach name [lsort -dictionary [dict keys $first_stages]] {
  puts $report "  $name"
}
puts $report [format "%-6s %-10s %6s  %-40s %s" chain domain flops first last]
foreach chain $chains port $ports {
  lassign $chain domain order height
  set index [lindex $port 0]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set previous [$scan_in getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $qn connect $previous
    }
  }

  # The scan output leaves its tie and takes the last flop's output
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_idle_driver $old_net

  puts $report [format "%-6d %-10s %6d  %-40s %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# The scan tie is left without loads
if {[llength [$tie_net getITerms]] > 1} {
  utl::error FLW 43 "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied low."
}
remove_idle_driver $tie_net

# Check: walk each chain from its scan input to its scan output
set walked 0
for {set i 0} {$i < $chain_count} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set scan_inputs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $iterm
      }
    }
    if {[llength $scan_inputs] == 0} {
      break
    }
    if {[llength $scan_inputs] > 1} {
      utl::error FLW 45 "Net [$net getName] feeds [llength $scan_inputs] scan inputs."
    }
    set inst [[lindex $scan_inputs 0] getInst]
    lappend domains [clock_domain $inst]
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$i\]"] < 0} {
    utl::error FLW 46 "Chain $i does not end at scan_out\[$i\]."
  }
  if {$length == 0 || $length > $chain_limit || [llength [lsort -unique $domains]] != 1} {
    utl::error FLW 47 "Chain $i has $length flops in the domains [lsort -unique $domains]."
  }
  if {[dict exists $first_stages $last]} {
    utl::error FLW 48 "Chain $i ends on the synchronizer stage $last."
  }
  incr walked $length
}
if {$walked != $flop_count} {
  utl::error FLW 49 "The chains hold $walked of $flop_count flops."
}

utl::info FLW 44 "Stitched $flop_count flops into [llength $chains] chains of at most $chain_limit."
