# Share of SLVT cell instances in ibq against the specification's limit

source [file dirname [info script]]/common.tcl

set slvt_limit 28.0

set path [design_input]
set block [read_design $path]

# Count
# Macros are no standard cells, and taps, fill, decaps and end caps are
# physical only, so none of them counts.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set left_out 0
set macros 0
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch [master_role $master] {
    macro {
      incr macros
      continue
    }
    physical {
      incr left_out
      continue
    }
    unknown {
      lappend unparsed "$name ([$master getType])"
      continue
    }
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} {dict incr counts SLVT}
    {_ASAP7_75t_L$} {dict incr counts LVT}
    {_ASAP7_75t_R$} {dict incr counts RVT}
    default {lappend unparsed $name}
  }
}
if {[llength $unparsed] > 0} {
  cannot_run "[llength $unparsed] instances of no known flavour: [lrange [lsort -unique $unparsed] 0 4]"
}
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$total == 0} {
  cannot_run "$path holds no standard-cell instance"
}

# Table
puts "SLVT share = SLVT standard-cell instances / all standard-cell instances."
puts "Every instance counts once, whatever its size. Taps, fill, decaps and end caps"
puts "($left_out here) and macros ($macros here) are left out. SLVT cells end in _ASAP7_75t_SL."
puts "design: $path"
puts ""
puts [format "%-10s %10s %9s" flavour instances share]
foreach flavour {LVT RVT SLVT} {
  set count [dict get $counts $flavour]
  puts [format "%-10s %10d %8.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-10s %10d" total $total]
puts ""

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
verdict [expr {$share <= $slvt_limit}] [format "SLVT share %.2f %% of %d cell instances (at most %.0f %%)" \
  $share $total $slvt_limit]

finish slvt_share
