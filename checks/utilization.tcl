# Utilization and outline of ibq against the plan

source [file dirname [info script]]/common.tcl

set start_path [required_input CHECK_START_DB "starting database"]
set final_path [optional_input CHECK_DB "final database"]

set planned_utilization 46.0
set utilization_tolerance 1.0
set planned_aspect 2.5
set aspect_tolerance 0.2
set planned_macros 18

# Areas and outline of one database
# Each database is read into a database object of its own, so that the
# starting and the final figures come from one run.
proc measure {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    cannot_run "$path cannot be read: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    cannot_run "$path holds no design"
  }
  set block [$chip getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  set figures [dict create path $path]
  dict set figures core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  dict set figures die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  dict set figures core_width [expr {[$core dx] / $dbu}]
  dict set figures core_height [expr {[$core dy] / $dbu}]
  dict set figures die_width [expr {[$die dx] / $dbu}]
  dict set figures die_height [expr {[$die dy] / $dbu}]
  foreach outline {core die} {
    set width [dict get $figures ${outline}_width]
    set height [dict get $figures ${outline}_height]
    if {$width <= 0 || $height <= 0} {
      cannot_run "$path has no $outline area"
    }
    dict set figures ${outline}_area [expr {$width * $height}]
    dict set figures ${outline}_aspect [expr {$width / $height}]
  }

  foreach role {cell macro physical} {
    dict set figures ${role}_area 0.0
    dict set figures ${role}_count 0
  }
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set role [master_role $master]
    if {$role eq "unknown"} {
      lappend unknown "[$master getName] ([$master getType])"
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict set figures ${role}_area [expr {[dict get $figures ${role}_area] + $area}]
    dict incr figures ${role}_count
  }
  if {[llength $unknown] > 0} {
    cannot_run "$path holds cells of no known class: [lrange [lsort -unique $unknown] 0 4]"
  }
  if {[dict get $figures cell_count] == 0} {
    cannot_run "$path holds no standard cell"
  }
  dict set figures utilization [expr {100.0 * ([dict get $figures cell_area] \
    + [dict get $figures macro_area]) / [dict get $figures core_area]}]

  odb::dbDatabase_destroy $database
  return $figures
}

set start [measure $start_path]
set columns [list $start]
set labels [list start]
if {$final_path ne ""} {
  set final [measure $final_path]
  lappend columns $final
  lappend labels final
}

# Table
puts "Utilization is (standard cells + macros) / core area, by master outline."
puts "Taps, fill, decaps, antenna cells and end caps are physical only and left out."
puts "start: $start_path"
if {$final_path ne ""} {
  puts "final: $final_path"
}
puts ""
set header [format "%-28s %18s" "" start]
if {$final_path ne ""} {
  append header [format " %18s" final]
}
puts $header
set rows {
  "core width x height (um)" {format "%.2f x %.2f" [dict get $f core_width] [dict get $f core_height]}
  "core area (um2)" {format "%.1f" [dict get $f core_area]}
  "core aspect" {format "%.2f" [dict get $f core_aspect]}
  "die width x height (um)" {format "%.2f x %.2f" [dict get $f die_width] [dict get $f die_height]}
  "die area (um2)" {format "%.1f" [dict get $f die_area]}
  "die aspect" {format "%.2f" [dict get $f die_aspect]}
  "standard cells (um2, count)" {format "%.1f, %d" [dict get $f cell_area] [dict get $f cell_count]}
  "macros (um2, count)" {format "%.1f, %d" [dict get $f macro_area] [dict get $f macro_count]}
  "left out (um2, count)" {format "%.1f, %d" [dict get $f physical_area] [dict get $f physical_count]}
  "utilization (%)" {format "%.2f" [dict get $f utilization]}
}
foreach {label expression} $rows {
  set line [format "%-28s" $label]
  foreach f $columns {
    append line [format " %18s" [eval $expression]]
  }
  puts $line
}
if {$final_path ne ""} {
  set growth [expr {[dict get $final utilization] - [dict get $start utilization]}]
  set cell_growth [expr {100.0 * ([dict get $final cell_area] / [dict get $start cell_area] - 1.0)}]
  puts [format "%-28s %18s %18s" "growth (points)" "" [format "%+.2f" $growth]]
  puts [format "%-28s %18s %18s" "standard-cell area growth (%)" "" [format "%+.1f" $cell_growth]]
}
puts ""

# Verdicts
set start_utilization [dict get $start utilization]
verdict [expr {abs($start_utilization - $planned_utilization) <= $utilization_tolerance}] \
  [format "starting utilization %.2f %% (planned %.0f %% +/- %.0f point)" \
    $start_utilization $planned_utilization $utilization_tolerance]
foreach f $columns label $labels {
  foreach outline {core die} {
    set aspect [dict get $f ${outline}_aspect]
    verdict [expr {abs($aspect - $planned_aspect) <= $aspect_tolerance}] \
      [format "%s %s aspect %.2f:1, wide east-west (planned %.1f:1 +/- %.1f)" \
        $label $outline $aspect $planned_aspect $aspect_tolerance]
  }
  verdict [expr {[dict get $f macro_count] == $planned_macros}] \
    "$label: [dict get $f macro_count] macros ($planned_macros planned)"
}
if {$final_path ne ""} {
  set same_outline [expr {[dict get $start core_box] eq [dict get $final core_box] \
    && [dict get $start die_box] eq [dict get $final die_box]}]
  verdict $same_outline "final core and die are those of the start (outline fixed)"
  puts [format "INFO  final utilization %.2f %%, %+.2f points over the start (no limit)" \
    [dict get $final utilization] $growth]
}

finish utilization
