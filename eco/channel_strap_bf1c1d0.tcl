# Second strap column of each rail in one macro channel (ECO of the routed block)
#
# Ran inside flow/eco.tcl of commit bf1c1d0, after the hold repair and ahead of
# the incremental global route, on the routed block of that commit. It needs
# the session's $block. Commit 923af4b put strap columns in every macro channel
# in the power grid stage, and the grid of commit 4e45e45 (a third of the
# macro pairs' pitch) replaced both, so no current layout needs it. It is not
# part of the build or of CI. To run it again: check out commit bf1c1d0 and
# run make eco (sign-off record, section Channel straps by ECO).
# Power straps in one macro channel
# The sign-off run of commit 2d23ded read 3.86% of drop on VSS and 3.57% on
# VDD (limit 3%) at the east end of the rows in the channel between bank 1's
# macro columns 6 and 7, 8 um of M1 from the channel's only strap of each
# rail; the next worst spot read 2.5%. Each rail's strap column there, with
# its via stacks down to the rails and up to M8, is copied 5.4 um east over
# the macro block's height, where the grid of 5.4 um had a strap. The router
# moves the signal wires that the new shapes meet, and signal V1 keeps 30 nm
# from the new V1 arrays, as from the others (flow/grid_keepout.tcl).
set channel_x0 [expr {round(151.3 * [$block getDbUnitsPerMicron])}]
set channel_x1 [expr {round(165.2 * [$block getDbUnitsPerMicron])}]
set channel_y0 [expr {round(38.88 * [$block getDbUnitsPerMicron])}]
set channel_y1 [expr {round(72.96 * [$block getDbUnitsPerMicron])}]
set shift [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set v1_layer [[ord::get_db_tech] findLayer V1]
set keepout [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] > $channel_x0
          && [$box xMax] < $channel_x1 && [$box getDY] > $channel_y1 - $channel_y0} {
        set strap [list $swire $box]
      }
    }
  }
  if {$strap eq {}} {
    utl::error FLW 117 "No $net_name strap in the channel at x = 151.3 to 165.2 um."
  }
  lassign $strap swire strap_box
  set strap_x0 [$strap_box xMin]
  set strap_x1 [$strap_box xMax]
  set copied 0
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      if {$x < $strap_x0 || $x > $strap_x1 || $y < $channel_y0 || $y > $channel_y1} {
        continue
      }
      set via [$box getBlockVia]
      odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
      if {[[$via getBottomLayer] getName] eq "M1"} {
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq "V1"} {
            lappend cuts($net_name,$y) [list [expr {$x + $shift + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + $shift + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
      }
      incr copied
    }
  }
  foreach key [array names cuts $net_name,*] {
    set cut_boxes $cuts($key)
    odb::dbObstruction_create $block $v1_layer \
      [expr {[tcl::mathfunc::min {*}[lmap cut $cut_boxes {lindex $cut 0}]] - $keepout}] \
      [expr {[tcl::mathfunc::min {*}[lmap cut $cut_boxes {lindex $cut 1}]] - $keepout}] \
      [expr {[tcl::mathfunc::max {*}[lmap cut $cut_boxes {lindex $cut 2}]] + $keepout}] \
      [expr {[tcl::mathfunc::max {*}[lmap cut $cut_boxes {lindex $cut 3}]] + $keepout}]
  }
  odb::dbSBox_create $swire [$strap_box getTechLayer] [expr {$strap_x0 + $shift}] $channel_y0 \
    [expr {$strap_x1 + $shift}] $channel_y1 STRIPE
  utl::info FLW 118 [format "%s strap copied to x = %.3f um with %d vias." $net_name \
    [expr {double($strap_x0 + $shift) / [$block getDbUnitsPerMicron]}] $copied]
}

