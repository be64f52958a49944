# Utilization and threshold flavours of the current design
# Utilization is the plan's: (standard cells + macros) / core area, where the
# standard cells exclude taps and fill. The figure with taps is signoff's.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set flavour_count [dict create LVT 0 RVT 0 SLVT 0 other 0]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  switch -regexp -matchvar match -- [$master getName] {
    {_ASAP7_75t_L$} {dict incr flavour_count LVT}
    {_ASAP7_75t_R$} {dict incr flavour_count RVT}
    {_ASAP7_75t_SL$} {dict incr flavour_count SLVT}
    default {dict incr flavour_count other}
  }
}

set util_report [open $util_report_file w]
puts $util_report [format "core area                 %10.1f um2" $core_area]
puts $util_report [format "standard cells            %10.1f um2 (%d instances)" $cell_area $cell_count]
puts $util_report [format "macros                    %10.1f um2" $macro_area]
puts $util_report [format "taps and fill             %10.1f um2" $physical_area]
puts $util_report [format "utilization               %10.1f %%  (cells + macros)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $util_report [format "utilization with taps     %10.1f %%" \
  [expr {100 * ($cell_area + $macro_area + $physical_area) / $core_area}]]
dict for {flavour count} $flavour_count {
  puts $util_report [format "%-25s %10d  %5.1f %%" $flavour $count [expr {100.0 * $count / max(1, $cell_count)}]]
}
close $util_report
puts [read [open $util_report_file]]
