# Signal V1 keep-out round the power grid's V1 arrays
#
# The deck's V1 corner-to-corner spacing (V1.S.3, 30 nm) is not in the
# technology LEF, so the detailed router put signal VIA12 diagonally 27 nm
# from the last cut of the grid's three-cut arrays on the M1 rails (routing
# record, commit 0a7db07). Each array gets a V1 obstruction that reaches 30 nm
# past its cuts on every side, so that no signal cut comes within the rule's
# reach of a grid cut. The obstructions guide the router only: the final
# stage takes them off before it writes the database, the DEF and the GDS.

proc grid_v1_arrays {} {
  set block [ord::get_db_block]
  set arrays {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
        lassign [$box getViaXY] x y
        set cuts {}
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq "V1"} {
            lappend cuts [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
        lappend arrays $cuts
      }
    }
  }
  return $arrays
}

proc add_grid_v1_keepouts {margin_um} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach cuts [grid_v1_arrays] {
    if {[llength $cuts] == 0} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
    odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 110 "No V1 array of the power grid found."
  }
  utl::info FLW 111 "$count V1 keep-outs put round the grid's V1 arrays."
}

proc remove_grid_v1_keepouts {} {
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  utl::info FLW 112 "$count V1 keep-outs taken off."
}
