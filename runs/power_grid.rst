==========================
Power grid over the macros
==========================

The whole sign-off run on the scripts of commit 81a817c gave a static drop of 4.19% on VSS (at
``g_bank[1].g_macro[6]``) and 2.57% on VDD, against the limit of 3%. Its IR input counts each
macro at 5.96 mW: the typical Liberty's 4.46 mW at the workload plus the 1.5 mW that the limits
add. The standard cells draw 29 mW of the 136 mW in all, so the macros set the drop.

Diagnosis
=========

The drop was studied on the power grid alone, with each of the 18 macros at 5.96 mW, nothing on
the standard cells, the kit's layer resistances as the sign-off run sets them, and the M9 pins
as the sources. This load on the first grid gave 4.47% on VSS and 2.38% on VDD, close to the
sign-off run's figures, so it serves to compare grids. The analysis (OpenROAD's PSM, as in the
sign-off run) joins each macro's current to one node of its supply pins near the middle of the
macro, on the M4 stripe of its rail.

A macro's current leaves its M4 stripes through three M5 straps per rail and runs along them to
the nearest M8 strap of the same rail. At the first grid's M8 pitch of 10.8 um per rail the M5
run dominates: halving the M8 pitch took VSS from 4.47% to 1.66%, while doubling the M5 straps
over the macros alone gave 3.43%. The first grid's M8 straps, 1.6 um wide, also made every via
stack from M5 to M8 carry M6 and M7 pads 1.6 um tall. The deck's largest M6 width is 0.64 um,
and the sign-off run's DRC found 164 M6.W.2 and 39 V7.M7.EN.1 markers at those stacks
(x = 62.95 and 68.35 um, the VSS straps nearest the west end of the macro block, in the 44
windows that it drew).

Grids compared
==============

Each row is one grid on the floorplan database of commit 6859fc5, with the macro load above
(a scratch copy of ``flow/pdn.tcl`` with the row's change, not committed). The M5 straps of the
core grid stay at 5.4 um in every row. M6 taken is the share of the M6 tracks under the M8
straps, where each stack's pads stand.

.. list-table::
   :header-rows: 1

   * - Grid
     - M8 (width / pitch, um)
     - M9 pitch (um)
     - M5 straps over a macro, per rail
     - VSS drop
     - VDD drop
     - M6 taken
   * - First grid (commit 81a817c)
     - 1.6 / 10.8
     - 21.6
     - 3
     - 4.47%
     - 2.38%
     - 30%
   * - Six M5 straps over each macro
     - 1.6 / 10.8
     - 21.6
     - 6
     - 3.43%
     - 1.81%
     - 30%
   * - M9 at half the pitch
     - 1.6 / 10.8
     - 10.8
     - 3
     - 2.84%
     - 1.64%
     - 30%
   * - M8 at half the pitch
     - 1.6 / 5.4
     - 21.6
     - 3
     - 1.66%
     - 1.52%
     - 59%
   * - M8 over the macros' middles
     - 1.6 / 17.28
     - 10.8
     - 3
     - 2.83%
     - 2.81%
     - 19%
   * - M8 0.8 um wide
     - 0.8 / 5.4
     - 10.8
     - 3
     - 1.63%
     - 1.55%
     - 30%
   * - M8 0.5 um wide
     - 0.5 / 5.4
     - 10.8
     - 3
     - 2.15%
     - 2.13%
     - 18.5%
   * - M8 0.5 um wide, M9 at 5.4 um (adopted)
     - 0.5 / 5.4
     - 5.4
     - 3
     - 1.70%
     - 1.61%
     - 18.5%
   * - As adopted, six M5 straps over each macro
     - 0.5 / 5.4
     - 5.4
     - 6
     - 1.01%
     - 0.96%
     - 18.5%

The adopted grid keeps M8 narrower than M6's largest width, so each stack's M6 and M7 pads are
legal, and it takes fewer M6 tracks than the first grid did. Six M5 straps over each macro would
lower the drop further, but they take twice the M5 over the macro block, where the chunk write
and the slots run north to south; they are not needed for the limit. The hand estimate of the
M5 run is in the specification, section Floorplan.

``flow/pdn.tcl`` of this landing builds the adopted grid. On its database the macro load gives
1.65% on VSS and 1.62% on VDD. The drop maps below come from ``runs/ir_map.tcl``, which runs this
analysis and saves OpenROAD's IR-drop heat map of VSS (each picture has its own scale):
``ir_grid_old.png`` on the first grid, ``ir_grid_new.png`` on the adopted one (both scaled to
900 pixels with ImageMagick).


Core straps at 10.8 um
======================

Commit 6a94fae put the core grid's M5 straps at 10.8 um for each rail, to take the via stacks of
every second strap column off M2 to M4 and M6 to M7 (routing record, section Grid at 10.8 um
and the late SC clock). The macro grid's straps are unchanged, and the macro load of this study
gives the same drop as before (1.65% on VSS, 1.62% on VDD).

The sign-off run of commit 2d23ded, with the standard cells' power as well, failed: VSS 3.86%
(27.0 mV) and VDD 3.57% (25.0 mV), against 2.35% and 2.27% on the 5.4 um grid (sign-off
record). Every node over 21 mV lies within 1 um of (162.8, 54.5) um. There the rows of the
14 um channel between bank 1's macro columns 6 and 7 (x = 151.23 to 165.24 um) end at the
macro's west edge, and the only VSS strap over them stands at x = 154.5 um, 8 um of M1 from
the cells at the rows' east end, among them the macro's clock buffer. The macro-only study did
not load the channels' cells, so it could not show this. A grid for the next run must put a
strap of each rail within a few microns of both ends of every channel row, for example straps
along the macros' east and west edges from the macro grid with a halo that reaches into the
channels, while the rows outside the macro block keep the 10.8 um pitch.

Commit bf1c1d0 copies that channel's strap of each rail 5.4 um east, with its via stacks, as an
ECO step on the routed block. The sign-off run of that commit reads VDD 2.75% (19.2 mV, at
(127.4, 54.3) um) and VSS 2.52% (17.6 mV, at (127.5, 54.5) um), both in another channel's rows,
within the 3% limit. The fix belongs in ``flow/pdn.tcl`` for the next full run, for every
channel at once.


Channel straps in the grid
==========================

Commit 923af4b moves the fix into ``flow/pdn.tcl`` for every channel at once. After
``pdngen``, the stage finds the channels between neighbouring macro columns by query and the
straps of each rail that cross the macro block's height there. Where a channel's rows end more
than 4.5 um from the nearest strap, it copies the channel's own VSS and VDD strap column, with
its via stacks down to the rails and up to M8, to 3 um from the macro edge (clear of the
macros' M4 pins), and where two straps of a rail stand more than 9 um apart it adds one midway.
On the floorplan of the run of commit 214af14 the stage reports:

.. code-block:: text

   channel x = 72.662 to 86.670 um: VSS and VDD strap at x = 75.684 um, 547 vias
   channel x = 72.662 to 86.670 um: VSS and VDD strap at x = 83.364 um, 547 vias
   channel x = 125.042 to 139.050 um: VSS and VDD strap at x = 128.052 um, 547 vias
   channel x = 125.042 to 139.050 um: VSS and VDD strap at x = 135.732 um, 547 vias
   channel x = 151.232 to 165.240 um: VSS and VDD strap at x = 161.940 um, 547 vias

The channel at x = 98.85 to 112.86 um already had three straps of each rail. Every point of a
channel's rows now lies within 3.8 um of a strap of each rail (the widest gap, 7.4 um, is in
the channel at x = 151.2 to 165.2 um, fed from both sides), against 8.0 um (x = 165.2 um, the
failure of commit 2d23ded) and 5.7 um (x = 127.4 um, the worst spot of commit bf1c1d0) before.
The ECO no longer copies straps. A placement of the same netlist on this grid and on the grid
of commit bc1ea4f came out the same to the digit (placement record, section Head loop
placement spread), so the new straps did not move the cells.


Patches of the copied straps and the strap column over the write side
=====================================================================

The sign-off run of commit 076baee reported 26 M6.AUX.3 markers ("M6 may not bend") at the
copied straps. The grid generator builds each stack from M5 to M8 with a VIA56 whose M6 pad is
46 nm wide and 444 nm tall and a VIA67 whose M6 pad is 54 nm wide and 422 nm tall, and covers
the two with an M6 patch of 54 by 444 nm (shape type DRCFILL) in the same special wire.
``copy_strap_column`` copied the vias and not the patches, so each copied stack kept the union
of the two pads, which has four inner corners. The merged M6 of the routed GDS had 260 such
corners, all at the five copied columns, and none at the generator's own stacks. Commit
137f346 copies the M6 and M7 patches with the vias; on the floorplan of the next run every
copied stack carries its patch (35 more M6 patches on VDD and 31 on VSS).

Every detailed route of the 10.8 um grid left most of its violations on the core's strap column
at x = 89.7 um (VSS) and 89.9 um (VDD), in the north band and the compaction band (routing
record, section Route of commit 076baee). The same commit takes that column's stacks to the
rails (vias from M1 to M5 and the pads on M2 to M4) off every row outside the macro block. The
column keeps its M5 straps and its stacks to M8, and the rails there are fed from the straps
10.8 um to each side.

The drop was judged before the clock tree with the sign-off run's own analysis: its script for
each rail (the kit's layer resistances, the M9 straps as sources, 0.7 V) on the placed block,
with each cell's power taken by name from the sign-off run of commit 076baee. Cells that the
placement repair named anew get no power in this estimate, so it reads a little low.

.. list-table::
   :header-rows: 1

   * - Grid, placed block
     - VSS
     - VDD
     - Worst spot
   * - Sign-off run of commit 076baee (its own power), for scale
     - 2.76%
     - 2.25%
     - (101.3, 71.8) um on VSS, at the macro block's north edge
   * - Column's rail stacks off every row outside the macro block (137f346)
     - 2.78%
     - 3.31%
     - (90.5, 2.4) um, the output band under the column
   * - The output band keeps them (d57d860)
     - 2.25%
     - 1.98%
     - (90.1, 88.0) um, the north band under the column

Slot 3's output registers and port buffers stand in the lowest 6 um of the core under that
column (y = 2.2 to 7.8 um at x = 80 to 100 um), so commit d57d860 keeps the column's stacks in
those rows. The sign-off run of the full flow judges the drop with the final block's power.


Core straps at a third of the macro pairs' pitch, commit 4e45e45
================================================================

The sign-off run of commit 8c868d3 read 3.81% of drop on VDD and 3.42% on VSS, both in the
north band under the strap column x = 89.7 um, whose stacks to the rails had been taken off
every row outside the macro block and the output band. The drop map of that run shows the same
column near the limit in the compaction band (3.77% on VDD at y = 8.4 um). Its route, on the
other hand, left its violations at the next columns that stand inside a macro pair, x = 68.1
and 143.7 um (runs/routing.rst). A column at 10.8 um falls wherever that pitch puts it, and four
of the twenty fell 1.5 to 4.6 um inside a pair, in the path of one macro's write data.

The macro pairs stand at 26.19 um, and each pair has its pins on its two outer edges: the
write data from the pins above a pair turn west or east from its centre line, and its read
data leave it the same way. The grid script now reads the pairs' centres from the placed
macros and sets the core's M5 pitch to a third of theirs, 8.73 um, with the offset (3.205 um)
that centres one VSS and VDD column on each pair. Each 14 um channel gets two columns, 2.6 um
from its macro edges, so no channel needs a copied strap, and every column keeps its stacks to
the rails. The rails now run at most 8.73 um between straps, against 10.8 um before and 21.6 um
under the bare column.

.. list-table:: Drop on the placed block, sign-off's own analysis with the cells' power of the
   sign-off run of commit 8c868d3 by name (cells that the repair named anew draw nothing)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst spot
   * - Column without stacks (sign-off run of commit 8c868d3, its own power)
     - 3.81%
     - 3.42%
     - (90.2, 87.2) um, north band under the column
   * - 8.73 um, centred on the pairs (grid of commit 4e45e45, placement of commit fa28ccc)
     - 1.52%
     - 1.55%
     - (168.3, 64.7) um on VDD and (122.0, 63.9) um on VSS, over macros 7 and 4 of bank 0

The core grid has 25 columns of each rail against 20, so the estimate of the placement's
global route lost 8,456 of 2.85 million track resources (0.3%), and its overflow estimate read
1,905 against 1,504 on the placement of commit ee09a54 (1,959 at commit 076baee).

The sign-off runs of commits 70436ae and f77ef44 read 1.66% on the routed block with its own
power (11.6 mV), against 3.81% at commit 8c868d3 and 2.42% for the release's grid.
