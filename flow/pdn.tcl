# Power grid of ibq: M1 rails, M5 straps, M8 and M9 mesh fed on M9

source [file dirname [info script]]/platform.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M1 rails have no M2 followpins, unlike the platform's own grid: the via
# stacks from the M5 straps reach M1 through small M2 pads, and the rails carry
# microamperes over 5.4 um at most. M2 keeps the track over each rail.
# Each M5 strap's stacks down to the rails put pads on M2 to M4 at every
# rail of its net, and those to M8 put pads on M6 and M7. At a 5.4 um M5 pitch
# the route of commit 0a7db07 left its shorts at three of those columns (x =
# 89.76, 95.16 and 149.16 um) in its densest spots, so the core's M5 straps
# stand at 10.8 um. The rails' own drop over 5.4 um is below 1 mV.
# M8 straps are 0.5 um wide, so that the M6 and M7 pads of each stack from M5
# stay under M6's largest width (0.64 um). At a 5.4 um pitch they cut the M5
# runs from the macros' pins, which set the drop, to half, and the M9 straps,
# the block's supply pins, stand at the same pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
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

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Straps over each macro: M5 wires of the rail within the macro's width that
# cross at least three quarters of its height (pdngen trims them to the pins)
set block [ord::get_db_block]
set report [open $build_dir/pdn.rpt w]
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
