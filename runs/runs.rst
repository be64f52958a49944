====
Runs
====

One row per run that decided something. Timing is at SS (worst setup slack and total negative
slack of ``clk``): ideal clocks and placement parasitics before the tree, propagated clocks
after it, global-route parasitics where the row says so. Hold is at FF. Overflow is that of the
global route of the row's stage (after placement, the stage's estimate). DRC is the detailed
router's count of violations. Area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, windows 24 to 38
     - 439ab67
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,390 to 7,750
     - window_study.rst
   * - First placement
     - 97d94e2
     - placement
     - -92.2
     - -5.29
     - not run
     - 7,040
     - not run
     - 9,452
     - placement.rst
   * - Head loop held at the centre
     - 97d94e2 and a region
     - placement
     - -83.5
     - -7.44
     - not run
     - 20,964
     - not run
     - 9,560
     - placement.rst
   * - Flat synthesis, repeat of the first placement
     - 7b29b9f
     - placement
     - -92.2
     - -5.29
     - not run
     - 7,040
     - not run
     - 9,452
     - placement.rst
   * - Slot lanes and synthesis by module (eight configurations)
     - 7b29b9f and changes
     - placement
     - -152.9 to +5.8
     - 
     - not run
     - 5,939 to 13,507
     - not run
     - 
     - placement.rst
   * - Synthesis by module, phi 1.04
     - a780ddf
     - placement
     - -41.8
     - -1.29
     - not run
     - 5,963
     - not run
     - 9,425
     - placement.rst
   * - Mark halves without clock gates, stations as fixed arrays
     - 8396b75
     - placement
     - -48.8
     - -2.30
     - not run
     - 2,325
     - not run
     - 9,261
     - placement.rst
   * - Clock trees, useful skew at SC, hold repair with delay cells
     - c3806b1
     - clock tree
     - -1.2
     - -0.001
     - +7.4 (FF, 10 ps margin)
     - 
     - not run
     - 10,073
     - clock_tree.rst
   * - Global route, resistance-aware, no repair
     - c9578cb
     - global route
     - -281.6 (GR parasitics)
     - -97.9
     - -29.1 (FF)
     - 460
     - not run
     - 10,073
     - routing.rst
   * - Detailed route, six rounds
     - ebd8e61
     - detailed route (database lost)
     - 
     - 
     - 
     - 
     - 1,793 (router's count)
     - 
     - routing.rst
   * - Global route with repair on its parasitics
     - 81a817c
     - global route
     - -75.4 (GR parasitics)
     - -3.94
     - +10.0 (FF)
     - 460
     - not run
     - 10,273
     - routing.rst
   * - Detailed route of the repaired block, final, GDS, whole sign-off run
     - 81a817c
     - sign-off
     - -217.9 (extracted)
     - -32.4
     - -14.7 (FF)
     - 528
     - 1,820 (router's count)
     - 10,273
     - routing.rst, signoff.rst
   * - ECO on the routed database
     - 4fcf1b6
     - ECO, stopped in its detailed route
     - -75.7 (extracted, before the route)
     - -6.44
     - +5.1 (FF)
     - 
     - 1,484,313 at 30% of its first round
     - 
     - routing.rst
   * - Power grid variants under the macros' load (13 grids)
     - cf94484
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 
     - power_grid.rst
   * - Placement on the new grid, scan port buffers
     - fe1d27c
     - placement
     - +2.1 (-198.8 on the estimate's global route)
     - 0.00
     - not run
     - 701
     - not run
     - 9,315
     - placement.rst
   * - Loop in a box over the macro block's centre
     - cf94484 and a region
     - placement (DPL-0017)
     - 
     - 
     - 
     - 
     - 
     - 
     - placement.rst
   * - Loop in a box in the window band's centre
     - cf94484 and a region
     - placement
     - -130.5
     - -26.4
     - not run
     - 
     - not run
     - 
     - placement.rst
   * - Placement density 0.70
     - cf94484 and a change
     - placement
     - -0.2 (-348.8 on the estimate's global route)
     - -0.00
     - not run
     - 1,780
     - not run
     - 
     - placement.rst
   * - ECO route of one buffer on the routed block
     - c8279eb (scratch)
     - ECO detailed route, first round to 60%
     - 
     - 
     - 
     - 
     - 929 at 60% of the first round (DRT-1231 once, passed by a retry)
     - 
     - routing.rst
   * - Release run: placement (clean checkout, empty build folder)
     - 854e435
     - placement
     - +2.1 (estimate)
     - 0.00
     - not run
     - 720 (estimate)
     - not run
     - 9,265
     - placement.rst
   * - Release run: clock tree (bounded setup repair, 1,739 s)
     - 854e435
     - clock tree
     - -63.2
     - -3.77
     - +7.5
     - 
     - 
     - 9,883
     - clock_tree.rst
   * - Release run: global route and repair (3,989 s of setup repair)
     - 854e435
     - global route
     - -118.5 (the repairs' routes; -187.7 on a new global route)
     - -10.43
     - +10.0
     - 36
     - 
     - 9,997
     - routing.rst (Estimate and route)
   * - Global-route stage with its routes kept, moved nets rerouted
     - 854e435 and the change to grt.tcl and route.tcl
     - global route
     - -134.0
     - -9.89
     - +3.5
     - 36
     - 
     - 9,997
     - routing.rst (Estimate and route)
   * - Release run: detailed route, ten rounds (9,353 s at 8 threads)
     - 854e435
     - detailed route
     - -235.9 (extracted)
     - -34.40
     - -30.9
     - 42
     - 4
     - 
     - routing.rst (Detailed route of commit 854e435)
   * - Release run: ECO, buffers only
     - 854e435
     - ECO detailed route, stopped in its first round
     - -235.9
     - -34.34
     - +5.1 (repair's estimate)
     - 
     - 1,438,647 at 30% of the first round
     - 
     - routing.rst (ECO of commit 854e435)
   * - Setup repair by flavour swap on the routed block
     - 854e435 (scratch)
     - ECO, crashed at the first swap (Signal 11 in the global router)
     - -235.9
     - -34.40
     - 
     - 
     - 
     - 
     - routing.rst (Flavour swaps on the routed block)
   * - Detailed route on the global-route stage's own routes
     - 854e435 and the change to grt.tcl and route.tcl
     - detailed route, ten rounds (12,358 s at 6 threads, low priority)
     - -227.8 (extracted, scratch)
     - -18.69
     - -12.2
     - 36
     - 1
     - 
     - routing.rst (Estimate and route)
   * - Release run: final stage and sign-off
     - b31f323 (stages up to the route from 854e435, same scripts)
     - sign-off
     - -235.9
     - -34.40
     - -30.9
     - 42
     - 4 (2 shorts)
     - 9,997
     - signoff.rst (Release run)
   * - ECO divergence traced: detailed route alone, and with the SPEF of another session
     - 2a6a102 route (scratch)
     - first detailed-route round of the ECO
     - 
     - 
     - 
     - 
     - 1 and 713 at 30% (1,489,978 with extraction in the session)
     - 
     - routing.rst (ECO route and the extractor)
   * - Clock tree with the early branches delayed
     - 574d27c on the placement of a3888ee (scratch folder)
     - clock tree
     - -15.5
     - -0.18
     - +7.6
     - 
     - 
     - 9,865
     - clock_tree.rst (Early branches delayed)
   * - Global route with the branches balanced again, hold margin 20 ps
     - 8de8bd8 with a hold margin of 20 ps (scratch folder)
     - global route, stopped in the hold repair
     - -89.9 (global route)
     - -6.43
     - not finished
     - 20
     - 
     - 
     - clock_tree.rst (Early branches delayed)
   * - ECO on the kept-routes route, SPEF from the extract stage
     - 588bcd7 on the route of the 2a6a102 scripts (scratch folder)
     - ECO detailed route, seven rounds
     - -202.6 (repair's estimate)
     - -18.49
     - +5.0 (repair's estimate)
     - 
     - 1
     - 
     - routing.rst (ECO route and the extractor)
   * - ECO on the kept-routes route: final stage and sign-off
     - 588bcd7 on the route of the 2a6a102 scripts (scratch folder)
     - sign-off (not from a clean checkout)
     - -214.2
     - -18.33
     - +4.9
     - 
     - 1 (no short)
     - 10,007
     - signoff.rst (ECO on the kept-routes route)
   * - Global route of the balanced tree (``make signoff THREADS=8``, from the clock-tree
       checkpoint)
     - baf922b
     - global route
     - -76.6 (global route)
     - -4.64
     - -2.3 (global route)
     - 20
     - 
     - 10,107
     - clock_tree.rst (Balanced tree at global route)
   * - Placement on the calibrated estimate, timing-driven weights, SC registers moved,
       loop mapped for 700 and 550 ps, SC registers in a centre box (six placements)
     - baf922b and one change each (scratch folders)
     - placement
     - -19.0 to -128.8 (estimate x1.3)
     - -0.37 to -18.07
     - not run
     - 660 to 2,882
     - not run
     - 9,312 to 9,456
     - placement.rst (Calibrated estimate and the loop's mapping)
   * - Placement on the calibrated estimate, loop mapped for 550 ps
     - 5bb4254 (scratch folder)
     - placement
     - -78.7 (estimate x1.3; +50.8 at x1.0)
     - -2.28
     - not run
     - 657
     - not run
     - 9,312
     - placement.rst (Calibrated estimate and the loop's mapping)
   * - Clock tree of that placement (global-route stage stopped for the next row's)
     - 5bb4254 (scratch folder)
     - clock tree
     - -95.0 (estimate x1.3)
     - -6.91
     - +1.4
     - 
     - 
     - 
     - placement.rst (Calibrated estimate and the loop's mapping)
   * - Placement with the SC registers in the window band
     - 486ec3d (scratch folder)
     - placement
     - +2.9 (estimate x1.3; +77.9 at x1.0)
     - 0.00
     - not run
     - 2,713
     - not run
     - 9,477
     - placement.rst (Calibrated estimate and the loop's mapping)
   * - Clock tree of that placement
     - 486ec3d (scratch folder)
     - clock tree
     - -40.2 (estimate x1.3)
     - -2.38
     - +3.8
     - 
     - 
     - 10,144
     - placement.rst (Calibrated estimate and the loop's mapping)
   * - Detailed route, ECO, final stage and sign-off of the balanced tree
       (``make signoff THREADS=8``)
     - baf922b
     - sign-off (SIGNOFF FAIL, 23 passed)
     - -367.6 (extracted; -157.4 at the ECO's own estimate)
     - -20.26
     - -1.1
     - 20
     - 16 after route (3 shorts), 1 after the ECO
     - 10,122
     - routing.rst (Detailed route of the balanced tree), signoff.rst (Balanced tree, commit
       baf922b)
   * - Global route of the placement with the SC registers in the window band
     - 486ec3d (scratch folder)
     - global route, stopped in the hold repair when the machine stopped
     - -31.5 (global route, after 1,200 moves; -165.7 before)
     - -2.47
     - not finished
     - 196
     - 
     - 
     - clock_tree.rst (Setup repair with scan_en held)
   * - Clock tree again, with and without scan_en held at 0 in the setup repair
     - da6838e, and da6838e with the change of the next commit (``make cts THREADS=7``)
     - clock tree
     - -40.2 and -10.5 (estimate x1.3)
     - -2.38 and -0.07
     - +3.8 and +3.8
     - 
     - 
     - 10,143.7 and 10,142.5
     - clock_tree.rst (Setup repair with scan_en held)
   * - Placement and clock tree again on an empty build folder (``make cts THREADS=12``)
     - 5b71634
     - clock tree
     - +2.9 at placement, -10.5 after the tree (estimate x1.3)
     - 0.00 and -0.07
     - +3.8
     - 
     - 
     - 10,142.5
     - routing.rst (Route of the clock tree with scan_en held, commit 7a3ffeb)
   * - Global route, route, ECO with slew repair, flavour swaps and sign-off
       (``make grt``, ``route``, ``eco``, ``signoff``, each with ``THREADS=12``)
     - 7a3ffeb
     - sign-off (SIGNOFF FAIL, 22 passed)
     - -28.4 at global route; -118.6 routed, -203.1 after the ECO, -163.4 after the swaps
       (extracted; sign-off -163.4)
     - -0.79, -7.33, -17.46, -8.72 (sign-off -8.82)
     - +9.5
     - 202
     - 96 after route (48 shorts); sign-off 15 (6 shorts) after the ECO
     - 10,399.3
     - routing.rst (Route of the clock tree with scan_en held, commit 7a3ffeb), signoff.rst
       (Flavour swaps, commit 7a3ffeb)
   * - ECO with hold repair only, flavour swaps and sign-off, on the same route
       (``make eco``, ``make signoff``, each with ``THREADS=12``)
     - 0a7db07
     - sign-off (SIGNOFF FAIL, 22 passed)
     - -118.8 after the ECO, -94.4 after the swaps (extracted; sign-off -94.4)
     - -7.35 and -4.12 (sign-off -4.24)
     - +8.6
     - 202
     - 343 by the ECO router's count; sign-off 52 (31 shorts)
     - 10,348.0
     - routing.rst (ECO with hold repair only, commit 0a7db07), signoff.rst (Hold-only ECO,
       commit 0a7db07)
   * - Placement and clock tree on the grid with core M5 straps at 10.8 um, SC registers
       planned 80 ps late (``make cts THREADS=14``)
     - 7b3fa84
     - clock tree
     - +2.2 at placement, -0.3 after the tree (estimate x1.3)
     - 0.00 and -0.27
     - +5.9
     - 1,861
     - 
     - 10,115.2
     - routing.rst (Grid at 10.8 um and the late SC clock), clock_tree.rst (Late clock at
       the SC registers)
   * - SC registers 160 ps late, four versions in a scratch worktree (not on main), 6 threads
     - scratch
     - clock tree; global route for the last version
     - -96.6, -117.2, -15.7 and -3.1 after the tree; -43.0 at global route
     - 
     - +7.6; -41.3 at global route
     - 150
     - 
     - 
     - clock_tree.rst (Late clock at the SC registers)
   * - Global route and detailed route of that clock tree (``make grt``, ``make route``,
       ``THREADS=14``)
     - 7b3fa84
     - detailed route
     - -72.3 at global route; -106.1 routed (extracted)
     - -2.85 and -7.32
     - -20.0 and -20.8
     - 147
     - 52 (10 shorts)
     - 10,297.9
     - routing.rst (Grid at 10.8 um and the late SC clock)
   * - Hold-only ECO on that route
     - scripts of 0a7db07
     - ECO, lost at its end (its script was edited while it ran)
     - -106.1
     - -7.32
     - +10.0
     - 
     - 50 by the ECO router's count
     - 
     - routing.rst (Grid at 10.8 um and the late SC clock)
   * - ECO with the SC registers' later clock, final stage and sign-off (``make eco``,
       ``make signoff``, ``THREADS=14``)
     - 2d23ded
     - sign-off (SIGNOFF FAIL, 21 passed)
     - -46.2 after the ECO, -46.0 extracted, -6.4 after the swaps; sign-off -18.5
     - -0.99 and -0.03 (sign-off -0.105)
     - +6.3
     - 147
     - 15 by the ECO router's count; sign-off 11 (8 shorts)
     - 10,334.3
     - routing.rst (Grid at 10.8 um and the late SC clock), signoff.rst (Grid at 10.8 um and
       the late SC clock, commit 2d23ded)
   * - ECO with straps added in one macro channel, final stage and sign-off (``make eco``,
       ``make signoff``, ``THREADS=14``)
     - bf1c1d0
     - sign-off (SIGNOFF FAIL, 21 passed, ir only on its pending row)
     - -6.3 after the swaps; sign-off -18.9
     - -0.03 (sign-off -0.107)
     - +6.3
     - 147
     - 33 by the ECO router's count; sign-off 25 (8 shorts)
     - 10,334.3
     - routing.rst (Grid at 10.8 um and the late SC clock), signoff.rst (Channel straps by
       ECO, commit bf1c1d0)
   * - SC registers and the byte halves' error flags on their groups' clock gates, channel
       straps in the grid, 25 um leaf clusters (``make place``, ``make cts``, ``THREADS=14``)
     - 923af4b
     - clock tree (stopped in global route)
     - -94.1 at placement, -59.2 after the tree
     - -11.68 at placement
     - +10.0
     - 2,659
     - 
     - 
     - placement.rst (Head loop placement spread)
   * - Six placement trials of that netlist and one of the error flags' change alone
       (boxes for the loop registers, SC latency in the placer; 4 and 14 threads)
     - scratch worktrees
     - placement
     - -86.5 to -166.9
     - 
     - 
     - 
     - 
     - 
     - placement.rst (Head loop placement spread)
   * - Netlist of bc1ea4f with the channel straps and 25 um leaf clusters
       (``make place``, ``make cts``, ``THREADS=14``)
     - 214af14
     - clock tree (stopped in global route)
     - +3.1 at placement, -0.25 after setup repair, -123.4 after hold repair
     - 
     - +6.9
     - 1,959
     - 
     - 
     - clock_tree.rst (Hold repair on the slot_ready trunk)
   * - The full flow on the netlist of bc1ea4f: channel straps, 25 um leaf clusters, hold
       repair off ``slot_ready``'s first nets (``make place`` at 214af14, then ``make cts``,
       ``grt``, ``route``, ``eco``, ``signoff``, ``THREADS=14``)
     - 076baee
     - sign-off (SIGNOFF OPEN, 22 passed)
     - +2.0 after the tree; +0.1 in the global route's repair, -48.2 after legalization;
       -125.6 routed; -79.5 after the ECO; -17.1 after the swaps; sign-off -7.5
     - -0.09 after the swaps (sign-off -0.024)
     - -1.5 (sign-off -1.55 at FF)
     - 161
     - 180 routed (59 shorts), 185 by the ECO router's count; sign-off 172 (53 shorts)
     - 10,319.4
     - routing.rst (Route of commit 076baee), signoff.rst (Channel straps in the grid, commit
       076baee)
   * - Channel straps with their M6 patches, strap column x = 89.7 um without rail stacks
       outside the macro block and the output band, global route run again on GRT-0229,
       hold repair as at 076baee, the builder's own leaf clusters (``make place`` at ee09a54,
       ``THREADS=7``; ``make cts``, ``grt``, ``route``, ``eco``, ``signoff`` at 8c868d3,
       ``THREADS=14``)
     - 8c868d3
     - sign-off (SIGNOFF FAIL, 21 passed, ir failed)
     - +2.3 at placement; -9.2 after the tree; -90.1 after the global route's repair;
       -135.5 routed; -76.0 after the ECO; +2.3 after the swaps; sign-off +2.3
     - 0.00 after the swaps
     - -10.4 after the global route; +0.3 after the swaps (sign-off -10.95 at SS, -7.87 at FF)
     - 71
     - 49 routed; sign-off 200
     - 10,326.6
     - signoff.rst (Grid patches and the strap column, commit 8c868d3), clock_tree.rst (Hold
       repair keep-out on the stall net's branches), power_grid.rst (Patches of the copied
       straps and the strap column over the write side)
   * - Core straps at 8.73 um, one column centred on each macro pair, every column with its
       rail stacks; output port buffers at their pins; stall net split at the placement stage
       (``make pdn``, ``scan`` at 4e45e45; ``make place`` to ``signoff`` at fa28ccc,
       ``THREADS=14``)
     - 70436ae
     - sign-off (SIGNOFF FAIL, 21 passed; ir failed only on its stale pending row, 1.66%)
     - +1.1 at placement; +12.3 after the tree; -79.0 after the global route's repair;
       -142.7 routed; -76.7 after the ECO; -36.1 after the swaps; sign-off -36.1
     - -0.18 after the swaps
     - +7.3 after the tree; -20.6 after the global route; -11.0 after the swaps (sign-off -11.0
       at FF, met at SS)
     - 107
     - 30 routed, 30 by the ECO's router; sign-off 23
     - 10,285.6
     - signoff.rst (Grid at a third of the macro pairs' pitch, commit 70436ae), routing.rst
       (Route of commit 70436ae), power_grid.rst (Core straps at a third of the macro pairs'
       pitch), clock_tree.rst (Stall net split at the placement stage)
   * - ECO hold repair with 25 ps more hold uncertainty on the SC registers' clock pins, on the
       routed database of the row above (``make eco``, ``signoff`` at f77ef44, ``THREADS=14``)
     - f77ef44
     - sign-off (SIGNOFF OPEN, 22 passed; every failure pending)
     - -142.7 routed; -76.7 after the ECO; -41.3 after the swaps; sign-off -41.3
     - -0.24 after the swaps
     - +7.6 after the swaps (sign-off +9.5 at FF, met at every corner)
     - 107
     - 82 by the ECO's router; sign-off 76
     - 10,302.5
     - signoff.rst (ECO with the SC registers' hold margin, commit f77ef44)
   * - Whole flow from synthesis on a new machine; detailed route at 24 rounds; ECO with
       repeaters on long wires and the enable paths' hold keep-out (``make synth`` to
       ``route`` on the stage scripts of f77ef44 and fb19f75, ``make eco`` to ``signoff`` at
       b5db97d, ``THREADS=14``)
     - b5db97d
     - sign-off (SIGNOFF OPEN, 22 passed; every failure pending)
     - +1.1 at placement; +12.3 after the tree; -132.8 after the global route's repair;
       -179.6 routed; -139.5 with the repeaters; -66.3 after the ECO's repair; -260.7 on the
       ECO's route; -148.1 after the swaps; sign-off -148.1
     - -4.81 after the swaps
     - +7.3 after the tree; -36.7 after the global route; sign-off -69.6 at FF, -73.7 at SS
     - 107
     - 6 routed; 4,837 by the ECO's router
     - 10,326.4
     - routing.rst (Route and ECO of commit b5db97d), signoff.rst (ECO repeaters, commit
       b5db97d)
   * - ECO without repeaters on the route of the row above (``make eco`` at 70576a3,
       ``THREADS=14``, stopped after eight route rounds at the end of the session)
     - 70576a3
     - ECO, detailed route not finished
     - -179.6 routed; -106.5 after the ECO's repair
     - -6.50 after the ECO's repair
     - +10.0 by the ECO's estimate
     - 
     - 3,241 after eight rounds of the ECO's router
     - 
     - routing.rst (Route and ECO of commit b5db97d)
   * - Global route with the balancing buffers legalized at once and the clock tree held in
       place, from the clock tree of the b5db97d run (``make grt``, ``route`` at a6fd827,
       ``THREADS=14``)
     - a6fd827
     - detailed route
     - -227.8 after balancing; -14.2 after the repairs; -54.4 at the stage's end; -73.2 routed
     - -0.87 at the stage's end; -4.54 routed
     - -5.4 at the stage's end; -7.4 routed
     - 107
     - 18 routed
     - 
     - routing.rst (Clock tree moved by legalization; Route and ECO of commit a6fd827)
   * - ECO with the SC clock delay per leaf bounded by hold, on the route of the row above
       (``make eco``, ``final``, ``signoff`` at 202d1fe, ``THREADS=14``)
     - 202d1fe
     - sign-off (SIGNOFF OPEN, 22 passed; every failure pending)
     - -73.2 after the ECO (no SC delay); -73.3 on the ECO's route; -44.5 after the swaps;
       sign-off -44.5
     - -0.30 after the swaps
     - +10.0 by the ECO's estimate; sign-off +2.5 at FF, met at every corner
     - 107
     - 112 by the ECO's router; sign-off 4
     - 10,280.3
     - signoff.rst (Clock tree held through the global route, commit 202d1fe)
   * - Descriptor-poison RTL with the end bank from the end vectors, from an empty build folder
       (``make synth`` to ``grt`` at 78a9d89, ``THREADS=14``); stopped after the global route
     - 78a9d89
     - global route
     - -151.3 at placement; -117.7 after the tree; -181.9 after balancing; -141.0 after the
       repairs; -134.7 at the stage's end
     - -15.44 at placement; -6.52 after the tree; -8.38 at the stage's end
     - +5.9 after the tree; -9.8 at the stage's end
     - 299
     - 
     - 9,592.9 at placement
     - placement.rst (Placement of the descriptor-poison RTL, commit 78a9d89)
   * - Descriptor-poison RTL with the end bank from the count at position 32, from an empty
       build folder (``make synth``, ``place`` at ``THREADS=14``; ``make cts``, ``grt`` at
       ``THREADS=4``; flow scripts of 5115377)
     - 5115377
     - global route
     - -71.8 at placement; -10.0 after the tree; -262.3 after balancing; -99.0 after the
       repairs; -106.4 at the stage's end
     - -4.99 at placement; -0.02 after the tree; -12.61 at the stage's end
     - +6.5 after the tree; -5.1 at the stage's end
     - 557
     - 
     - 9,540.6 at placement
     - placement.rst (Placement of the descriptor-poison RTL, commit 78a9d89)
   * - Detailed route of the row above (``make route THREADS=14`` at 5115377, 24 rounds at
       most); stopped in round 13 without a database
     - 5115377
     - detailed route, not finished
     - 
     - 
     - 
     - 557
     - 644 after round 12 (5,130 after round 3, 810 after round 10)
     - 
     - routing.rst (Route of commit 5115377)
   * - Placement of 5115377 with ``-routability_use_grt`` (scratch worktree, 12 threads)
     - 5115377 and the option
     - placement, stopped on a floating-point exception in the timing-driven step
     - 
     - 
     - not run
     - 
     - 
     - 
     - placement.rst (Placement's routability on commit 5115377)
   * - Placement of 5115377 at a target density of 0.54 (scratch worktree, 12 threads)
     - 5115377 and the option
     - placement
     - -164.5
     - -34.59
     - not run
     - 7,603 (estimate; 5,092 at 0.60)
     - 
     - 
     - placement.rst (Placement's routability on commit 5115377)
   * - Seven placements of 5115377: SC box 2.16 um tall at the foot and at the top of the
       window band, no SC region, north band 17.76 um, both, north band 19.92 um with a
       4.68 um window band (scratch folders, 5 and 7 threads, first global route on each
       placed database)
     - 5115377 and the change
     - placement
     - -51.7 to -182.4
     - -2.04 to -81.40
     - not run
     - first global route 28 to 1,016 (354 as committed)
     - 
     - 9,657.3 with the north band of 19.92 um
     - placement.rst (North band and window band)
   * - Clock tree of the north band of 17.76 um and of 19.92 um (scratch folders, 10 and 14
       threads, first global route on each database)
     - 5115377 and the change
     - clock tree
     - -67.3 and -104.1
     - -8.48 and -5.20
     - +6.4 and -3.6
     - first global route 360 and 283 (643 as committed)
     - 
     - 
     - placement.rst (North band and window band)
   * - Global route on the north band of 19.92 um (``make grt THREADS=14`` from the clock tree
       of the row above)
     - c47b372
     - global route
     - -178.9 after balancing; -21.1 after the repairs; -66.3 at the stage's end
     - -5.36 at the stage's end
     - -0.5 at the stage's end
     - 277
     - 
     - 10,474.8
     - placement.rst (North band and window band)
   * - Detailed route of the row above (``make route THREADS=14`` at 47ee587), stopped after
       two rounds at the end of the session, no database
     - 47ee587
     - detailed route, not finished
     - 
     - 
     - 
     - 277
     - 18,339 after round 1 (19,291 at 5115377)
     - 
     - routing.rst (Route of commit c47b372, first two rounds)
   * - Placement of the rule 3 RTL on the floorplan of c47b372 (``make place THREADS=7``)
     - de55b61
     - placement
     - -0.5
     - -0.003
     - 
     - 1,431 (estimate)
     - 
     - 9,323.8
     - placement.rst (Placement of the rule 3 RTL)
   * - Clock tree and global route of the row above (``make cts THREADS=14``, ``make grt
       THREADS=14``)
     - de55b61
     - global route
     - +5.2 after the tree; -114.8 after balancing; 0.5 after the repairs; -7.0 at the stage's
       end
     - -0.01 at the stage's end
     - +3.1 after the tree; -3.7 at the stage's end
     - 91
     - 
     - 10,100.1
     - placement.rst (Placement of the rule 3 RTL)
   * - Detailed route of the row above (``make route THREADS=14``)
     - de55b61
     - detailed route
     - 
     - 
     - 
     - 91
     - 4 after 24 rounds (6,138 s)
     - 
     - routing.rst (Route of the rule 3 RTL, commit de55b61)
   * - ECO, final stage and GDS of the row above (``make gds THREADS=14``)
     - de55b61
     - GDS
     - -76.1 routed; +2.8 after the final stage's flavour swaps
     - 0.00 after the final stage
     - -8.6 routed; +10.0 after the ECO's hold repair; +2.7 after the final stage
     - 
     - 4 after the ECO's route
     - 
     - routing.rst (Route of the rule 3 RTL, commit de55b61)
   * - Sign-off run and own checks of the row above (``make signoff-run THREADS=12``, ``make
       own-checks THREADS=3``)
     - de55b61
     - sign-off
     - -2.9 at SS on 1 endpoint (slot_ready to a clock-gate enable); +142.6 at TT, +221.6 at FF
     - -0.003
     - +2.7 at FF, +10.1 at TT, +18.4 at SS
     - 
     - 4 routing items (M4 end-of-line keep-outs); 9 V1.S.3 markers; 0 LVS shorts
     - 10,116.2
     - signoff.rst (Rule 3 RTL, commit de55b61)
