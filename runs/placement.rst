===================================
Placement runs of the trial netlist
===================================

The runs before the slot lanes place the flat 36-byte-window netlist of ``make synth`` (47,878
cells with the 18 macros) on the designed floorplan: core 216.0 x 86.4 um, macro block 124.9 x 34.1 um at the centre,
46.0% starting utilization with the scan flops. Timing is at SS with ideal clocks, 5% OCV, 10%
on the macro and 40 ps of setup uncertainty, on placement parasitics. Overflow is the total of
the global-route estimate that ``flow/place.tcl`` runs after placement (five rip-up rounds, clock
nets left out).

First placement
===============

Scripts of commit 97d94e2, ``make place THREADS=4``.

.. code-block:: text

   worst setup slack clk           -92.2 ps
   worst setup slack ring_clk     2290.7 ps
   tns max -5290.99
   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        541099   339342     62.71%     1815
   M4        484826   283603     58.50%     2145
   M6        355403   192790     54.25%     2966
   M7        366411    27611      7.54%       26
   Total    2855137  1357066     47.53%     7040

Every violating endpoint lies in the head loop (OpenROAD's ``find_timing_paths`` on the placed
database of an identical run, grouped by start and end register):

.. code-block:: text

   count   worst (ps)  from -> to
      23    -92.2  u_head_loop.head_mask -> u_head_loop.sc_slot_len
      19    -88.1  u_head_loop.head_mask -> u_head_loop.sc_slot_off
       8    -70.2  u_head_half.end_mark  -> u_head_loop.sc_slot_off
       5    -55.3  u_head_loop.head_mask -> u_head_loop.head_mask
      32    -52.2  u_next_half.valid     -> u_head_loop.sc_slot_brtag
      10    -30.1  u_head_loop.head_mask -> u_head_half.last_mark

The loop itself (head back to head) misses by 55.3 ps, inside the 5% of the period (62.5 ps)
that placement is allowed before the tree. The SC registers' slot offsets and lengths miss by
up to 92 ps: their logic is the loop's end-mark count followed by a 64-wide encoder. The SC
registers were placed from x = 24 to 206 um, drawn towards the eight slot lanes, while the head
register sat at x = 80 to 103 um; the worst path carried a 106 ps wire.

The overflow is almost all on the horizontal layers. An earlier trial on a 32-byte netlist,
with M2 followpins over the M1 rails as the platform's own grid has them, reported a total
overflow of 195,804 with M2 at 97.9% usage. Removing the followpins gave M2 20% more tracks;
that trial also differed in netlist and placement settings, so the share of the change is not
known. A net analysis of that trial gave 349 mm of horizontal half-perimeter on the unnamed
combinational nets against 81 mm vertical: the compaction network's selection of each slot's
bytes from the whole 64-byte ring, with its gates spread between the sources, is the likely
cause.

Head loop held at the centre
============================

The registers that the loop writes (head, both mark halves, SC stage) were held to
an inclusive region of 70 x 20 um at the centre of the width, just below the macro block.
``make place THREADS=6`` on the scripts of commit 97d94e2 with that region added.

.. code-block:: text

   worst setup slack clk           -83.5 ps
   tns max -7439.15
   Total overflow 20964 (M2 6432, M4 6685, M6 7512)
   utilization 51.2 %, SLVT 11.0 %

The worst slack improved by 8.7 ps, but the total negative slack grew and the overflow tripled,
because the region packed more logic into the centre, where the heat map was already at 80 to
100%. The region was not kept. The SC paths need a shallower slot-offset and length logic in
the RTL, or a later clock at the SC registers after the tree (their paths into X1 have about
900 ps to spare before placement).

Repeat of the first placement
=============================

``make place THREADS=6`` at commit 7b29b9f, whose flow scripts are those of the first placement,
repeated its figures exactly: worst setup slack -92.2 ps on ``clk`` and
+2,290.7 ps on ``ring_clk``, total negative slack -5.29 ns, overflow 7,040 (M2 1,815, M4 2,145,
M6 2,966), utilization 50.6% (cells and macros over the core; 46.0% before placement), SLVT 7.5%
of 56,160 cells. ``make check-floorplan`` passes every target on this database, and
``signoff run signoff/ibq.toml --early build/ibq/place.odb`` gives PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passing.

The congestion heat map showed the centre of the width, from the macros to the south edge, at
80 to 100%, and the 50 um at each side at 40 to 60%.


Slot lanes and synthesis by module
==================================

To test the cause of the horizontal overflow, the compaction network of each slot was held to a
lane above its own south pins (an inclusive region of one eighth of the width), with the byte
halves in a band under the macro block. Flat synthesis leaves combinational cells without their
module's name, so these runs used a synthesis that maps each module on its own and flattens the
netlist afterwards, which keeps the instance path in every cell's name (47,006 cells and
7,590 um2, against 47,878 cells and 7,747 um2 flat; no logic is merged across modules). Each
configuration was placed once, from the scripts of commit 7b29b9f with the change stated;
figures as above.

.. code-block:: text

   run                                      overflow   M2/M4/M6             WNS (ps)   TNS (ps)
   flat, committed scripts                     7,128   1,830/2,131/3,053     -92.2     -5,291
   flat, max_phi_coef 1.04                     9,725   2,726/2,798/4,086    -152.9    -21,851
   by module, committed scripts           GPL-0307 (global placement diverged)
   by module, max_phi_coef 1.04                5,939   1,554/1,743/2,531     -41.8     -1,288
   by module, lanes and window band           10,106   2,576/2,822/4,537     -49.5     -2,995
   by module, lanes, max_phi_coef 1.04        10,979   2,923/3,194/4,658     -22.0       -442
   by module, lanes for X2 and OUT only       12,902   3,366/3,636/5,700    -102.3    -14,353
   by module, lanes and 4,608 trunk buffers   13,507   3,926/3,847/5,565      +5.8          0

The lanes did not lower the horizontal wire and raised the vertical wire by 11 to 27%, and the
compaction cells packed into each lane made the lanes and M6 hot, so every lane run overflowed
more than the free placement. The 195,804 of the earliest trial belongs to an older flow and
netlist; the flat run of the committed scripts is the baseline. Synthesis by module with the
placer's phi coefficient at 1.04 gave both the least overflow and the best slack, so both were
adopted: ``flow/synth.tcl`` now maps by module, and ``flow/place.tcl`` sets
``-max_phi_coef 1.04``. One placement per configuration leaves the ranking indicative: a 1%
change of that coefficient moved the flat run from 7,128 to 9,725 and its slack by 60 ps.

Placement of this landing
=========================

``make place THREADS=8`` at commit a780ddf: synthesis by module and ``-max_phi_coef 1.04``.
Synthesis gave 47,006 cells (7,590 um2 with the macros), so the floorplan stage sized a core of
212.1 x 86.4 um (aspect 2.46) for 46.0% with the scan flops.

.. code-block:: text

   worst setup slack clk           -41.8 ps
   worst setup slack ring_clk     2487.8 ps
   tns max -1288.46
   head loop back to the head      -14.9 ps
   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        525422   320443     60.99%     1498
   M4        471439   274506     58.23%     1741
   M6        348813   191016     54.76%     2618
   M7        359940    42828     11.90%       14
   Total    2788088  1361733     48.84%     5963
   utilization 51.4 % (cells and macros), SLVT 10.0 % of 57,500 cells

The worst path still runs from the head mask to an SC slot-length register, and it lies inside
the 5% of the period (62.5 ps) allowed before the tree.
On this database ``make check-floorplan`` passes every target, and ``make early`` gives PARTIAL
with lock, placement (taps), constrained, exceptions and sdc passing.

The worst path, from ``build/ibq/place_head_loop.rpt`` (delays in ps; buffers inserted by
repair left out):

.. code-block:: text

   u_head_loop.head_mask[21]_reg/QN      62.9    62.9   SDFHx1_L
   _15336_/Y   OR4x1_SL                 110.6   248.0   window mask
   _15338_/Y   OA211x2_SL               149.1   429.1
   _15768_/Y   OA222x2_R                 52.9   534.8   end-mark count, prefix stages
   _15769_/Y   AND2x2_R                  42.2   577.0
   _24076_/Y   OA222x2_R                 49.4   651.6
   _25312_/Y   AO21x1_R                  37.9   717.5
   _25313_/Y   AND4x1_SL                 23.2   740.7
   _25314_/Y   OA211x2_R                 60.9   801.6
   _25315_/Y   NAND3x1_R                 33.1   834.7
   _25509_/Y   NOR3x1_R                  24.7   933.8   slot k's end mark
   _28938_/Y   AND2x2_SL                 53.7  1014.1   length select, 64 wide
   _28947_/Y .. _28964_/Y  OR5, OR5, OR5, OR4       1227.8
   u_head_loop.sc_slot_len[26]_reg/D              1228.3   required 1186.5, slack -41.8

The end-mark count and the 64-wide selection of the length take two thirds of the path. The
loop's own worst path, back into ``head_mask``, has a slack of -14.9 ps. ``signoff run
signoff/ibq.toml --early build/ibq/synth.v`` on this synthesis gives PARTIAL with lock,
constrained, exceptions and sdc passing.

Pictures of the run of commit a780ddf were committed with it; they are now replaced by those of
the run of commit 8396b75 below. Pictures, scaled down with ImageMagick: ``floorplan.png`` (the floorplan stage),
``place.png`` (stations highlighted yellow, head-loop cells orange) and ``place_congestion.png``
(the estimate's routing congestion, blue 0% to red 100%). The heat map shows the same hot centre
as the flat runs.


Mark halves without clock gates, stations as fixed arrays
=========================================================

A trial clock tree on the placement above showed the mark halves' clock gates missing their
enable check by 267 ps (runs/clock_tree.rst), so synthesis now keeps multiplexers on the mark
halves (commit 8396b75). The first placement of that netlist stopped in global placement:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
   relative to minimum,and the HPWL has significantly worsened.
   Divergence occured in 1 regions.

The diverging group was a station's region (u_station_west at phi 1.04; u_station_east with
the regions widened to 16 um; the west one again at phi 1.03). The stations' flops and their
output inverters are now placed by the script as arrays in the same 12 um boxes, in the order
of their pins along the edge, and held fixed while the placer runs; they are released for
legalization and repair. ``make place THREADS=8`` at commit 8396b75:

.. code-block:: text

   worst setup slack clk           -48.8 ps
   worst setup slack ring_clk     2467.3 ps
   tns max -2298.53
   utilization                     50.2 %  (cells + macros)
   SLVT                            4689     8.4 %
   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        530697   277475     52.29%      546
   M4        475527   233853     49.18%      675
   M6        350674   157294     44.85%     1067
   Total    2810168  1163669     41.41%     2325

The new netlist gave a slightly larger core (213.4 x 86.4 um, 46.0%). The overflow of the
estimate fell from 5,963 to 2,325 and the total use of the layers from 48.8% to 41.4%. In the
picture the head loop now sits in the north band and the west channels, above and beside the
macro block, where the mark decode and the macros' read pins are, and the band under the
macros is less crowded. Which change moved it, the multiplexers or the fixed stations, was not
separated. The worst path still ends at the SC registers. The pictures ``floorplan.png``,
``place.png`` and ``place_congestion.png`` are this run's (``make place THREADS=8``, commit
8396b75, scaled to 900 pixels with ImageMagick).

Ten global-route rounds on this placement (not kept, ``global_route -congestion_iterations
10``) left an overflow of 1,626 with every layer's capacity reduced by 25%, and 217 with 15% on
the horizontal layers and 25% on the vertical ones; the flow's global route takes the latter
(``flow/grt_layers.tcl``). Fifty rounds on the earlier placement did not help: with 25% on every
layer the overflow grew from 5,963 after five rounds to 19,998 after fifty, and with 15% it
ended at 1,727 after 55 minutes.


Head loop in an east region (not kept)
======================================

On the placement above, the global route's worst path (runs/routing.rst) crosses the width
twice: from the mark halves at x = 176 um to loop logic at x = 20 um and back to the head mask
at x = 133 um. Of the loop's 13,926 cells, 6,241 lay west of x = 60 um and north of y = 40 um,
while its registers (head, both mark halves) sat between x = 127 and 189 um. The congestion map
shows the 50 um at the east end at 40 to 60%, against 80 to 100% at the centre.

A trial placed every cell of the loop and the mark halves (16,559 cells, 1,830 um2) in an
inclusive region of two boxes: the strip east of the macro block, from 13 um above the core's
south edge to its north edge, and the north band over the block's east 53 um (together
3,076 um2). This was a scratch copy of ``flow/place.tcl`` with the region added, run at four
threads; it is not committed. The placer took the region as the bounding box of its two boxes:

.. code-block:: text

   [INFO GPL-0014] Region name: u_head_loop.
   [INFO GPL-0015] Region area:                  6257.203 um^2
   [ERROR DPL-0017] cannot place instance u_read_side.u_head_loop._16815_.

Global placement spread the loop over 6,257 um2, part of it over the macros, and the
legalizer, which keeps to the two boxes, could not place the cells left outside them. A region
of one box that holds the loop at the east end takes the east station's input buffers, the
north pins of bytes 28 to 31 and the output registers of slot 7 away from their pins, since no
other cell may stand in a region. That trial was not run in this session.


Placement on the new power grid, and three trials of a compact loop
===================================================================

The power grid of commit cf94484 (power grid record) takes fewer M6 tracks and leaves the
placer's estimate less crowded. ``make place THREADS=4`` on the scripts of commit cf94484 (no
scan port buffers yet), and again at commit fe1d27c with the scan port buffers, gave:

.. code-block:: text

   worst setup slack clk              2.1 ps     (commit fe1d27c)
   tns max                            0.00
   Total overflow of the estimate       701      (M4 292, M6 196; 2,325 on the first grid)
   loop registers   267 cells    x 104.5 .. 174.6 um (10% to 90%), y 48.5 .. 74.1 um
   loop cone      15,025 cells   x  19.0 .. 179.3 um (10% to 90%), y 53.1 .. 83.0 um
   SC registers     226 cells    x  40.0 .. 179.3 um (10% to 90%), y  6.9 .. 46.0 um
   SC cone        20,784 cells   x  21.6 .. 174.4 um (10% to 90%), y 51.2 .. 82.8 um
   worst setup slack, loop back to its registers   8.9 ps;  SC stage 2.1 ps

The cones are those of ``flow/report_loop.tcl``: the combinational cells behind the data pins
of the loop's own registers (head and both mark halves) and of the SC registers, traced back to
the nearest register, macro or port. Both cones still span the width: the mark halves take
their marks from all nine macro columns, and the SC registers feed the eight slot lanes. On the
global route of the placer's estimate (five rounds, 25% of every layer kept back) and its
parasitics, with ideal clocks and no repair, the same placement gives a worst setup slack of
-198.8 ps and a TNS of -24.3 ns (a scratch session on a copy of ``build/ibq/place.odb``).

Three trials aimed at a compact loop, each a scratch copy of ``flow/place.tcl`` of commit
cf94484 with one change, at four threads (three for the last):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - The loop, the mark halves and their cones (16,559 cells, 1,830 um2) in one inclusive
       box over the centre of the macro block and the north band (x = 75 to 143 um,
       y = 38.88 to 88.56 um)
     - The legalizer stopped: ``[ERROR DPL-0017] cannot place instance
       u_read_side.u_head_half._1230_``. The placer counts the box's 3,378 um2 with the macros
       in it, and the free rows in it do not hold the cells.
   * - The same cells in one inclusive box in the window band at the centre (x = 58.9 to
       158.9 um, y = 8.9 to 38.88 um, 2,998 um2)
     - The loop is compact (cone x 66.6 to 152.7 um, y 5.5 to 39.0 um at 10% to 90%), but
       timing is far worse after placement: setup -130.5 ps (TNS -26.4 ns), the loop back to
       the head -112.5 ps. The loop reads the banks' descriptors and read state
       (``bank_first``, ``fresh``) in the same cycle, and the box takes it away from the macro
       block's centre column.
   * - Placement density 0.70 instead of 0.60
     - Setup -0.2 ps after placement, but -348.8 ps (TNS -88.1 ns) on the estimate's global
       route, and an overflow of 1,780 against 701. The cones are no narrower (loop cone x 28.4
       to 180.9 um).

None was kept. With the trials of the earlier sections (the loop's registers in a centre box,
and a two-box region east of the macro block), five placements have failed to make the loop
compact without a worse loop path or more overflow. The loop's reach across the width follows
from the RTL's structure: each of its 64 positions reads the marks of its own byte slice, and
the SC stage selects each slot's offset and length from all 64 positions in the same cycle.


Calibrated estimate and the loop's mapping
==========================================

Every placement above read its timing on the platform's wire values, and those read the
routed block 135 ps too well (routing record, section Estimate and extraction). From this
section on the placement stage estimates with the layer values times 1.3, which matches the
sign-off extraction of a routed block within 0.2 ns of TNS. The figures below are read by
``runs/rc_correlation.tcl`` (``RC_PLACE_DB``) on each placed database: ideal clocks, the
functional SDC (``scan_en`` and ``scan_mode`` held at 0), the placement estimate at the
platform's values and at 1.3 times them. Each run is ``flow/place.tcl`` at four threads from
the same floorplan, in a scratch folder.

.. list-table:: Placements judged on the calibrated estimate (SS, ideal clocks)
   :header-rows: 1

   * - Placement
     - Worst at x1.0 (ps)
     - Worst at x1.3 (ps)
     - TNS at x1.3 (ns)
     - Loop at x1.3 (ps)
     - Overflow
     - Utilization, SLVT
   * - Scripts of commit baf922b (``build/ibq/place.odb`` of the balanced-tree run)
     - +2.1
     - -123.0
     - -18.62
     - -84.2
     - 720
     - 50.2%, 6.3%
   * - Estimate x1.3 in placement and its repairs
     - -22.7
     - -125.3
     - -14.39
     - -83.4
     - 1,150
     - 51.3%, 9.2%
   * - The same, timing-driven net weights up to 5 (the placer's default is 1.9)
     - -22.7
     - -125.3
     - -14.39
     - -83.4
     - 1,150
     - 51.3%, 9.2%
   * - Estimate x1.3, the head loop's module mapped by ABC for 700 ps
     - -0.5
     - -109.6
     - -14.08
     - -47.3
     - 667
     - 50.7%, 12.1%
   * - The same, SC registers moved onto their drivers after global placement
     - -1.7
     - -128.8
     - -18.07
     - -49.3
     - 660
     - 50.7%, 10.9%
   * - Estimate x1.3, the loop's module mapped for 550 ps, SC registers moved
     - +44.7
     - -43.6
     - -1.66
     - +22.1
     - 686
     - 50.5%, 13.1%
   * - Estimate x1.3, the loop's module mapped for 550 ps (commit 5bb4254)
     - +50.8
     - -78.7
     - -2.28
     - +15.5
     - 657
     - 50.5%, 13.6%
   * - The same, SC registers held to a 70 x 9 um box at the centre of the window band
     - +77.8
     - -19.0
     - -0.37
     - -9.0
     - 2,882
     - 50.6%, 13.6%
   * - The same, SC registers held to the window band's full width (commit 486ec3d)
     - +77.9
     - +2.9
     - 0.00
     - +50.8
     - 2,713
     - 51.4%, 11.6%

The worst paths on the calibrated estimate (the second row) start at the next half's valid
bit and end at an SC register. Of the 1,311 ps of the worst one, about 200 ps are wire and
about 420 ps are the 14 buffers that repair put on long nets and large fanouts: the valid bit
reaches the window's 32 positions through three levels of buffers. The rest is the loop's
logic, which ABC had mapped to 955 ps at the common target of 1,000 ps by sizing it down to
use that target. At the 700 ps mapping the last gate of the worst path drives 28 fF of wire
(67 ps) to an SC register that the placer drew south towards the slot lanes.

What each trial showed:

- The calibrated estimate alone gives a placement that reads about the same on the calibrated
  estimate (-125.3 against -123.0 ps) with a quarter less TNS, at 430 more overflow. Its value
  is that the stage now sees the paths as the route will, so its repairs and the clock-tree
  stage's work on them.
- Raising the placer's timing-driven net weight to 5 changed nothing, to the digit: the
  placer's two timing-driven rounds came out identical, so the weight is not what limits it.
- Mapping the loop's module for delay (``flow/synth.tcl``): at a target of 700 ps ABC reached
  700.4 ps, and at 550 ps it reached 634.0 ps, its floor for this logic, with 14,791 gates in
  both and 1,562.2 um2 against 1,549.9 um2 at the common target. The netlist keeps 47,518
  cells. On the calibrated estimate the loop's own paths gained about 70 ps at 550 ps, and
  the TNS fell from -14.4 to -2.3 ns.
- Moving the SC registers onto their drivers after global placement left them in the south
  (y = 8.0 to 56.3 um from 10% to 90%, against 7.2 to 44.7 um), because the placer had already
  drawn the last gates of their paths there. It read 19 ps worse at the 700 ps mapping and
  35 ps better at 550 ps, which is within the spread of one placement against another, so it
  was not kept. A fixed place for those registers would have to be set before global
  placement.

- Holding the SC registers to the window band, under the macro block, before global
  placement is what moved them: at 10% to 90% they stand at y = 30.6 to 37.9 um, and the SC
  cone's last gates came with them. In a box of 70 um at the centre the worst path gained
  60 ps; over the band's full width, where each register can stand over its lane, it gained
  82 ps and no endpoint fails on the calibrated estimate. The price is congestion: the
  placement's global-route estimate (five rounds, clock nets left out) overflows by 2,713
  (M2 909, M4 884, M6 859) against 657 without the region. The congestion map is hotter
  through the centre of the width, around the lower half of the macro block and in the
  window band, while both ends stay at 40 to 60%.

The flow keeps the calibrated estimate, the loop's mapping for 550 ps and the SC registers in
the window band (commit 486ec3d; its placement is the last row, run with the commit's
scripts before the commit, which changed only comments and one message). The global route of
this placement must show that the overflow can be routed; its clock-tree and global-route
stages are in the runs table. The clock-tree stage of commit 5bb4254's placement ran
(-95.0 ps, TNS -6.91 ns, hold +1.4 ps on the calibrated estimate), and its global-route stage
was stopped for the region's.


Head loop placement spread
==========================

Two small RTL changes were tried for the sign-off misses of commit bf1c1d0 (the 74 SC
registers with a reset value as port registers, 136.8 ps after the port registers' mean, and
``slot_ready`` into the byte halves' error flags at -18.9 ps): both groups took their reset
value through D and loaded on the functional enable OR the reset, so that they shared the
clock gate of the registers beside them. The function stays the same, and the bench and the
four-state check passed. Synthesis gave 46,653 cells against 47,518 and 37 gates as before.

Placement then read far worse, and it moved just as far for a change that does not touch the
loop. Figures on the calibrated estimate, ideal clocks, from the stage's loop report
(``flow/report_loop.tcl``); the loop's own worst path is taken to D pins only where noted,
since ``scan_en`` is free in this stage and its SE paths show in the loop report.

.. list-table::
   :header-rows: 1

   * - Netlist and placement
     - Loop registers, x at 10% to 90% (um)
     - Loop's own paths (ps)
     - SC stage (ps)
   * - bc1ea4f (the placement of the sign-off run of bf1c1d0)
     - 130.9 to 191.2
     - +6.9
     - -15.2
   * - both groups on their gates (commit 923af4b)
     - 49.6 to 162.2
     - -42.0
     - -94.1
   * - the same with the grid of bc1ea4f, 4 threads
     - 49.6 to 162.2
     - -42.0
     - -94.1
   * - the same, loop registers in a box x = 130 to 190 um over the north band
     - 131.4 to 188.7
     - -76.3 (D)
     - -86.5
   * - the same, box x = 86 to 146 um over the north band
     - 89.1 to 144.7
     - -166.9 (D)
     - -166.3
   * - the same, box x = 86 to 146 um in the window band (y = 20 to 38.9 um)
     - 93.5 to 141.1
     - -76.4
     - -146.1
   * - the same, box x = 60.5 to 171.3 um in the window band
     - global placement diverged (GPL-0307)
     -
     -
   * - the same, SC clocks 80 ps late in the placer's timing
     - 49.6 to 182.4
     - -85.8
     - -119.0 (with the 80 ps)
   * - only the error flags on their gate, the head loop as at bc1ea4f
     - 104.4 to 191.5
     - not read
     - -131.4

The grid does not move the placement (second and third rows agree to the digit at 14 and 4
threads). Synthesis maps the changed head loop module to 13,982 gates and 669.6 ps, against
14,791 gates and 634.0 ps before, so the SC change also cost 36 ps of mapped delay; the error
flags' change leaves the loop's mapping as it was and still moves its SC stage from -15.2 to
-131.4 ps. The loop's cone of about 14,000 cells spans the whole width in every run
(16 to 198 um at 10% to 90%), and the timing-driven placer settles it differently for any
change of the netlist. Holding only the loop's 267 registers to a box makes it worse: the
cone stays spread and its paths grow.

Neither change is kept. The full flow runs on the netlist of commit bc1ea4f, whose placement
is the first row. The cause that these runs show is the loop's spread: until the loop's cone
stands in one compact place by construction, a placement that closes is a matter of where the
placer happens to put it, and any RTL change to the read side can undo it.

The loop's own logic, the cells that lie both behind a loop register's D pin and ahead of a
loop register's output, counts 13,186 cells in the placement of commit 214af14 (13,526 and
12,830 in the boxed trials above), and its middle half stands from x = 26.8 to 185.6 um (21.4
to 182.0 and 33.5 to 174.7 um in the trials). At about 1,400 um2 of cells it would fill a box
of some 60 x 40 um at 60% density. The window band under the macro block is 9 um tall and the
north band 14 um, and the write side shares the north band, so the floorplan has no compact
place for the loop at the centre of the width. That is the next floorplan question, ahead of
any further RTL change to the read side.


Placement of the descriptor-poison RTL, commit 78a9d89
=======================================================

Commit 78a9d89 mends two defects at the ports, and its head loop registers one more bit per
slot at SC: the bank of the chunk that holds the slot's end mark, for the descriptor poison at
X1. It was written as an OR over the upper half of each slot's end vector, which adds a load to
each of the 256 bits of the vectors that also feed the slots' lengths, branch flags and
offsets. A variant in a scratch worktree takes the same bit from the count of end marks at
position 32 instead (slot k ends in the next chunk when the head chunk holds fewer than k + 1
of the window's end marks, and slot 0 needs an end mark at all), which loads 8 signals with one
gate each. Both pass the bench (16 items).

.. list-table:: Synthesis and placement, calibrated estimate, ideal clocks (``make synth``,
   ``make place``, 14 threads; the variant in a scratch worktree)
   :header-rows: 1

   * - Netlist
     - Head loop mapped by ABC
     - Loop registers, x at 10% to 90% (um)
     - Loop's own paths (ps)
     - SC stage (ps)
     - TNS (ns)
   * - 4a032ec (synthesis only)
     - 14,791 gates, 634.0 ps
     - not placed
     -
     -
     -
   * - 78a9d89, end bank from the end vectors
     - 14,558 gates, 671.8 ps
     - 130.2 to 195.6
     - -83.5
     - -151.3
     - -15.44
   * - variant, end bank from the count at position 32
     - 14,836 gates, 639.3 ps
     - 45.4 to 175.0
     - -43.0
     - -71.8
     - -4.99

The placement's timing repair ended with 493 failing endpoints on commit 78a9d89 and 287 on
the variant. The earlier placements of this flow read +1.1 to +3.1 ps on the netlists before
the change (runs table). As the section above found, the placer settles the loop's cone
differently for any change of the read side's netlist, so the two rows differ by more than
the 32 ps of mapped delay between them.

The variant is the better loop logic on both counts and replaces the end-vector form on main.
After the clock tree (``make cts``, 4 threads) it read -10.0 ps and hold +6.5 ps, against
-117.7 ps and +5.9 ps for commit 78a9d89 at 14 threads. The global-route stage of commit
78a9d89 spent 4,271 s in its setup repair without converging (-143 to -184 ps over 1,200
iterations), and that run was stopped after the stage.

At the global route the two part less clearly. The stage's own lines:

.. code-block:: text

   78a9d89   Clock balanced: setup -181.9 ps, TNS -39.24 ns, hold -27.3 ps
             Repaired: setup -141.0 ps, TNS -10.85 ns, hold -7.9 ps
             Legalized and routed again: setup -134.7 ps, TNS -8.38 ns, hold -9.8 ps
   5115377   Clock balanced: setup -262.3 ps, TNS -72.32 ns, hold -40.2 ps
             Repaired: setup -99.0 ps, TNS -10.75 ns, hold 10.0 ps
             Legalized and routed again: setup -106.4 ps, TNS -12.61 ns, hold -5.1 ps

The overflow is 299 against 557. Both read far worse than the run of commit a6fd827 on the
netlist before the change (-54.4 ps, overflow 107). On 5115377 the step from the clock tree's
estimate to the balanced tree on global-route wires cost 252 ps, against 64 ps on 78a9d89, and the setup repair ran its 1,200
iterations in 3,997 s, ending at -84 ps before the hold repair took it to -99 ps. The worst
path (``runs/worst_setup_5115377_grt.txt``) runs from the head mask through the slot count into
``sc_slot_len[28]``, with a 144 ps stage behind a buffer that drives 33 fF. The build folder
of this run holds every stage through the global route for ``make route``.

Placement's routability on commit 5115377
=========================================

The route of commit 5115377 did not converge (routing record, section Route of commit
5115377): its global route overflowed by 557, most of it in the north band between x = 60 and
120 um, over the head loop's cone. Two placements in a scratch worktree, each from the
synthesis, floorplan, power grid and scan databases of that run and with one change to
``flow/place.tcl``, asked whether the placer's own settings could take the congestion out.
Both ran at 12 threads beside the route.

The committed placement's log shows that the placer's routability mode does nothing here.
Its estimate (RUDY) read a weighted congestion of 1.117 in the first routability round and
1.167 in the second, inflated cells by 0.95% and 1.30%, found no improvement, and went back to
its snapshot: ``Total routability artificial inflation: 0.00``. Its own estimate had 1.1% of
its tiles over, where the global route then overflowed.

- ``-routability_use_grt``, so that the placer judges congestion by the global router. The
  first routability round read 1.020 (205 tiles over) and inflated 0.68%. The placement then
  stopped on a floating-point exception in the timing-driven step's design repair
  (``rsz::RepairDesign::repairNetWire`` under ``gpl::TimingBase::executeTimingDriven``). Not
  usable in this version of OpenROAD.
- ``-density 0.54`` in place of 0.60: the standard cells take 46% of the core's free area, so
  0.54 still leaves the placer room while it caps the band's packing. This time the
  routability mode kept 5.00% of inflation. Worse on every figure:

.. list-table:: Placement of commit 5115377 at two target densities (``make place``; placement
   estimate of the global route, 5 congestion rounds)
   :header-rows: 1

   * - Density
     - HPWL after legalization (um)
     - Estimate's overflow
     - Setup (ps)
     - TNS (ns)
     - Loop registers, x at 10% to 90% (um)
   * - 0.60 (committed, 14 threads)
     - 570,420
     - 5,092
     - -71.8
     - -4.99
     - 45.4 to 175.0
   * - 0.54 (12 threads)
     - 630,060
     - 7,603
     - -164.5
     - -34.59
     - 106.5 to 207.6

The lower density spread the cone further (HPWL +10%) and raised the overflow. Neither change
is kept. Looser packing did not lower the congestion, so the next change to try is to the
floorplan (where the loop's cone may lie) or to the loop's logic, judged at the global route.


North band and window band
==========================

The global route of commit 5115377 overflowed by 557, almost all of it on the horizontal
layers at x = 60 to 120 um (section above, and routing record, section Route of commit
5115377). Seven placements of the same netlist asked which part of the floorplan crowds that
band. Each ran in a scratch folder from the synthesis of that run, with one change to
``flow/place.tcl`` or ``flow/floorplan.tcl`` (the floorplan, power grid and scan stages run
again where the floorplan changed). Each placed database then got a first global route in a
scratch session, with the global-route stage's layers, capacity adjustments and ten rounds,
and nets of more than 1,000 pins (the clocks before the tree) left out. That route is
shorter than the stage's own, but it orders the trials the way the stage would and takes ten
minutes.

.. list-table:: Placements of commit 5115377 (placement's own figures, calibrated estimate,
   ideal clocks; "first global route" is the scratch route on the placed database)
   :header-rows: 1

   * - Trial (threads)
     - Setup (ps)
     - TNS (ns)
     - Estimate's overflow
     - First global route's overflow
   * - as committed: north band 15.6 um, SC registers in the 9 um window band (14)
     - -71.8
     - -4.99
     - 5,092
     - 354
   * - SC box of 2.16 um at the foot of the window band (7)
     - -121.9
     - -23.59
     - 9,692
     - 1,016
   * - SC box of 2.16 um just below the macros' row cut (7)
     - -51.7
     - -2.04
     - 6,135
     - 606
   * - no SC region (5)
     - -182.4
     - -81.40
     - 988
     - 28
   * - north band 17.76 um, macro block 2.16 um lower, SC box as committed (5)
     - -99.8
     - -14.29
     - 3,597
     - 212
   * - both of the two rows above (5)
     - -127.0
     - -66.54
     - 924
     - 46
   * - north band 19.92 um, macro block 4.32 um lower, SC box the 4.68 um left under the
       block (5)
     - -167.5
     - -12.51
     - 3,201
     - 146

The SC region decides most of the overflow. Without it the first route overflows by 28, but
the placer then spreads the head loop's cone over the whole core: the worst SC path starts at
``u_next_half.valid_reg`` (x = 132 um), runs west to a gate at x = 5 um and y = 27 um and back
east to ``sc_slot_brtag[58]`` at x = 155 um, and 3,082 endpoints failed before the timing
repair (527 as committed). Taking rows from the region (the two 2.16 um boxes) does not help:
the freed rows fill with other logic and the overflow rises. The region therefore stays, and
the north band, where the loop's cone settles beside the write side, gets the rows instead.
The taller north band lowered the overflow at each step (354, 212, 146), with most of what
is left still in the north band over the centre pairs.

Two of these went on to the clock-tree stage (``flow/cts.tcl`` in the scratch folder), and
each clock-tree database got the same first global route:

.. list-table:: Clock-tree stage and first global route on its database
   :header-rows: 1

   * - Floorplan (threads)
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - First global route's overflow
   * - as committed (4)
     - -10.0
     - -0.02
     - +6.5
     - 643 (557 in the stage's own first route)
   * - north band 17.76 um (10)
     - -67.3
     - -8.48
     - +6.4
     - 360
   * - north band 19.92 um, window band 4.68 um (14)
     - -104.1
     - -5.20
     - -3.6 (3,859 hold buffers)
     - 283

The flow takes the last row: ``flow/floorplan.tcl`` asks for a north band of at least 18 um
(19.92 um on the row grid) and ``flow/place.tcl`` holds the SC registers to the 4.68 um under
the block. The compaction band keeps its height. The floorplan, power grid, scan, placement
and clock-tree databases of the build folder are those of the scratch run, whose scripts
differed from the committed ones in comments only. The overflow of 283 is still well above
the 107 of the last netlist that routed (commit a6fd827), and setup after the tree is 94 ps
worse than on the committed floorplan, so this is a step, not the end of the question. The
head loop's registers still span x = 103 to 177 um and its cone x = 21 to 197 um (10% to 90%).

``make grt THREADS=14`` then ran on that clock tree in the build folder (5,258 s, of which the
setup repair took 2,609 s). The stage's own lines, against those of the first floorplan
(section Placement of the descriptor-poison RTL):

.. code-block:: text

   c47b372   first global route: overflow 277 (M4 114, M6 88, M2 71)
             Clock balanced: setup -178.9 ps, TNS -36.48 ns, hold -35.3 ps
             Repaired: setup -21.1 ps, TNS -0.27 ns, hold 0.4 ps
             Legalized and routed again: setup -66.3 ps, TNS -5.36 ns, hold -0.5 ps
   5115377   first global route: overflow 557 (M6 281, M4 163, M2 87)
             Clock balanced: setup -262.3 ps, TNS -72.32 ns, hold -40.2 ps
             Repaired: setup -99.0 ps, TNS -10.75 ns, hold 10.0 ps
             Legalized and routed again: setup -106.4 ps, TNS -12.61 ns, hold -5.1 ps

The worst path at the stage's end (``runs/worst_setup_c47b372_grt.txt``) runs from
``head_mask[2]`` into ``u_head_half.start_mark[16]``: the loop's own path, whose capture clock
arrives 60 ps before its launch clock (395.5 against 455.5 ps). Of the 271 tracks of overflow
in the congestion report's boxes, 216 lie above y = 60 um between x = 60 and 150 um, over
the centre pairs.

Placement of the rule 3 RTL
===========================

Commit de55b61 adds one term to the SC descriptor flag of the head loop (the malformed slot of
rule 3 takes chunk h+1's descriptor error). ``make synth`` and ``make place THREADS=7`` ran on
it in the build folder, with the floorplan and placement scripts of commit c47b372 unchanged.

ABC mapped the head loop to 678.9 ps (639.3 ps at 5115377) with 14,015 gates (14,836). Its
worst path ends, as before, in a chain of OR4 and OR5 gates; the end point moved from a slot
length to a multiplexer of the SC registers. The netlist is 7,556.6 um2 (7,672.9 um2). The
placement reads better on every line:

.. list-table:: Placement's own figures (ideal clocks, SS), same floorplan
   :header-rows: 1

   * - Netlist (threads)
     - Setup (ps)
     - TNS (ns)
     - Estimate's overflow
     - Cells (um2)
     - Loop cone (cells)
   * - 5115377 (5)
     - -167.5
     - -12.51
     - 3,201
     - 7,818.7
     - 15,108
   * - de55b61 (7)
     - -0.5
     - -0.003
     - 1,431
     - 7,485.2
     - 13,190

The worst loop path back to its registers has +5.2 ps (-69.4 ps before) and the worst SC path
-0.2 ps (-167.5 ps). The estimate's overflow is 425 on M2, 496 on M4 and 485 on M6. The loop
registers lie at x = 134 to 181 um (10% to 90%; 103 to 177 um before), so the loop sits
further east, and its cone still spans most of the core (x = 16 to 196 um). The placement took
1,392 s. The added term is not on the loop's paths. The cause of the gain was not traced; the
map of the head loop has moved between netlists before (634.0 ps at 4a032ec, 671.8 ps at
78a9d89, 639.3 ps at 5115377), and the placement answers to the mapped structure more than to
ABC's own delay figure.

``make cts THREADS=14`` (597 s) and ``make grt THREADS=14`` (3,116 s) followed in the build
folder. The clock tree's report reads setup +5.2 ps and hold +3.1 ps (-104.1 and -3.6 ps on
5115377). The global-route stage's own lines:

.. code-block:: text

   de55b61   first global route: overflow 91 (M6 39, M4 38, M2 13, M7 1)
             Clock balanced: setup -114.8 ps, TNS -3.86 ns, hold -48.5 ps
             Repaired: setup 0.5 ps, TNS 0.00 ns, hold -3.7 ps
             Legalized and routed again: setup -7.0 ps, TNS -0.01 ns, hold -3.7 ps
   c47b372   first global route: overflow 277 (M4 114, M6 88, M2 71)
   (5115377) Legalized and routed again: setup -66.3 ps, TNS -5.36 ns, hold -0.5 ps

The overflow of 91 is below the 107 of the last netlist that routed (commit a6fd827). The setup
repair took 1,262 s (2,609 s on 5115377). The worst path at the stage's end
(``runs/worst_setup_de55b61_grt.txt``) runs from ``u_head_half.end_mark[14]`` through the
loop's end-mark logic into ``sc_slot_len[16]``, with launch and capture clocks within 0.2 ps
of each other (454.8 and 455.0 ps); its longest stage is a 154 ps AO32 into a long wire. The
worst loop path back to its registers has +17.7 ps. The cell area is 8,261.5 um2 (61,841
instances).
