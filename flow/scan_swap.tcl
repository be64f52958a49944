# Scan flops for ibq: every plain flop becomes the scan flop of its size and flavour

source [file dirname [info script]]/platform.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# The platform's scan_replace crashes on ASAP7, so each flop is rebuilt in odb
# under its own name. SDFHx1 to SDFHx3 have the pins CLK, D and QN of DFFHQNx1
# to DFFHQNx3, and SE and SI besides.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 30 "Port scan_en has no net."
}

# Scan inputs hold a tie-low until the chains are stitched after placement
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped [dict create]
foreach inst [$block getInsts] {
  set plain_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $plain_name -> size flavour]} {
    continue
  }
  set scan_name SDFHx${size}_ASAP7_75t_$flavour
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 31 "No scan flop $scan_name for [$inst getName]."
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
  dict incr swapped "$plain_name -> $scan_name"
}

global_connect

# Check: no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
    utl::warn FLW 32 "Flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin."
  }
}
if {$plain > 0} {
  utl::error FLW 33 "$plain flops are not scan flops."
}

set report [open $build_dir/scan_swap.rpt w]
dict for {swap count} $swapped {
  puts $report [format "%-50s %6d" $swap $count]
}
close $report
puts [read [open $build_dir/scan_swap.rpt]]

write_db $build_dir/scan.odb
