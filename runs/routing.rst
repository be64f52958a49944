=====================
Routing runs of ibq
=====================

The routing stages take the clock tree database of ``runs/clock_tree.rst`` (commit c3806b1)
through global routing (``flow/grt.tcl``) and detailed routing (``flow/route.tcl``) on M2 to M7.
Timing in this record is at SS on global-route parasitics, with ``scan_en`` held at 0.

Global route
============

The first global route ran ten rounds and, left with a small overflow, dropped the
double-spacing rule of one clock trunk net and started its rounds again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_read_side.g_bank\[0\].u_bank_read._0853_
   [INFO GRT-0102] Start extra iteration 1/10

Each restart took about twelve minutes, and 94 nets carried the rule. The stage now takes the
rule off every net before routing. Ten rounds then left an overflow of 473 (M2 59, M4 133, M6
280) in 4.5 minutes.

Repair on global-route parasitics (``repair_design`` inside ``global_route
-start_incremental``) had not finished its first pass after 20 minutes and was stopped. The
stage now routes the repaired tree as it stands, and the kit has no antenna diode (GRT-0246), so
antenna repair is left out too.

Without repair the timing on global-route parasitics was far from the placement estimate:

.. code-block:: text

   after the tree, placement parasitics   worst setup -1.2 ps     TNS -0.001 ns
   global route                           worst setup -379.0 ps   TNS -123.9 ns   hold -66.3 ps
   global route, -resistance_aware        worst setup -281.6 ps   TNS -97.9 ns    hold -29.1 ps
   global route, -critical_nets_percentage 10: same as the plain route

The worst path runs from the mark halves through the head loop into the head mask. On it, cells
sized for short wires drive long routed nets: an ``AOI22x1`` at 207 ps of slew takes 282 ps, an
``OA211x2`` 247 ps. Over all signal nets with a span over 20 um, the global route's guides are
1.38 times their half-perimeter; 844 nets are over twice. The congestion at the centre of the
width sends nets round it. The stage keeps ``-resistance_aware`` (overflow 460). The repair that
these nets need, at global route or as an ECO on the routed database, is the next work.

Detailed route
==============

The first detailed route (``make route THREADS=12``, 64 rounds allowed) reduced the
violations slowly, at about five minutes a round once past the first four:

.. code-block:: text

   round          0       1       2      3      4      5      6      7      8
   violations  54,676  20,769  20,147  5,703  3,316  2,249  1,793  1,484  1,321

It was stopped in its ninth round; left alone it would have run for hours. The stage now ends
the search after its first rounds (``-droute_end_iter 6``). The bounded run (``make route
THREADS=15``, commit ebd8e61 less its last comment) repeated the same counts and ended with
1,793 violations after 3,913 s:

.. code-block:: text

   Total wire length = 714099 um.
   M2 145373  M3 184562  M4 161096  M5 90046  M6 97924  M7 35096 um
   Total number of vias = 1009483.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Its database was lost: the antenna report that followed ``write_db`` used an option that this
OpenROAD rejects (``invalid command name "-report_file"``), the stage failed, and make deleted
the new checkpoint as it deletes the target of every failed stage. The stage now runs the plain
``check_antennas`` before writing its database. No final database, GDS or sign-off run exists
yet from this landing.

What the runs say
=================

- The horizontal layers carry the route (M2 to M4 hold 69% of the wire), and the violations
  that remain after six rounds lie where the global route overflowed, at the centre of the
  width. Their count will not reach zero in a bounded time on this placement.
- The timing on routed parasitics is far from the placement estimate, because the long
  detoured nets are driven by cells sized for short wires. Repair at global route, which the
  flow could not finish in 20 minutes, is needed before the detailed route, or an ECO after it.
- Both point back to the head loop's and the compaction network's spread across the width
  (placement run record): the next work is a placement that keeps them compact, and a working
  repair on global-route parasitics.
