# Starting database with an outline 30 um wider to the east, made from a good
# one of ibq. Utilization falls to about 40% and the aspect rises to about 2.8,
# so checks/utilization.tcl must fail on both.

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set widening [expr {30 * [$block getDbUnitsPerMicron]}]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widening}] [$die yMax]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $widening}] [$core yMax]]

write_db $::env(CASE_OUTPUT)
