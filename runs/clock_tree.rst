===========================
Clock tree runs of ibq
===========================

The clock tree stage (``flow/cts.tcl``) builds one tree for ``clk`` and one for ``ring_clk``
from the west-edge pins, gives each macro its own clock buffer on the register tree, delays
the SC registers on purpose, and repairs setup at SS and hold at FF on placement parasitics
with clock wires estimated on M5. The runs below decided its present form. Figures are at SS
unless a line says FF; "slack" is the worst setup slack of ``clk``.

First tree: clock gates on the head loop's loads
================================================

The first tree was built on the placement of commit a780ddf. Before any repair the worst
setup slack was -267.2 ps, at the enable of the mark halves' clock gates:

.. code-block:: text

   Startpoint: u_read_side.u_next_half.valid_reg
   Endpoint: u_read_side.u_head_half.clock_gate_0 (rising clock gating-check end-point)
     387.5   clock network delay (propagated)      launch, a register
     197.8   clock network delay (propagated)      capture, the gate's clock pin
     -59.9   library setup time
    -267.2   slack (VIOLATED)

A clock gate's enable is due before the gate's own clock edge, which comes one tree depth
(here about 190 ps) before the registers' edge. The mark halves' load enable is computed by the
head loop late in the cycle, so it cannot meet that. Synthesis now keeps multiplexers on the
mark halves' 234 flops instead of a gate (``flow/synth.tcl``, commit 8396b75). After the next
placement the worst slack before repair was -132.2 ps, at the head loop's own gate, whose
enable comes from ``slot_ready``; repair buffers that path.

The same first tree put the macros' clock pins on the leaves of the ungated register tree,
22 to 53 um away. Each macro clock pin loads 25 fF (as much as about fifty flops), and the
macros were clocked at 616 ps against about 290 ps for the registers. Each macro now has a
``BUFx8_ASAP7_75t_L`` of its own at its pin edge, fed from the net one level above the nearest
leaf of the ungated register tree.

Useful skew at the SC registers
===============================

After the tree the head loop's paths into the SC registers (slot offsets, lengths, tags, pass
mask) were the worst. Those registers' own paths into X1 have most of a cycle to spare, so the
stage puts two ``BUFx2_ASAP7_75t_L`` in front of their clock pins on each leaf net (226
registers on 24 leaf nets). With this, setup repair went from -132.2 ps to -18.3 ps in 743 s;
the run before, without it, was still at -49.6 ps after 510 iterations when it was stopped. The remaining
violations of that run lay on ``scan_en`` paths into SE pins, which the flow times (scan_en is
left free for hold repair) and the functional mode does not.

Hold repair
===========

At FF with a 15 ps margin, hold repair found 7,425 violating endpoints, inserted 11,956 buffers
and stopped at its buffer limit (RSZ-0060). An analysis of the tree without repair grouped the
violations: scan paths from one flop's QN to the next flop's SI (455 endpoints in the
compaction lanes, worst -73 ps; 128 in the head loop, worst -126 ps, where the delayed SC
registers capture from undelayed neighbours), inputs into registers clocked after the mean
arrival from which the port budgets count (256 IN register bits, worst -70 ps; 192 bits of the
east station, worst -51 ps), and the macros' write pins (about 15 endpoints per bit, worst
-35 ps). The stage now frees the kit's delay cells (``HB1xp67`` to ``HB4xp67``, barred by the
platform's ``*xp*`` pattern) for hold repair alone, repairs to a 10 ps margin, and allows
repair buffers up to 40% of the instances.

Result
======

``make cts THREADS=8`` on the scripts of this record:

.. code-block:: text

   Clock tree synthesis took 40 s.
   Found 766 endpoints with setup violations.
   Setup repair took 765 s.
   Found 4276 endpoints with hold violations.
   Inserted 8108 hold buffers.
   Hold repair took 159 s.

   worst setup slack clk            -1.2 ps
   worst hold  slack clk             7.4 ps
   worst setup slack ring_clk     2396.1 ps
   utilization                     54.6 %  (cells + macros)
   SLVT                             7.4 %

``checks/clock_skew.tcl`` on the same database (placement parasitics, slow corner):

.. code-block:: text

   clock     sinks       count    min ps   mean ps    max ps  range ps
   clk       registers    6303     304.9     330.3     354.9      50.0
   clk       macros         36     353.3     368.3     387.1      33.8
   clk       skewed        226     365.6     388.6     413.9      48.3
   ring_clk  registers     120     131.5     137.5     141.6      10.1
   FAIL  clk: macro clock pins 353.3 to 387.1 ps, at most 56.8 ps from the registers' mean 330.3 ps (at most 50 ps)

The registers' skew is 50 ps on ``clk`` and 10 ps on ``ring_clk``. The macros are clocked 23 to
57 ps after the registers' mean, over the check's bar of 50 ps: their buffers are fed from a net
that lies 20 to 50 um from them. The 8,108 hold cells are 12.5% of the instances and raised the
utilization from 50.2% to 54.6%.


Clock tree without useful skew, macros fed one level up
=======================================================

The whole sign-off run of commit 81a817c failed sign-off's clock checks on the SC registers:
their two ``BUFx2`` stages put them 84.1 ps after the port registers' mean (bar 62.5 ps, 5% of
the period) and gave 112 ps of clock slew at TT (bar 60 ps). The SC registers are port
registers, since ``slot_ready`` reaches their enable. The stage no longer delays them (commit
fe1d27c). Its setup repair, unbounded as before, then worked on 315 endpoints for 38 minutes
without printing a second progress line and was stopped. It is now bounded as at global route
(``-repair_tns 30 -max_iterations 600``).

``make cts THREADS=10`` on the placement of commit fe1d27c, with the bounded repair:

.. code-block:: text

   worst setup slack clk           -51.1 ps      TNS -1.83 ns
   worst hold  slack clk             7.5 ps
   clk       registers    6529     300.7     334.7     369.2      68.5   (checks/clock_skew.tcl)
   clk       macros         36     371.8     390.0     402.7      30.9
   FAIL  clk: macro clock pins 371.8 to 402.7 ps, at most 67.9 ps from the registers' mean 334.7 ps (at most 50 ps)

Each macro's clock buffer (``BUFx8``, 50 fF of clock pins) hung on the input net of the nearest
ungated leaf buffer, so the macro got one buffer's delay less than the registers but a heavier
load and a longer wire. The buffer now hangs on the net one level further up, the input of the
leaf buffer's driver (commit c8279eb). A scratch run of the tree alone first showed the macros
at 348.0 to 361.6 ps against a mean of 337.4 ps. ``make cts THREADS=10`` at commit c8279eb:

.. code-block:: text

   Found 312 endpoints with setup violations.     Setup repair took 993 s.
   Found 4225 endpoints with hold violations.     Inserted 3909 hold buffers.
   worst setup slack clk           -63.2 ps      TNS -3.77 ns
   worst hold  slack clk             7.5 ps
   utilization                     53.6 %  (cells + macros)
   clk       registers    6529     300.7     335.6     381.6      81.0
   clk       macros         36     349.0     355.8     361.3      12.3
   PASS  clk: macro clock pins 349.0 to 361.3 ps, at most 25.7 ps from the registers' mean 335.6 ps (at most 50 ps)

Without useful skew the SC paths keep their placement slack: the worst path, from
``head_mask[27]`` to ``sc_slot_brtag[45]``, misses by 63.2 ps on placement parasitics, against
-1.2 ps with the skew in the run of commit c3806b1. Hold repair inserted 3,909 cells, most on
scan paths between neighbouring flops.


Early branches delayed
======================

On the extracted parasitics of the release run (commit 854e435 to route) the worst setup path,
``head_mask[20]`` into ``sc_slot_len[25]``, lost 96 ps to the clock alone: its launch register
was clocked at 421.3 ps and its capture register at 325.2 ps. The head mask registers sit on
the ungated register tree, the SC registers on the head loop's clock gate. Grouping every
register of ``clk`` by the cell that drives its clock pin showed the cause (scratch scripts on
the clock-tree database of commit a3888ee and on the release run's final database):

.. code-block:: text

                                   clock-tree stage (placement)   final (extracted)
   ungated registers (483)         371.0 to 407.8, mean 386.4     397.1 to 500.2, mean 438.6
   head loop gate (152)            329.7 to 342.2, mean 335.5     371.2 to 386.7, mean 378.2
   slot 6 X2 gate (135)            325.6 to 340.7                 361.0 to 377.6
   bank 0 read gate (352)          373.9 to 390.3                 437.0 to 467.0

The tree builder put six ``BUFx16f`` delay buffers ahead of the ungated tree and still left
the gates' short branches up to 60 ps early. The ungated tree spans the width, and its routed
wires then added more: one of its branches (``clkbuf_2_1__f_clk_regs`` to
``clkbuf_leaf_6_clk_regs``, 61 fF) took 123.8 ps, so that the head mask registers on that leaf
were clocked at 500 ps.

``flow/clock_balance.tcl`` now delays the early branches after the tree is built. It takes the
90th percentile of the registers' arrivals as the target and, in rounds, puts one
``BUFx4_ASAP7_75t_L`` ahead of the highest cell of the tree whose sinks all arrive more than
10 ps before it. A clock gate whose whole branch is early is delayed at its own clock pin, which
also gives its enable more time. A first version that delayed every early leaf buffer instead
needed 467 buffers for the same spread and left the head loop gate's enable 126 ps short
before repair; the branch version needed 109 on the same database. The clock-tree stage calls
it on placement parasitics; the global-route stage calls it again on the global route's
parasitics, since the routed wires move the branches apart again.

The clock-tree stage of this record, run alone on the placement of commit a3888ee
(``flow/cts.tcl`` of the commit of this record, 6 threads, scratch build folder):

.. code-block:: text

   [INFO FLW-0091] Round 1: 6529 registers of clk from 326.7 to 408.5 ps, target 383.2 ps.
   [INFO FLW-0092] Round 1: 35 branches of clk delayed.
   [INFO FLW-0091] Round 4: 6529 registers of clk from 370.3 to 407.4 ps, target 383.2 ps.
   [INFO FLW-0093] 87 buffers put ahead of early branches of clk.
   [INFO FLW-0052] Setup repair took 1896 s.
   [INFO RSZ-0032] Inserted 3739 hold buffers.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - a3888ee
     - this record
   * - worst setup slack clk (ps)
     - -63.2
     - -15.5
   * - TNS clk (ns)
     - -3.77
     - -0.18
   * - worst hold slack (ps, FF)
     - 7.5
     - 7.6
   * - register skew, ``checks/clock_skew.tcl`` (ps)
     - 81.0 (300.7 to 381.6)
     - 39.4 (341.3 to 380.7)
   * - macros from the registers' mean (ps)
     - at most 25.7
     - at most 18.3
   * - hold buffers
     - 3,909
     - 3,739
   * - utilization
     - 53.6%
     - 53.5%

The setup repair ran its full 600 moves (1,896 s against 993 s) and stopped at -15.5 ps, with
the head loop's SC registers still the worst endpoints. The extracted figures are in the
routing record once the block is routed again.

The global-route stage then ran on that clock tree (``flow/grt.tcl`` of commit 8de8bd8 but
with a hold margin of 20 ps in place of 10, 8 threads, same scratch folder), with the branches
balanced again on the global route's parasitics and a slew and capacitance margin of 20% in
``repair_design``:

.. code-block:: text

   [INFO FLW-0052] Global route took 458 s.          (overflow 20: M2 6, M4 7, M6 7)
   [INFO FLW-0091] Round 1: 6529 registers of clk from 421.1 to 485.8 ps, target 462.6 ps.
   [INFO FLW-0091] Round 4: 6529 registers of clk from 447.0 to 487.6 ps, target 462.6 ps.
   [INFO FLW-0093] 149 buffers put ahead of early branches of clk.
   [INFO FLW-0052] Clock balancing took 1168 s.
   [INFO RSZ-0038] Inserted 483 buffers in 294 nets.  (300 slew violations with the margin)
   [INFO FLW-0052] Setup repair took 4744 s.
   [INFO RSZ-0046] Found 5034 endpoints with hold violations.

.. list-table:: Global-route stage, setup at SS on global-route parasitics
   :header-rows: 1

   * - 
     - commit 854e435 (release run)
     - this run
   * - before setup repair (ps, TNS ns)
     - -193.5, -18.90
     - -289.2, -16.81
   * - after 1,200 setup moves (ps, TNS ns)
     - -118.5, -10.45
     - -89.9, -6.43
   * - failing endpoints after repair
     - 251
     - 156
   * - global-route overflow
     - 36 before repair
     - 20 before repair

The balancing took the registers' spread on the global route from 65 to 41 ps. The worst
setup slack after repair gained 28.6 ps and the TNS 38%, less than at the clock-tree stage: a
scratch global route of the same clock tree without the stage's repairs gave -199.6 ps, on a
path whose clock still lost 75 ps (the head loop's gate had fallen behind the ungated tree
again) and whose data crossed a 45.7 fF net of the mark halves' fan-out in 256 ps. The
worse start before repair (-289.2 ps) is not yet explained; the balancing's buffers had no
global route until the repair's first rerouting, and the slew margin buffered 294 nets. Three
rounds of the balancing (5 to 7) added 7 buffers without moving the earliest register.

Hold repair with a 20 ps margin found 5,034 endpoints and had not finished its first pass
after 25 minutes; the run was stopped there and not routed. At 10 ps the stage found 27
endpoints in the release run, and the routed block's few hold misses are left to the ECO, now
that it routes (routing record, section ECO route and the extractor). The stage keeps 10 ps.


Balanced tree at global route
=============================

``make signoff THREADS=8`` at commit baf922b, in the build folder that held the balanced
tree's clock-tree checkpoint (the clock-tree stage itself is the run above), went through the
global-route stage with its committed hold margin of 10 ps. Up to the setup repair it repeated
the stopped run above exactly (the same rounds of balancing, 483 slew buffers, -289.2 ps before
and -89.9 ps after the setup repair, 156 failing endpoints), which shows the stage repeats at a
fixed thread count. Setup repair took 3,467 s this time.

.. code-block:: text

   [INFO RSZ-0046] Found 695 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 677 hold buffers.
   [INFO FLW-0052] Hold repair took 494 s.
   worst setup slack clk           -76.6 ps
   worst hold  slack clk            -2.3 ps
   tns max -4636.37
   worst setup slack, loop, back to its registers    -34.5 ps  u_read_side.u_head_loop.head_mask[13]_reg/D
   worst setup slack, SC stage                       -76.6 ps  u_read_side.u_head_loop.sc_slot_off[43]_reg/D

The figures are read after the legalization and the incremental global route of the moved
cells, on global-route parasitics. The overflow stayed at 20 (M2 6, M4 7, M6 7), and the
block holds 61,964 cells at 54.8% utilization. The loop and SC cones have the same extent as
in the release run: the tree does not change the placement. The detailed route of this run
is recorded in the routing record.


Setup repair with scan_en held
==============================

The setup repair of the clock-tree stage left ``scan_en`` free, so that the hold repair after it
would see the shift paths. Its worst endpoints were then paths from ``scan_en`` to the SE pins
(the first line of its table ended on ``u_ring_node.state[0]_reg/SE``), which neither mode
times, since each holds ``scan_en`` constant. The global-route stage already holds ``scan_en``
at 0 for its setup repair and frees it for the hold repair. The clock-tree stage now does the
same.

Both versions ran from the same placement (``make place THREADS=8`` at commit da6838e, which
repeated the placement of commit 486ec3d to the figure: +2.9 ps, overflow estimate 2,713), side
by side at 7 threads each:

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Endpoints at the repair's start
     - Repair time (s)
     - Cell area (um2)
   * - scan_en free (commit da6838e)
     - -40.2
     - -2.38
     - +3.8
     - 906
     - 146
     - 8,305.1
   * - scan_en held at 0 in the setup repair
     - -10.5
     - -0.07
     - +3.8
     - 210
     - 835
     - 8,303.9

Timing is at SS on the placement estimate at x1.3. The first row repeats the earlier clock-tree
run of commit 486ec3d exactly (-40.2 ps, -2.38 ns, +3.8 ps), which shows that the stage repeats
at a fixed thread count. The held version's worst endpoint after repair is
``u_read_side.u_head_loop.sc_slot_brtag[46]_reg/D``, an SC register.

The global route of commit 486ec3d (the earlier clock tree, scan_en free) reached an overflow of
196 (M2 51, M4 89, M6 54) and a wirelength of 916 mm in 749 s; its setup repair went from -165.7
to -31.5 ps (TNS -2.47 ns, 40 endpoints) in 1,200 moves and 5,079 s, with 481 hold endpoints
left for the hold repair, which had not finished when the machine stopped. Its overflow is ten
times that of the balanced tree's global route (20): the SC registers' region packs the window
band, and the detailed route will show whether that overflow clears. The global route of the
new clock tree has not yet run.


Late clock at the SC registers
==============================

On the route of commit 0a7db07, 76 of the 85 failing endpoints were SC registers of the head
loop, and their capture clock arrived 61.9 ps before the launching register's. The paths that the
SC registers start, into X1, had at least 356.9 ps of setup slack (routing record, section ECO
with hold repair only). Commit 6a94fae gives the clock balancing of the clock-tree and
global-route stages a target per register: the SC registers are planned 80 ps after the other
registers' target (the 90th percentile of their arrivals), and those that shared a leaf net with
other registers first get a leaf buffer of their own (commit 7b3fa84 repairs that split, which
had matched no pin in its first form). ``make cts THREADS=14`` at commit 7b3fa84, on the
placement of the same commit (new power grid, routing record):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Hold buffers
     - SC registers, mean after the other registers (ps)
   * - Clock tree (x1.3 estimate)
     - -0.3
     - -0.27
     - +5.9
     - 4,069
     - +76.2 (430.5 to 458.0 against a mean of 361.3, own clock-skew check)
   * - Global route, after repair
     - -72.3
     - -2.85
     - -20.0
     - 601
     -

The global route's worst path still ends at an SC register (``u_next_half.valid_reg`` to
``sc_slot_brtag[47]``). Its launching leaf had got two of the global-route stage's delay
buffers, 82 ps between them, and arrived at 489.8 ps, near the top of the other registers'
spread (406.2 to 497.9 ps at the slow corner's late arrival); the capture clock arrives at 440.4
ps with the early derate. The two clock paths share only the root buffer, so the 5% derates
take about 45 ps from them.

A larger offset was tried in a scratch worktree (not on main), each step at 6 threads on the
same placement:

.. list-table::
   :header-rows: 1

   * - Change
     - Clock-tree stage setup (ps)
     - Cause of the worst path
   * - SC registers 160 ps late
     - -96.6
     - a 117 ps hold delay cell on the ``slot_ready`` net behind its input buffer, which every
       clock gate's enable shares; the ungated SC registers (pass mask, slot valid bits) hold
       through a multiplexer that ``slot_ready`` selects
   * - and no delay above the head loop's clock gate
     - -117.2
     - the same hold cell (``slot_ready`` to X1's clock gate)
   * - 160 ps behind the gate, 60 ps for the ungated SC registers
     - -15.7
     - a 115 ps hold delay cell on the D pin of ``sc_slot_brtag[32]``, where the long path joins
       the short one
   * - and a hold repair that keeps 40 ps of setup slack
     - -3.1 (hold +7.6, 4,119 hold buffers)
     - ``slot_ready`` to the head loop's clock gate

The last version's global route (overflow 150) ended at -43.0 ps on the head loop's paths back
into the next half's mark registers, with hold at -41.3 ps on the same registers, which the
hold repair's setup margin had left; the SC stage stood at -29.9 ps. That was not routed: the
route of commit 7b3fa84 had already shown a gap of only 34 ps between the global route and the
extraction, and its ECO could delay the SC registers alone (routing record, section Grid at
10.8 um and the late SC clock).


Hold repair on the slot_ready trunk
===================================

The clock tree of commit 214af14 (leaf clusters at most 25 um across, the builder's own
choice being 50 um) ended its setup repair at -0.25 ps, and its hold repair (3,775 buffers,
4,468 endpoints from -121.9 ps) then left -123.4 ps:

.. code-block:: text

   Startpoint: slot_ready (input port clocked by clk)
   Endpoint: u_read_side.g_bank[0].u_byte_half.clock_gate_0 (rising clock gating-check end-point)
        1.1   15.9    2.2 1072.9 v slot_ready (in)
        0.9   10.0   23.9 1096.9 v input577/Y (BUFx2_ASAP7_75t_L)
        1.6   48.1  116.0 1212.8 v hold20927/Y (HB4xp67_ASAP7_75t_R)
        ...
                            -123.4   slack (VIOLATED)

The delay cell stands right after the port's buffer and serves both branches of
``slot_ready``: the stall's buffer tree, which reaches the SC registers (planned 80 ps late)
and every read-side clock gate's enable, and ``mchk_err``. The repair had no setup margin at
this stage. The clock-tree and global-route stages now repair hold with 20 ps of setup margin,
as the ECO does, and keep the repair off the nets from ``slot_ready`` to the stall's net
(six nets, ``input_trunk_nets`` in ``flow/clock_balance.tcl``), so that the delay goes on the
branches that need it (commit 076baee).

With that change the clock-tree stage of commit 076baee ends at +2.0 ps of setup and +6.9 ps
of hold on the calibrated estimate (3,777 hold buffers), against -0.3 and +5.9 ps for the tree
of commit 7b3fa84.


Hold repair keep-out on the stall net's branches
================================================

At commit 076baee the global-route stage's hold repair put a 126 ps HB4 two buffers behind the
stall gate (``u_compact._058_``), on a branch that also feeds the head loop's enable, and the
sign-off run read -7.5 ps through it. Two changes to the keep-out were tried on the placement
of commit d57d860 (the grid of the next section's run), each as a clock-tree stage at 14
threads:

.. list-table::
   :header-rows: 1

   * - Commit
     - Keep-out of the hold repair
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - 137f346, be02184
     - two logic cells deep, buffers and inverters not counted (87 to 91 nets); at be02184
       nets whose loads are all registers left free
     - -0.1
     - -18.5
     - hold, ``slot_ready`` through the stall gate and one buffer into the SC pass mask's AO32
       (``sc_pass_mask[32]``); ``mchk_err`` -3.2 ps
   * - 7474dde
     - the four nets to the first gates, 40 ps of setup margin
     - -9.2
     - +3.1
     - setup, a 143 ps HB4 on the stall gate's first buffer into the head loop's clock gate
       enable (``u_read_side.u_head_loop.clock_gate_0``)
   * - 8c868d3
     - as at commit 076baee (three cells, buffers counted, 20 ps margin)
     - -9.2
     - +3.1
     - the same path

Every run put in 443 hold buffers. The stall gate's first buffer drives both kinds of load:
the SC pass mask's multiplexers, whose registers are clocked about 80 ps late (useful skew) and
see ``slot_ready`` with no minimum input delay, and the head loop's clock-gate enable, which
takes the whole cycle. With that net kept off, the repair cannot pad the short branch, and the
pass mask's D pins themselves hold the long paths, so the repair's setup margin keeps it off
them too. With the net free, the repair splits its loads and the HB4 lands on the enable
branch as well. The setup margin did not stop it: at 40 ps it gave the same tree as at 20 ps.
The fix is in the structure of that net: its loads must be split by kind before the hold
repair, so that the short branch has a net of its own. A first try in a scratch worktree (not
committed, clock-tree stage at one thread on the same placement) gave every load of the stall
trunk that drives only a register's multiplexer a BUFx2 of its own, 23 buffers in all. It read
-128.5 ps (TNS -3.65 ns) and +3.1 ps of hold: the head loop's AND2 behind the stall gate drives
both the clock gate's enable and 65 pass-mask multiplexers, one BUFx2 took all 65 (414 ps of
slew), and the hold repair still put its HB4 ahead of the AND2. A split must therefore size
its buffers and be made at the AND2's output, where the enable and the multiplexers part. The
full flow of this session goes on from commit 8c868d3, the behaviour of commit 076baee.


Stall net split at the placement stage, commit fa28ccc
======================================================

The placement stage now splits the stall net by kind of load after its timing repair. It
reads the SC pass mask's 64 registers, takes the cell that drives each D pin, and follows each
of those multiplexers' inputs up through buffers to the first gate. The gate that reaches most
of them is the head loop's AND2 of the stall and the reset (``u_read_side.u_head_loop._02435_``,
63 of 64). In the buffer tree under that gate it finds the loads that reach a clock gate's
enable through inverters, and connects them to the gate's own output. Multiplexers that the
gate drives directly, beside such a load, get a BUFx4 of their own. The tree then drives the
multiplexers alone, and the hold repair can pad it without delaying the enable.

In the placement of commit fa28ccc the gate's tree had five nets, one inverter to the enable of
``u_read_side.u_head_loop.clock_gate_0`` moved to the gate, and six multiplexers on the gate's
own net got the BUFx4. Run by hand on the synthesized netlist and on the placement of commit
8c868d3, the same code found the same gate (59 of 64 in a tree of nine nets, and 63 of 64 in
three nets).

.. list-table:: Clock-tree stage, 14 threads
   :header-rows: 1

   * - Placement
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - Commit 8c868d3 (shared net, keep-out of commit 076baee)
     - -9.2
     - +3.1
     - 443
   * - Commit fa28ccc (split net, same keep-out)
     - +12.3
     - +7.3
     - 1,902

The hold repair started from -140.6 ps (``sc_slot_len[7]_reg/SI``) against -91.4 ps, and its
buffers took the same area (+4.0% against +4.1%) in smaller cells.
