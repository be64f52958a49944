======================
Whole sign-off run
======================

The first whole run of ``signoff run signoff/ibq.toml`` on the routed block, in both modes
(``func``, ``shift``) at SS, TT and FF. The flow scripts are those of commit 81a817c: the
detailed route of the repaired block (routing record), then ``flow/final.tcl`` (fill,
extraction, final database, netlist and DEF) and the GDS. ``make signoff THREADS=8`` built the
final stages and ran the project's own checks; its sign-off step stopped on a wrong argument,
and was run again as ``make signoff-run THREADS=12`` with the record flag of commit 4fcf1b6
(``--record``, which wrote ``runs/signoff.csv``). The whole run took 10 minutes at 12 threads. A final
database made by the same script from the same route in a scratch folder, run through the same
checks at three threads with the earlier pending list, gave the same figures in 25 minutes.

Verdict and checks
==================

.. code-block:: text

   SIGNOFF OPEN ibq (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is open under a row of ``signoff/pending``. The report's lines, cut at 160
characters, with the pending reasons and the run folder's paths left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 28 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  macros       7 of 7 items passed, 37 s
   PASS  size         2 of 2 items passed, 43 s
           note: the design has 43589 of the 100000 cells planned
   PASS  bench        15 of 15 items passed, 43 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 98 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    5 of 5 items passed, 100 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 114 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  parasitics   3 of 3 items passed, 214 s
   OPEN  electrical   6 of 13 items passed, 215 s
           fail slew/func/SS: 756 pins over; worst u_station_east._388_/B 1.206 ns (at most 0.32), u_credit._125_/B 1.203 ns (at most 0.32)
           fail slew/func/TT: 422 pins over; worst u_station_east._388_/B 1.158 ns (at most 0.32), u_credit._125_/B 1.155 ns (at most 0.32)
           fail slew/func/FF: 409 pins over; worst u_station_east._388_/B 1.152 ns (at most 0.32), u_credit._125_/B 1.148 ns (at most 0.32)
           fail slew/shift/SS: 756 pins over; worst u_station_east._388_/B 1.206 ns (at most 0.32), u_credit._125_/B 1.203 ns (at most 0.32)
           fail slew/shift/TT: 422 pins over; worst u_station_east._388_/B 1.158 ns (at most 0.32), u_credit._125_/B 1.155 ns (at most 0.32)
           fail slew/shift/FF: 409 pins over; worst u_station_east._388_/B 1.152 ns (at most 0.32), u_credit._125_/B 1.148 ns (at most 0.32)
           fail port_buffers: 24 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 19 more
           note: neither Liberty nor the SDC limits fanout
   OPEN  slack        31 of 36 items passed, 217 s
           fail setup/func/SS: -0.21794 ns (at least 0), u_read_side.u_next_half.end_mark[17]_reg/QN to u_read_side.u_head_loop.sc_slot_off[42]_reg/D; 467 of 14379
           fail hold/func/TT: -0.005965 ns (at least 0), u_compact.g_slot[1].u_x1.x1_valid_reg/QN to u_read_side.u_head_loop.sc_slot_off[9]_reg/SI; 10 of 14343 end
           fail hold/func/FF: -0.014723 ns (at least 0), u_cfg_core.slot_limit[0]_reg/QN to u_read_side.u_head_loop.sc_slot_off[7]_reg/SI; 34 of 14343 endpoints mi
           fail hold/shift/TT: -0.005965 ns (at least 0), u_compact.g_slot[1].u_x1.x1_valid_reg/QN to u_read_side.u_head_loop.sc_slot_off[9]_reg/SI; 10 of 14343 en
           fail hold/shift/FF: -0.014723 ns (at least 0), u_cfg_core.slot_limit[0]_reg/QN to u_read_side.u_head_loop.sc_slot_off[7]_reg/SI; 34 of 14343 endpoints m
           note: paths that touch fakeregfile_32x46 are estimates: the timing views are typical only
           note: the worst paths are in build/signoff/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 218 s
           note: one set of RC rules serves the slow and the fast corner
   OPEN  lvs          6 of 7 items passed, 248 s
           fail shorts: 144 shorts: VDD to VSS to chk_data[42] to chk_data[46], chk_data[44] to net13837, chk_start[4] to net15494 to net27662, chk_start[5] to net
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          7 of 7 items passed, 272 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
           note: not a full proof: 2 of 23163 compare points rest on 20000 random cycles (u_read_side.u_head_loop.sc_slot_valid[3], u_read_side.u_head_loop.sc_slot
   PASS  gatesim      22 of 22 items passed, 304 s
   PASS  power        4 of 4 items passed, 371 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 407 s
   OPEN  drc          3 of 10 items passed, 410 s
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (73.70, 82.34) in ibq, (73.80, 82.34) in ibq; stock blocks have none
           fail rule/M4.S.1: 8 of 'Min. vertical spacing between M4 : 24nm' at (68.35, 14.88) in ibq, (68.35, 14.86) in ibq, (73.75, 81.84) in ibq and 5 more; stoc
           fail rule/M4.S.2: 5 of 'Min. horizontal spacing between M4 : 40nm' at (68.57, 23.96) in ibq, (68.53, 23.96) in ibq, (68.61, 18.11) in ibq and 2 more; st
           fail rule/M6.W.2: 164 of 'Max. vertical width of M6 : 640nm' at (62.95, 18.16) in ibq, (68.35, 18.16) in ibq, (62.76, 25.76) in ibq and 161 more; stock 
           fail rule/V1.S.3: 13 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (154.80, 24.05) in ibq, (149
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (72.61, 83.72) in ibq; stock blocks have none
           fail rule/V7.M7.EN.1: 39 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (68.35, 18.94) in ibq, (62.95, 18.94) in ibq, (68.35, 
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_32x46
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
           note: 35574 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  ir           1 of 2 items passed, 425 s
           fail drop/VSS: 4.1909 % (at most 3), 29.3 mV at g_bank[1].g_macro[6].u_sram.u_macro (148.192, 46.656)
           note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9
   OPEN  routing      4 of 29 items passed, 560 s
           fail rules/Cut_Short/V2: 12 in build/signoff/routing/violations.txt: VDD and net24536 at 79.108 7.830 um, net12054 and net15119 at 63.261 79.110 um, net
           fail rules/Cut_Short/V3: 1 in build/signoff/routing/violations.txt: net12281 and net18973 at 89.649 24.012 um
           fail rules/Lef58CutSpacingTable/V3: 46 in build/signoff/routing/violations.txt: VSS and net13837 at 68.145 82.596 um, VSS and net13837 at 68.172 82.596 
           fail rules/Lef58CutSpacingTable/V4: 16 in build/signoff/routing/violations.txt: chk_data[42] and net14335 at 68.628 82.812 um, net12584 and net19656 at 
           fail rules/Lef58CutSpacingTable/V5: 3 in build/signoff/routing/violations.txt: net14324 and u_read_side.u_head_loop._00783_ at 63.180 79.216 um, net1547
           fail rules/Lef58EolKeepOut/M2: 432 in build/signoff/routing/violations.txt: VDD and net18533 at 68.291 28.881 um, VDD and net18533 at 68.291 28.890 um, 
           fail rules/Lef58EolKeepOut/M3: 123 in build/signoff/routing/violations.txt: VDD and net24536 at 79.107 7.846 um, VSS and net19162 at 68.203 11.364 um, V
           fail rules/Lef58EolKeepOut/M4: 138 in build/signoff/routing/violations.txt: VSS and net15884 at 68.087 81.528 um, VSS and net18106 at 68.087 83.688 um, 
           fail rules/Lef58EolKeepOut/M5: 21 in build/signoff/routing/violations.txt: net11833 and u_read_side.u_head_loop._10973_ at 68.544 79.528 um, net11833 an
           fail rules/Lef58EolKeepOut/M6: 6 in build/signoff/routing/violations.txt: net12250 and u_read_side.u_head_loop._11292_ at 69.184 82.112 um, net12250 and
           fail rules/Lef58SpacingEndOfLine/M2: 103 in build/signoff/routing/violations.txt: chk_start[7] and net27898 at 73.553 83.313 um, clknet_1_0__leaf_u_comp
           fail rules/Lef58SpacingEndOfLine/M3: 32 in build/signoff/routing/violations.txt: VSS and u_compact.g_slot[2].u_x1._0136_ at 95.193 23.196 um, net11613 a
   OPEN  clocks       13 of 16 items passed, 610 s
           fail port_skew/func/SS/clk: 0.084106 ns (at most 0.0625), u_read_side.u_head_loop.sc_pass_mask[43]_reg/CLK at 0.4609, mean 0.3768; 62 of 2256 port regis
           fail slew/func/TT: 112.47 ps (at most 60), u_read_side.u_head_loop.sc_slot_off[26]_reg/CLK; 59 of 6649 pins over
           fail slew/shift/TT: 112.47 ps (at most 60), u_read_side.u_head_loop.sc_slot_off[26]_reg/CLK; 59 of 6649 pins over
   PASS  constrained  19 of 19 items passed, 610 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 610 s
   PASS  sdc          23 of 23 items passed, 614 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ibq (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, 

The routing check counts 1,773 markers in 24 rules (432 ``Lef58EolKeepOut`` on M2, 421
``Short`` on M2, 138 ``Lef58EolKeepOut`` on M4 and fewer in the rest), and 569 shorts among
them; no net is open.

What the run says
=================

- Function holds on the final netlist: the bench passes on it from three random starts and
  from all ones (gatesim), it is proved equal to the synthesized netlist (equiv) and matches
  the RTL (rtl, two compare points on 20,000 random cycles).
- The open checks have five main causes. The head loop's spread across the width (slack, setup).
  The late clock of the SC registers for useful skew (slack, hold on their scan inputs;
  clocks, port skew and clock slew); hold on 9 of the chunk port's input registers at FF is a
  sixth miss of the same check. The detailed route's leftover violations where the global
  route overflowed (routing, drc, lvs). The grid over the macros (ir, VSS). The unbuffered
  ``scan_mode`` and ``scan_out`` ports (electrical).
- ``antenna`` is not applicable: the kit has no antenna rules. The power on the sustained
  workload is 135.6 mW at TT (the macros counted at 1.5 mW each).

The project's own checks on the same final layout (``make own-checks`` inside ``make
signoff``): scan flush (24 of 24 chains), four-state check, utilization (45.95% at the start,
55.7% final, outline unchanged), SLVT share (10.45% of 66,154 cells) and through bus (two flops
on every bit) pass. Clock skew fails its macro bar (macros up to 64.8 ps after the registers'
mean 374.4 ps, bar 50 ps; registers 70.7 ps on ``clk``, 11.4 ps on ``ring_clk``), and the bus
plan fails 13 items (doc/bus_plan.rst).

``make views THREADS=4`` then wrote the hand-off views from the same final database: the
abstract LEF (217.728 x 90.72 um), the netlist, the SDC, and a timing model and SPEF for each
corner, each corner in an OpenROAD session of its own. The models differ by corner as they
should: the first clock-to-output entry of ``slot_valid[0]`` is 517.0 ps in the slow model
and 307.8 ps in the fast one. No check reads these views yet.


Release run, commit b31f323
===========================

The release run built the block from a clean checkout with an empty build folder:
``make signoff THREADS=8`` at commit 854e435 ran synthesis, floorplan, power grid, scan swap,
placement, clock tree, global route and detailed route (routing record, section Detailed route
of commit 854e435), and then the ECO stage, whose detailed route diverged and was stopped.
Commit b31f323 makes the final stage read the detailed route's database again and changes no
script of an earlier stage, so ``make signoff THREADS=9`` at commit b31f323 in the same
checkout went on from the routed database: final stage, GDS, ``signoff run signoff/ibq.toml
--record`` (20 minutes at nine threads, beside another run) and the project's own checks. The
checkout had no lock folder beside it, so the lock check was not applicable in this run; it is
judged in the ``--release`` run below.

.. code-block:: text

   SIGNOFF FAIL ibq (not signed off): 20 passed; failed: ir; open: routing, drc, lvs, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``ir`` failed only because the pending list still held its row: both rails now pass (VDD
2.42%, VSS 2.21% against 3%, with 39 pin shapes on M9 per rail), and the row is removed. The
open items, cut at 160 characters, with the pending reasons left out:

.. code-block:: text

   fail slew/func/SS: 522 pins over; worst u_compact.g_slot[1].u_x1._1741_/C2 0.4589 ns (at most 0.32)
   fail setup/func/SS: -0.23593 ns (at least 0), u_read_side.u_head_loop.head_mask[20]_reg/QN to
        u_read_side.u_head_loop.sc_slot_len[25]_reg/D; 446 of 14379 endpoints miss, by 34.37 ns in all
   fail hold/func/FF: -0.03089 ns (at least 0), u_read_side.u_next_half.start_mark[7]_reg/QN to
        u_read_side.u_head_loop.head_mask[15]_reg/SI; 18 of 14343 endpoints miss, by 0.1336 ns
   fail hold/func/TT: -0.014712 ns, 2 endpoints; hold/func/SS: -0.007096 ns, 1 endpoint (scan inputs)
   fail shorts: 2 shorts: u_read_side.u_head_loop._04279_ to u_write_side._1058_, net17441 to
        u_read_side.u_head_loop._12138_ (M2 at x = 62.7 um, y = 83.8 um)
   fail rules/Lef58EolKeepOut/M4: 1; rules/Metal_Spacing/M3: 1; rules/Short/M2: 2
   fail rule/V1.S.3: 11 of 'Min. corner-to-corner spacing between two V1 instances'
   fail port_skew/func/SS/clk: 0.089287 ns (at most 0.0625), u_read_side.u_head_loop.head_mask[6]_reg/CLK
        at 0.468, mean 0.3787; 67 of 2260 port registers over
   fail slew/func/TT: 64.56 ps (at most 60), u_compact.u_slot_out.mchk_err_reg/CLK; 1 of 6649 pins over

Against the run of commit 81a817c: the IR drop passes (VSS 4.19% before), router violations
fell from 1,820 to 4, shorts from 144 to 2, and the DRC classes beyond a stock block's from
seven to one (V1.S.3, 11 markers in the windows drawn). The clock slew behind the SC
registers' skew buffers is gone (112 ps before, now 64.6 ps on one pin), and the port
registers' skew moved to the head mask registers (89.3 ps after the mean). Setup is 18 ps
worse (-235.9 ps against -217.9 ps) and the hold misses at FF grew from 14.7 to 30.9 ps,
because the ECO, whose hold repair brought its estimate to +5.1 ps, could not be routed. Power
on the sustained workload is 134.0 mW at TT.

The worst setup path at SS, from the stage's final report (``final_timing.rpt``, extracted
parasitics):

.. code-block:: text

   worst setup slack clk          -235.9 ps
   worst hold  slack clk           -30.9 ps
   worst setup slack ring_clk     2403.6 ps
   worst hold  slack ring_clk        9.7 ps
   worst setup slack, loop, back to its registers   -147.1 ps  u_read_side.u_head_loop.head_mask[26]_reg/D
   worst setup slack, SC stage                      -235.9 ps  u_read_side.u_head_loop.sc_slot_len[25]_reg/D


The release bars
----------------

``signoff run signoff/ibq.toml --release --out build/signoff-release`` (12 threads, 19 minutes)
then judged the same build, with the checkout beside the lock folder and the pending list of
commit 239f368. Under the release bars nothing may be open, so every open item fails:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 829 s
   FAIL  electrical   7 of 13 items passed, 353 s
   FAIL  slack        29 of 36 items passed, 358 s
   FAIL  lvs          6 of 7 items passed, 442 s
   FAIL  drc          3 of 4 items passed, 833 s
   FAIL  routing      4 of 8 items passed, 1058 s
   FAIL  clocks       11 of 16 items passed, 1142 s
   SIGNOFF FAIL ibq (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same build: scan flush, timed scan shift, four-state check,
utilization, SLVT share and through bus pass; register skew (133.5 ps on ``clk``, bar 100 ps)
and the bus plan (13 misses) fail. The view check could not measure the models' pg_pins in the
run and passes with the correction of commit 28a67ce.


ECO on the kept-routes route, commit 588bcd7
=============================================

This run is not a sign-off of one commit from a clean checkout. It took the detailed route of
the kept-routes run (global-route and route scripts of commit 2a6a102, the clock tree of the
release run) into a scratch folder and ran there the stages of commit 588bcd7 that follow the
route: the extract stage, the ECO stage (routing record, section ECO route and the extractor),
the final stage, which now reads the ECO's database, and the GDS. Then ``signoff run -j 8
signoff/ibq.toml`` judged it, with the pending list of the release run and without
``--record``. The folder had no lock folder beside it, so the lock check was not applicable.

.. code-block:: text

   SIGNOFF FAIL ibq (not signed off): 21 passed; failed: lvs, record; open: routing, drc, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lvs`` failed only on its pending row: the GDS has no short and no open any more. ``record``
failed because the hold figure (+4.9 ps) differs from the release run's recorded -30.9 ps. Every
hold item passes, in both modes at SS, TT and FF. The open items, cut at 160 characters:

.. code-block:: text

   fail setup/func/SS: -0.21416 ns (at least 0), u_read_side.u_head_loop.head_mask[7]_reg/QN to
        u_read_side.u_head_loop.sc_slot_off[43]_reg/D; 243 of 14379 endpoints miss, by 18.33 ns in all
   fail slew/func/SS: 128 pins over; worst place17076/A 0.4062 ns (at most 0.32)
   fail slew/func/TT: 45 pins over; slew/func/FF: 46 pins over (the same in mode shift)
   fail rules/Metal_Spacing/M6: 1: VDD and u_read_side.u_head_loop._05164_ at 57.552 82.717 um
   fail rule/V1.S.3: 9 of 'Min. corner-to-corner spacing between two V1 instances' (44 of 220 windows)
   fail port_skew/func/SS/clk: 0.070449 ns (at most 0.0625), u_compact.u_slot_out.mchk_err_reg/CLK
        at 0.4661, mean 0.3957; 59 of 2260 port registers over
   fail slew/func/TT: 70.546 ps (at most 60), u_read_side.g_bank[1].u_byte_half.data[129]_reg/CLK;
        4 of 6649 pins over

.. list-table:: Release run and this run
   :header-rows: 1

   * - 
     - Release run (b31f323)
     - ECO on the kept-routes route
   * - setup at SS (ps, endpoints, TNS ns)
     - -235.9, 446, -34.37
     - -214.2, 243, -18.33
   * - hold, worst corner (ps)
     - -30.9 (FF)
     - +4.9
   * - router violations, shorts in LVS
     - 4, 2
     - 1, 0
   * - V1.S.3 markers in the windows drawn
     - 11
     - 9
   * - pins over the slew limit at SS
     - 522
     - 128
   * - port registers over the skew bar
     - 67 (89.3 ps)
     - 59 (70.4 ps)
   * - IR drop, power
     - pass, 134.0 mW
     - pass, 134.05 mW

The project's own checks on the same build (``make -o build/ibq/eco.odb`` for each, 6 threads):
utilization (54.27% after routing, outline unchanged), SLVT share (12.71%), through bus, scan
flush (24 of 24 chains) and the timed scan shift at FF and SS (24 of 24 chains) pass; register
skew on ``clk`` fails at 115.8 ps (bar 100 ps; 133.5 ps in the release run), with the macros at
most 49.9 ps from the registers' mean (bar 50 ps); the bus plan fails with the same 13 misses as
the release run. The four-state check does not read the layout and was not repeated; the view
check was not run on this build (no hand-off views were written).

The clock items come from the release run's clock tree; the branch balancing of commit 574d27c
and 8de8bd8 has not been routed yet. The ECO's slew repair now keeps a 20% margin, since
sign-off's extraction still found 128 pins that the flow's own extraction did not (not yet
run).


Bench figures on the netlists
=============================

Sign-off's gatesim check ran every bench run on the synthesized and on the final netlist of the
release run, from three random starts (seeds 1 to 3) and from all ones. The bench prints its
figures and fails itself when one misses its bound:

.. list-table:: Bench figures (release run, commit b31f323)
   :header-rows: 1

   * - Figure
     - RTL (bench check)
     - Synthesized netlist
     - Final netlist
     - Bound
   * - ``FIGURE ipc`` (workload)
     - 7.79
     - 7.790 (seeds 1, 2, all ones), 7.811 (seed 3)
     - 7.790 (seeds 1, 2, all ones), 7.811 (seed 3)
     - at least 7.25
   * - ``FIGURE chunk_latency`` (latency)
     - 8
     - 8 in all four starts
     - 8 in all four starts
     - at most 9
   * - ``FIGURE through_cycles`` (through)
     - 2
     - 2 in all four starts (803 to 812 beats)
     - 2 in all four starts (784 to 824 beats)
     - exactly 2

The random start changes the traffic slightly (seed 3 delivers 21,934 slots in 2,808 cycles
against 21,928 in 2,815), and so the figure. Every one of the 24 runs on each netlist passed.

``runs/final.png`` is the release run's layout picture, written by ``flow/final.tcl`` (final
stage of commit b31f323).


Balanced tree, commit baf922b
=============================

``make signoff THREADS=8`` at commit baf922b, resumed from that commit's clock-tree checkpoint
(routing record, section Detailed route of the balanced tree), with ``--record``. The run's
figures are in ``runs/signoff.csv`` (commit da6838e). Its report folder did not survive the
replacement of the machine; the figures below were read from it before.

.. code-block:: text

   SIGNOFF FAIL ibq (not signed off): 23 passed; failed: clocks; open: routing, drc, slack,
   electrical

``clocks`` failed only because its pending row still stood: every clock item passed, port
skew and clock slew included. The open items:

- routing: 1 violation, M3 spacing between VSS and ``u_compact.g_slot[4].u_x1._0517_`` at
  (143.812, 22.680) um.
- drc: V1.S.3, 8 markers.
- slack: SS -367.6 ps, 311 endpoints, TNS -20.26 ns (the ECO buffer of the routing record);
  TT -24.7 ps; FF hold -1.1 ps from ``scan_in[21]`` to
  ``u_station_west.out_data[184]_reg/SI``.
- electrical: 188 pins over the slew limit at SS (worst 0.890 ns at
  ``u_compact.g_slot[2].u_x2._0932_/A2``), 146 at TT, 141 at FF.

The project's own checks on the same build: scan flush, timed scan shift, four-state check,
utilization, SLVT share (12.21%), clock skew (registers 61.7 ps against the bar of 100 ps;
macros within 21.6 ps of the registers' mean against 50 ps) and the through bus passed. The
bus plan failed with its 13 misses. The view check did not finish before the machine stopped.


Flavour swaps, commit 7a3ffeb
=============================

``make signoff THREADS=12`` at commit 7a3ffeb, after the global route, route and ECO of the
routing record (section Route of the clock tree with scan_en held, commit 7a3ffeb), with
``--record``. The ECO still had its slew repair; the final stage swapped 511 cells to SLVT.
The sign-off run took 8.5 minutes.

.. code-block:: text

   SIGNOFF FAIL ibq (not signed off): 22 passed; failed: lvs, clocks; open: routing, drc,
   slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - SS setup -163.4 ps, 116 of 14,379 endpoints, TNS -8.82 ns, from
       ``u_read_side.u_next_half.valid_reg`` to ``u_read_side.u_head_loop.sc_slot_brtag[46]_reg``
       (the ECO buffer ``wire26032`` of the routing record); TT +80.9 ps and FF +135.9 ps;
       hold +26.8 ps at SS, +15.6 ps at TT, +9.5 ps at FF, in both modes. The flow's own
       figure after the swaps was also -163.4 ps.
   * - electrical
     - 69 pins over the slew limit at SS, 60 at TT, 63 at FF (worst 0.605 ns at
       ``u_read_side.u_head_loop._20618_/A1``); capacitance clean
   * - routing
     - 15 violations, 6 of them shorts, on M2 to M4: at x = 116.8 to 117.0 um, y = 79.1 to
       79.7 um (head loop), x = 89.8 um, y = 10.3 to 15.3 um (slot 3's X1 cells), x = 95.2 um,
       y = 81.6 um, x = 62.7 um, y = 75.8 um and x = 68.4 um, y = 16.5 um
   * - lvs
     - the same 6 shorts
   * - drc
     - V1.S.3, 15 markers, in the windows drawn
   * - clocks
     - clock slew 107.4 ps at TT (bar 60 ps) on 14 of the 19 sinks of
       ``clknet_leaf_2_u_read_side.g_bank[0].u_byte_half._0684_`` (a BUFx16f leaf whose sinks
       span 36.8 um); port skew within 24.0 ps of the mean at every corner (bar 62.5 ps)

The project's own checks on the same build: scan flush, timed scan shift, four-state check,
utilization, SLVT share (14.92%), clock skew (registers 61.0 ps, bar 100 ps; macros within
16.0 ps of the registers' mean, bar 50 ps), through bus and the view check passed. The bus
plan failed with 12 misses (the slots' X2 registers now lie in their area).


Hold-only ECO, commit 0a7db07
=============================

``make signoff THREADS=12`` at commit 0a7db07, on the ECO of the routing record (section ECO
with hold repair only, commit 0a7db07), with ``--record``. The figures are in
``runs/signoff.csv``, and the worst setup path is in ``runs/worst_setup_0a7db07.txt``.

.. code-block:: text

   SIGNOFF FAIL ibq (not signed off): 22 passed; failed: lvs, clocks; open: routing, drc,
   slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - SS setup -94.4 ps, 87 of 14,379 endpoints, TNS -4.24 ns, from
       ``u_read_side.u_next_half.valid_reg`` to ``u_read_side.u_head_loop.sc_slot_brtag[46]_reg``;
       TT +75.4 ps and FF +132.8 ps; hold +26.8 ps at SS, +15.4 ps at TT, +8.6 ps at FF;
       shift mode met at every corner
   * - electrical
     - 139 pins over the slew limit at SS (worst 0.431 ns at
       ``u_read_side.g_bank[0].u_byte_half.err[11]_reg/SI``, behind the hold buffer
       ``hold22675``), 44 at TT, 48 at FF; capacitance clean
   * - routing
     - 52 violations, 31 of them shorts, in the two spots of the routing record (x = 89 to
       96 um, y = 10 to 26 um; x = 95 and 149 um, y = 79 to 86 um); no open
   * - lvs
     - 21 shorts (the routing check's shorts, merged by net)
   * - drc
     - V1.S.3, 15 markers, in the windows drawn
   * - clocks
     - clock slew 108.5 ps at TT (bar 60 ps) on 14 pins of
       ``clknet_leaf_2_u_read_side.g_bank[0].u_byte_half._0684_``, whose extracted wire has
       30.1 fF and 3.4 kOhm against 7.8 fF for the same leaf of bank 1; port registers within
       23.5 ps of the mean (bar 62.5 ps)

Power on the sustained workload is 136.2 mW at TT (107.2 mW of it in the macros), and the
routed wire is 797,781 um with 1,025,579 vias.

The project's own checks on the same build: scan flush, timed scan shift, four-state check,
utilization, SLVT share (14.72%), clock skew (registers 61.7 ps, bar 100 ps; macros within
13.9 ps of the registers' mean, bar 50 ps), through bus and the view check passed. The bus
plan failed with 12 misses: every bus's layer bar (chunk write 58.7%, bank reads 59.4%, window
64.1%, slots 29.2%, through bus 30.2% on the planned layers, bar 75%) and the station areas of
the hold registers, byte halves, mark halves, loop and SC registers, X1 and OUT registers.


Grid at 10.8 um and the late SC clock, commit 2d23ded
=====================================================

``make signoff THREADS=14`` with ``--record``, on the route of the routing record (section Grid
at 10.8 um and the late SC clock): placement to route at commit 7b3fa84, the ECO with the SC
registers' later clock at commit 5c25d25, the final stage, the GDS and the project's checks at
commit 2d23ded (no script of the earlier stages changed in between). The figures are in
``runs/signoff.csv``, and the worst setup path is in ``runs/worst_setup_2d23ded.txt``.

.. code-block:: text

   SIGNOFF FAIL ibq (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack,
   clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - At commit 0a7db07
   * - slack
     - SS setup -18.5 ps, 6 of 14,379 endpoints, TNS -0.105 ns, from ``slot_ready`` to
       ``u_read_side.g_bank[0].u_byte_half.err[1]_reg``; TT +89.9 ps, FF +149.9 ps; hold
       +20.6 ps at SS, +14.9 ps at TT, +6.3 ps at FF; shift mode met at every corner
     - -94.4 ps, 87 endpoints, TNS -4.24 ns
   * - electrical
     - 6 pins over the slew limit at SS (worst 0.472 ns at
       ``u_read_side.u_head_loop._20149_/A1``), 3 at TT and FF
     - 139 at SS
   * - routing
     - 11 violations: 8 shorts and 3 spacing, all at x = 89.76 to 90.03 um, y = 81.5 to
       84.2 um, at a VSS strap column in the north band
     - 52 (31 shorts)
   * - lvs
     - 5 shorts (the routing check's shorts, merged by net)
     - 21
   * - drc
     - V1.S.3, 1 marker at (106.00, 44.26) um, in the windows drawn
     - 15
   * - ir
     - VSS 3.86% (27.0 mV), VDD 3.57% (25.0 mV), both at x = 162.4 to 163.1 um, y = 54.3 to
       54.5 um
     - VDD 2.27%, VSS 2.35%
   * - clocks
     - port skew: the 74 ungated SC registers are port registers (their hold multiplexer takes
       ``slot_ready``), and the planned late clock puts them up to 136.6 ps after the mean at
       SS (bar 62.5 ps); clock slew 95.5 ps at TT on 24 pins, worst
       ``u_read_side.g_bank[1].u_bank_read.hold_lane[111]_reg/CLK``
     - port skew within 23.5 ps; clock slew 108.5 ps

Power on the sustained workload is 136.0 mW at TT (107.3 mW of it in the macros), and the
routed wire is 796,060 um with 990,190 vias.

The IR failure is new and comes from the grid change. The drop is local: every node over
21 mV lies within 1 um of (162.8, 54.5) um, where the rows of the 14 um channel between the
macro columns 6 and 7 of bank 1 end at the macro's west edge (x = 165.24 um). With the core's
M5 straps at 10.8 um, the only VSS strap over those rows stands at x = 154.5 um, so the rails
carry the current of the cells at the rows' east end (the macro's clock buffer
``macro_clkbuf_16`` and a clock delay buffer among them) over 8 um of M1. At 5.4 um a strap
stood at about 159.9 um. The grid's drop study had loaded the macros alone, which does not show
this.

The setup misses are now on ``slot_ready`` paths into the byte halves' error flags, whose cells
are SLVT already, and the head loop's SC registers pass. The paths' last buffer (``place14114``,
a ``BUFx3_ASAP7_75t_SL`` on 28.5 fF) takes 152 ps.

The project's own checks on the same build: scan flush, timed scan shift, four-state check,
utilization (56.05% final), SLVT share (11.30%), clock skew (registers 77.4 ps, bar 100 ps; the
SC registers less their planned offsets within 428.4 to 471.9 ps against a window of 390.4 to
490.4 ps; macros within 17.9 ps of the registers' mean, bar 50 ps) and the through bus passed.
The bus plan failed with 12 misses, as before. The view check failed on one figure at every
corner: the timing model's clock-to-output of ``chk_credit`` is shorter than the design's by
4.8 to 5.0 ps at SS, 5.2 to 5.5 ps at TT and 5.9 to 6.2 ps at FF, against its tolerance of
5.0 ps; the cause was not traced.


Channel straps by ECO, commit bf1c1d0
=====================================

``make eco`` and ``make signoff THREADS=14`` at commit bf1c1d0, on the same route as the section
above; the ECO adds a second strap column of each rail in the macro channel that broke the IR
limit (routing record, end of section Grid at 10.8 um and the late SC clock). The figures are in
``runs/signoff.csv``, and the worst setup path is in ``runs/worst_setup_bf1c1d0.txt``.

.. code-block:: text

   SIGNOFF FAIL ibq (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack,
   clocks, electrical

The ir check passes both rails (VDD 2.75%, VSS 2.52%) and fails only on its pending row, which
is removed after this run. The other items:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - SS setup -18.9 ps, 6 of 14,379 endpoints, TNS -0.107 ns, ``slot_ready`` to
       ``u_read_side.g_bank[0].u_byte_half.err[1]_reg``; TT +90.0 ps, FF +150.0 ps; hold
       +19.9 ps at SS, +14.9 ps at TT, +6.3 ps at FF; shift mode met
   * - electrical
     - 8 pins over the slew limit at SS (worst 0.472 ns), 3 at TT and FF
   * - routing
     - 25 violations: 8 shorts (M2 5, M4 3), 6 metal spacing, 10 end-of-line, 1 cut spacing;
       all but two at x = 67.7 to 68.4 um and 89.1 to 90.2 um, y = 80.7 to 85.3 um in the north
       band; the others at (112.86, 40.88) um and (89.76, 20.13) um
   * - lvs
     - 5 shorts (the routing check's shorts, merged by net)
   * - drc
     - V1.S.3, 1 marker at (106.00, 44.26) um, in the windows drawn
   * - clocks
     - port skew 136.8 ps at SS on the 74 ungated SC registers (bar 62.5 ps); clock slew
       95.5 ps at TT on 24 pins

Power on the sustained workload is 136.0 mW at TT (107.3 mW in the macros); the routed wire is
796,144 um with 990,779 vias.

The project's own checks gave the same verdicts as at commit 2d23ded: scan flush, timed scan
shift, four-state check, utilization (56.05%), SLVT share (11.30%), clock skew (registers
78.0 ps; SC registers less their offsets 428.4 to 472.0 ps in a window of 390.4 to 490.4 ps;
the same check failed the clock-tree database of commit 7b3fa84, whose SC registers have only
the clock-tree stage's offset, at 280.5 ps) and through bus passed; the bus plan failed with 12
misses, and the view check on ``chk_credit``'s clock-to-output (4.8 to 6.2 ps against a
tolerance of 5.0 ps).


Channel straps in the grid, commit 076baee
==========================================

The whole flow from the placement at 14 threads: ``make place`` at commit 214af14 (the netlist
of commit bc1ea4f on the grid with channel straps), then ``make cts``, ``grt``, ``route``,
``eco`` and ``signoff`` at commit 076baee (routing record, section Route of commit 076baee).
The figures are in ``runs/signoff.csv``, and the worst setup path is in
``runs/worst_setup_076baee.txt``.

.. code-block:: text

   SIGNOFF OPEN ibq (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
   electrical

Every failed item stands on a pending row. Against commit bf1c1d0:

.. list-table::
   :header-rows: 1

   * - Check
     - bf1c1d0
     - 076baee
   * - ir
     - VDD 2.75%, VSS 2.52% (straps added by the ECO in one channel)
     - VDD 2.25% at (110.4, 54.3) um, VSS 2.76% at (101.3, 71.8) um, both at macro clock
       buffers in the channel at x = 98.85 to 112.86 um (straps from ``flow/pdn.tcl``); pass
   * - slack
     - SS setup -18.9 ps, 6 endpoints; hold met
     - SS setup -7.5 ps, 5 endpoints, TNS -0.024 ns, ``slot_ready`` to
       ``u_read_side.u_head_loop.sc_pass_mask[10]_reg`` through the hold repair's HB4 on the
       stall branch to the SC registers (126 ps); TT +120.2 ps, FF +182.2 ps; hold -1.55 ps at
       FF on one endpoint (``head_mask[28]`` to ``sc_pass_mask[28]``), +14.7 ps at TT, +18.9 ps
       at SS
   * - electrical
     - 8 pins over the slew limit at SS
     - 72 at SS (worst 0.444 ns), 38 at TT, 26 at FF
   * - routing
     - 25 violations (8 shorts)
     - 172 violations, 53 of them shorts (M2 34, M3 11, M4 8), nearly all at the strap
       column x = 89.7 um in the north band and in the compaction band (routing record)
   * - lvs
     - 5 shorts
     - 25 shorts (the routing item's shorts)
   * - drc
     - V1.S.3, 1 marker
     - M6.AUX.3 ("M6 may not bend"), 26 markers at (135.77, 47.15) um and near it, and V1.S.3,
       1 marker at (135.74, 49.66) um, both at the VSS strap that ``flow/pdn.tcl`` copies to
       x = 135.73 um in the channel at x = 125.04 to 139.05 um; in the windows drawn
   * - clocks
     - port skew 136.8 ps; clock slew 95.5 ps at TT on 24 pins
     - port skew 155.3 ps at SS on 76 SC registers (bar 62.5 ps); clock slew 136.7 ps at TT on
       139 pins, the worst ``u_read_side.g_bank[0].u_byte_half.data[67]_reg/CLK``

What the run shows:

- The channel straps of ``flow/pdn.tcl`` hold both rails within 3% without the ECO's patch.
  The strap copied to x = 135.73 um carries the new DRC class. Its cause was not traced in
  this run; the other four copies show no marker in the windows drawn.
- Leaf clusters of at most 25 um made the clock slew worse, not better: with the diameter
  fixed the builder chose clusters of 30 sinks (10 before), and 139 clock pins are over 60 ps
  at TT against 24. The setting is taken back out of ``flow/cts.tcl`` after this run.
- Keeping the hold repair off ``slot_ready``'s first nets moved its delay onto the stall
  branch to the SC registers, where the worst setup path now ends, at -7.5 ps.
- The routed block's violations grew at the strap column x = 89.7 um, where every route of
  the 10.8 um grid has left its worst spot.
- Power on the sustained workload is 135.6 mW at TT (107.2 mW in the macros); the routed wire
  is 802,484 um with 1,006,864 vias.

The project's own checks on the same build: scan flush, timed scan shift, four-state check,
utilization (46.02% at the start, 55.97% final), SLVT share (11.46%), through bus and the view
check passed; clock skew failed on the registers (147.4 ps on ``clk``, bar 100 ps; the SC
registers less their planned offsets within 462.9 to 498.0 ps, in the window of 407.0 to
507.0 ps; macros at most 41.6 ps from the registers' mean), and the bus plan with its misses as
before. The view check passes at every corner this time (``chk_credit`` within 3.0 ps at FF,
``slot_valid[0]`` within 4.6 ps), so its pending row is removed. Its cause stands: the output
buffers of ``chk_credit`` and ``slot_valid[0]`` stood 82.8 and 76.7 um from their pins in the
final database of commit bf1c1d0 (79 port nets longer than 15 um in all), so each model pin
carries the wire to the pin, and the delay table is read between its load points. Output port
buffers placed at their pins would remove both the wire from the model and the margin it costs.

The M6.AUX.3 markers lie at the corners of the narrow M6 enclosure of the M6-to-M7 via inside
the wider M6 pad of the M5-to-M6 via, in the stack from M5 to M8 of the copied strap. The copy
uses the vias of the channel's own strap at x = 132.9 um unchanged; whether that strap's stacks
carry the same markers was not checked (the deck drew 44 of the die's 220 windows).


Grid patches and the strap column, commit 8c868d3
=================================================

``make place`` ran at commit ee09a54 (7 threads), then ``make cts``, ``grt``, ``route``,
``eco`` and ``signoff`` at commit 8c868d3 (14 threads), on the synthesis and floorplan of the
same build folder. Against the run of commit 076baee the grid's copied channel straps carry
their M6 and M7 patches, the core strap column at x = 89.7 um has no stacks to the rails
outside the macro block and the output band (power grid record), the leaf clusters are the
tree builder's own, and the hold repair keeps the keep-out of commit 076baee (clock-tree
record). Stage figures at SS:

.. code-block:: text

   place        +2.3 ps SC stage, +9.6 ps loop, overflow estimate 1,504 (1,959 before)
   cts          setup -9.2 ps (one HB4 on the stall net's branch), hold +3.1 ps, 443 hold buffers
   grt          overflow 71 (161 before); setup -90.1 ps, hold -10.4 ps after repair; 47 min
   route        49 violations (180 before), 40 min
   eco          routed -135.5 ps; -76.0 ps, hold +10.0 ps after the hold repair; route 1,609
   final        flavour swaps: setup +2.3 ps, TNS 0.00 ns, hold +0.3 ps

The sign-off run reads ``SIGNOFF FAIL ibq (not signed off): 21 passed; failed: ir; open:
routing, drc, lvs, slack, clocks, electrical``:

.. code-block:: text

   slack        setup +2.3 ps at SS (met at every corner); hold -10.95 ps at SS, -7.87 at FF,
                slot_ready to u_read_side.u_head_loop.sc_pass_mask[40]_reg/D, 6 endpoints
   ir           VDD 3.8053 % (26.6 mV at (90.18, 87.21)), VSS 3.4171 % (23.9 mV at (88.78, 86.4))
   routing      200 violations, at x = 68 and 144 um in the north band
   lvs          18 shorts; drc M4.S.2, 2 markers at (69.7, 83.3) um
   electrical   15 pins over the slew limit at SS (worst 0.391 ns)
   clocks       port skew 152.7 ps at SS; clock slew 92.6 ps at TT on 5 pins

Setup is met for the first time on the routed block, and the route's violations fell from 180
to 49: none stands on the column at x = 89.7 um now, and those left gather where the write data
enter the channels at x = 68 and 144 um. The M6.AUX.3 markers are gone. The ECO's route added
violations (the sign-off check reads 200), as the ECO's router count of 1,609 shows; its cause
was not looked at in this session.

The IR drop fails under the column whose rail stacks were taken off: the clock tree's buffers
of the write side (``clkbuf_1_0__f_u_write_side._1197_``) stand in those north-band rows. The
estimate on the placed block (power grid record) read 2.25%, because it took each cell's power
by name from the run of commit 076baee, and the clock buffers, named anew by each tree, had
none. The column needs its stacks on the north band's rows back, or a strap beside it, before
the next run; the routing gain then has to be judged again.

The hold misses are the stall net's conflict described in the clock-tree record: the stall gate
drives both the SC pass mask's multiplexers, whose registers are clocked about 80 ps late, and
the head loop's clock-gate enable. The views check fails on ``chk_credit`` (5.9 to 6.0 ps at
the typical and fast corners, tolerance 5.0 ps), whose output buffer stands far from its pin,
as at commits 2d23ded and bf1c1d0. The own checks pass the scan flush, the timed scan shift,
the four-state check, utilization, SLVT share (12.15%) and the through bus; they fail on the
bus plan, the register skew (134.7 ps) and the views. The layout picture is ``runs/final.png``
and the worst paths are in ``runs/worst_setup_8c868d3.txt`` and ``runs/worst_hold_8c868d3.txt``.


Grid at a third of the macro pairs' pitch, commit 70436ae
=========================================================

``make pdn`` and ``make scan`` ran at commit 4e45e45, and ``make place`` through ``make
signoff`` at commit fa28ccc (14 threads), on the synthesis and floorplan of the same build
folder. Commit 70436ae adds records only, and the run is named after it. Against the run of commit 8c868d3 the core straps stand at
8.73 um with a column centred on each macro pair and every column keeps its rail stacks (power
grid record), the output port buffers stand at their pins, and the head loop's clock-gate
enable no longer shares the stall net's buffers with the SC pass mask's multiplexers (clock-tree
record). Stage figures at SS (routing record, section Route of commit 70436ae):

.. code-block:: text

   place        +1.1 ps, SC stage +2.8 ps, loop +7.3 ps, overflow estimate 1,905 (1,504 before)
   cts          setup +12.3 ps, hold +7.3 ps, 1,902 hold buffers
   grt          overflow 107 (71 before); setup -79.0 ps, hold -20.6 ps after repair; 34 min
   route        30 violations (49 before), 45 min
   eco          routed -142.7 ps; -76.7 ps, hold +10.0 ps after the hold repair; route 30
   final        flavour swaps: setup -36.1 ps, TNS -0.18 ns, hold -11.0 ps

The sign-off run reads ``SIGNOFF FAIL ibq (not signed off): 21 passed; failed: ir; open:
routing, drc, lvs, slack, clocks, electrical``. The IR check failed only on its pending row:

.. code-block:: text

   ir           1.66 % (11.6 mV); fail pending/*: nothing fails under the pending row ibq:ir
   slack        setup -36.1 ps at SS (8 endpoints, u_read_side.u_head_loop.sc_slot_off[20]_reg);
                hold -11.0 ps at FF, -6.0 ps at TT (u_read_side.u_next_half.desc_err_reg to
                u_read_side.u_head_loop.sc_desc_err_reg/D); hold met at SS
   routing      23 violations, 16 at x = 118.9 um; lvs 4 shorts; drc V1.S.3, 15 markers
   electrical   22 pins over the slew limit at SS (worst 0.509 ns)
   clocks       port skew 180.2 ps at SS; clock slew 90.7 ps at TT on 15 pins

The drop fell from 3.81% to 1.66%, the route's violations from 49 to 30 (sign-off's count from
200 to 23) and the LVS shorts from 18 to 4. The stall net's hold misses are gone: no path from
``slot_ready`` misses hold at any corner. The views check passes: the timing model's
clock-to-output of ``chk_credit`` now agrees with the final database within the tolerance at
every corner, since its output buffer stands at its pin. Setup went from +2.3 ps to -36.1 ps on
a long net of the head loop's cone (routing record), and one hold path into the late SC
registers reads 21 ps below the ECO's estimate. The DRC's V1.S.3 markers stand where the router
put signal V1 cuts against the grid's V1 keep-outs on the new columns.

The own checks pass the scan flush, the timed scan shift, the four-state check, utilization,
SLVT share (11.68%), the through bus and the views. Register skew on ``clk`` is 83.7 ps (bar
100 ps); the clock-skew check fails on the late SC registers, 418.7 to 501.0 ps less their
planned offsets against a window of 375.2 to 475.2 ps. The bus plan fails with its 12 misses as
before.


ECO with the SC registers' hold margin, commit f77ef44
=======================================================

The ECO's hold repair of commit 70436ae left +10.0 ps by its own estimate, and the extracted
block read -11.0 ps at FF into ``sc_desc_err_reg``, whose clock runs through the ECO's own
buffers ahead of the ungated SC registers and arrives 140 ps after its launching register's.
Commit f77ef44 gives the clock pins of the 226 SC registers 25 ps more hold uncertainty while
the ECO's hold repair runs, and takes it off after. ``make eco`` and ``make signoff`` then ran
at commit f77ef44 (14 threads) on the routed database of the run above.

.. code-block:: text

   eco          routed -142.7 ps; -76.7 ps, hold +10.0 ps after the hold repair (74 buffers, 63
                before); 869 nets touched (540 before), 430 wires taken off; route 1,446 s,
                7 rounds: 2,867, 594, 393, 142, 122, 89, 82 violations
   final        ECO routed -80.0 ps, hold +7.6 ps; flavour swaps: setup -41.3 ps, TNS -0.24 ns

The sign-off run reads ``SIGNOFF OPEN ibq (not signed off): 22 passed; open: routing, drc,
lvs, slack, clocks, electrical``: every item that fails stands on a pending row, and the IR check
passes (1.66%).

.. code-block:: text

   slack        setup -41.3 ps at SS (17 endpoints, the same long net); hold met at every
                corner: +9.5 ps at FF, +16.9 ps at TT, +27.0 ps at SS
   routing      76 violations, 73 of them at x = 115 to 120 um, y = 25 to 30 um; lvs 8 shorts;
                drc V1.S.3, 15 markers
   electrical   24 pins over the slew limit at SS (worst 0.507 ns)
   clocks       port skew 182.2 ps at SS; clock slew 88.5 ps at TT on 15 pins

Hold is met at every corner and mode for the first time on the routed block. The wider margin
put in 74 hold buffers against 63 and touched 869 nets against 540, and the ECO's route ended
at 82 violations against 30, nearly all at the strap column x = 118.9 um in the compaction band,
where the route of commit 70436ae had left its own. Setup read 5 ps worse through the same
104 um net. The own checks give the same verdicts as in the run above: scan flush, timed scan
shift, four-state check, utilization, SLVT share (11.69%), through bus and views pass; the
clock-skew check fails on the late SC registers (420.5 to 503.2 ps against 375.3 to 475.3 ps;
register skew 83.6 ps passes) and the bus plan on its 12 misses. The layout picture
``runs/final.png`` and ``runs/worst_setup_f77ef44.txt`` come from this run.

The next fixes follow from these two runs. The strap column over the descriptor macros' pair
stands at the centre of the compaction band, where the pair-centred rule serves no bus, so that
column can stop at the window band's top or move into the channel beside it; the ECO's hold
buffers there then find room. The long net of the head loop's cone over the macro block needs
a repeater at the global-route stage, where the repair still sees an estimate, or the loop's
compact placement that the closure issue names.
