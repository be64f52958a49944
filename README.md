# ibq: instruction byte queue and compaction stage

ibq (Lemongrass-IBQ) is the instruction byte queue and compaction stage of a wide x86 core.
Predecode writes one 32-byte chunk per cycle into a 64-entry queue held in 18 SRAM macros (two
banks by chunk parity). A one-cycle head-advance loop finds up to eight complete instructions in a
36-byte window at the head, and a three-stage compaction network hands them to decode as one
group of up to eight slots of up to 15 bytes. Parity is generated on write and checked on read, a
configuration ring sets the slot limit and reads the error count, and the branch unit's
resolved-branch bus passes through in exactly two cycles. The block is built flat in ASAP7 for
800 MHz at the slow corner (SS, 0.63 V, 100 C).

![The routed block: macros in two tiers at the centre, the through bus's stations at the east and west ends (yellow)](runs/final.png)

The block is **not signed off**. The release run (Release 1.0 below) took it from a clean
checkout through every stage to a final database and GDS. The latest sign-off run (commit
202d1fe) ends in SIGNOFF OPEN: every item that fails (setup, routing, DRC, LVS, clocks, slew)
stands on a row of `signoff/pending` that names it, with its figure and cause (see Status).
That run is of the RTL before commits 78a9d89 and 5115377, which mend two defects at the ports
(see RTL freeze). The RTL at commit 5115377 has been placed (-71.8 ps) and taken through the
clock tree (-10.0 ps) and the global route (-106.4 ps, TNS -12.61 ns, hold -5.1 ps, overflow
557), but not yet routed or signed off ([placement record](runs/placement.rst), section
Placement of the descriptor-poison RTL).

## Targets and measured results

Figures of the latest complete run, of the RTL before commit 78a9d89: the build folder of the run of commit b5db97d (synthesis
to clock tree at the stage scripts of commit f77ef44), then `make grt` and `make route` at
commit a6fd827, and `make eco`, `final` and `signoff` at commit 202d1fe, all at 14 threads
([sign-off record](runs/signoff.rst), section Clock tree held through the global route,
commit 202d1fe). Where an earlier run read better, its figure is given too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS with 5% OCV, setup uncertainty 40 ps | -44.5 ps worst setup slack at SS on 15 endpoints, TNS -0.30 ns, on the head loop's paths into the SC registers (+119.8 ps at TT, +170.9 ps at FF); not met (-41.3 ps at f77ef44, +2.3 ps at 8c868d3) | 202d1fe |
| Hold | at FF, 10 ps uncertainty | +2.5 ps at FF, +13.5 ps at TT, +23.6 ps at SS; met | 202d1fe |
| Ring clock | 200 MHz, asynchronous | no ring_clk path fails in the sign-off run | 202d1fe |
| Throughput at the 36-byte window | at least 7.25 instructions per cycle | 7.79 on the RTL and on the synthesized and final netlists | 202d1fe (bench, gatesim, goals) |
| Chunk latency, empty queue | at most 9 cycles | 8 on the RTL and on both netlists | 202d1fe |
| Through bus | exactly 2 cycles | 2 on the RTL and on both netlists; two flops on every bit of the final netlist (`checks/through_bus.tcl`) | 202d1fe |
| Cells | about 50,000 | 47,500 at synthesis, 63,112 placed after routing | 202d1fe |
| Outline | about 2.5:1 at 46% starting utilization, fixed at RTL freeze | core 213.408 x 86.400 um, 2.47:1, 46.02% at the start | `checks/utilization.tcl`, 202d1fe |
| SLVT share | at most 28% of cells | 12.22% of 63,112 cells | `checks/slvt_share.tcl`, 202d1fe |
| Scan | chains of at most 400 flops, one clock per chain | 24 chains, 284 flops at most; all 24 flush on the final netlist, and shift with routed delays at FF and SS (worst hold +22.0 ps at FF) | `make scan-flush`, `make scan-shift-timing`, 202d1fe |
| Clock skew | (own bars: registers 100 ps, macros within 50 ps of the registers' mean) | registers 61.1 ps on clk, 13.2 ps on ring_clk, macros 17.0 ps from the mean; the SC registers less their planned 80 ps within the registers' window (410.0 to 461.2 ps against 371.7 to 471.7 ps); met | `checks/clock_skew.tcl`, 202d1fe |
| Port registers' clock and clock slew | sign-off's bars (62.5 ps from the mean, 60 ps of slew) | the ungated SC registers, which are port registers, up to 93.8 ps after the mean at SS; clock slew 93.5 ps at TT on 15 pins of bank 0's hold registers; not met | 202d1fe |
| Signal routing | M1 to M7, no violation | 4 items by sign-off's check (2 shorts, 1 M6 spacing at the strap column x = 119.0 um); LVS 2 shorts; DRC: V1.S.3, 15 markers, and M6.S.1, 2, beyond a stock block's classes; not met | 202d1fe |
| Static IR drop | within 3% per rail | VDD 1.93%, VSS 1.55%; met | 202d1fe |
| Slew | Liberty and sign-off limits | 29 pins over at SS, worst 0.384 ns (8 at bf1c1d0); not met | 202d1fe |
| Power | (no target) | 136.0 mW on the sustained workload, at TT | 202d1fe |

Timing and power rest on the macro's typical-only view, with a 10% derate on its delays, and
are estimates where a path touches a macro.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ibq` |
| `tb/` | the top-level bench `ibq_tb` and its reference model, and the macro's behavioural model |
| `tests/unit/` | unit benches of the read side, the compaction network and the periphery |
| `tests/scan/`, `tests/xcheck/` | the scan flush of a gate-level netlist and the four-state simulation of the RTL |
| `tests/cases/` | bad inputs that each of the project's own checks must fail |
| `model/` | the cycle model of the read side (`python3 model/ibq_model.py --table`) |
| `constraints/` | SDC by mode: `ibq_func.sdc`, `ibq_shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | the project's own measurements on the layout: utilization, SLVT share, clock skew, through bus, bus plan |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface, design review, bus plan |
| `runs/` | run records, pictures and report excerpts |

## Building

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, `jq`, and the project's sign-off tool `signoff`, which
the project needs for every check of its function, timing and layout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the cycle model's self-test, the four-state check, the bench with coverage and mutants (the bench fails itself when a throughput, latency or through-bus figure misses its bound), synthesis, floorplan, power grid, scan swap, placement, the floorplan and scan check, and `signoff --early` on the placed database |
| `make synth` | the netlist `build/ibq/synth.v` |
| `make place`, `cts`, `grt`, `route` | the flow up to each stage, a checkpoint per stage under `build/ibq/` |
| `make eco` | on the routed database, with the parasitics that the extract stage (`flow/extract.tcl`) writes in a session of its own: a later clock at the SC registers, hold repair and an incremental route; `final` reads its database |
| `make final` | the extract stage again on the ECO's database, then flavour swaps to SLVT of the drivers of pins over the slew limit and on the paths within 10 ps of setup (`flow/flavour_swap.tcl`, through `replace_cell`, so every wire stands), fill, the final database, netlist, DEF and SPEF |
| `make gds` | `build/ibq/final.gds`, the final DEF streamed with the cells' layouts |
| `make views` | hand-off views: GDS, LEF, netlist, the SDC of each mode, and a timing model and SPEF at SS, TT and FF |
| `make signoff` | the whole flow, `signoff run signoff/ibq.toml --record runs/signoff.csv`, then the project's own checks (`make own-checks`) |
| `make check-cases` | each of the project's own checks on a bad input, which it must fail |
| `make bench` | `signoff run signoff/ibq.toml --only lock,design,bench` |
| `make early` | `signoff run signoff/ibq.toml --early build/ibq/place.odb` |

A stage is redone when the content of its inputs changes. `THREADS` (default 8) sets the thread
count of every tool.

## RTL freeze

The RTL is frozen at commit 36609d4 (`rtl/`, `design.json`, window of 36 bytes). The outline
that the 46% starting utilization gave is fixed from then on, and `flow/floorplan.tcl` stops
on a netlist that moves the starting utilization more than a point from 46%:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 217.728 | 90.720 | 19,752.3 |
| Core | 213.408 | 86.400 | 18,438.5 |

The core is 2.47:1, and the starting utilization is 45.95% (`checks/utilization.tcl`). A later
RTL change needs a reason from a report, a review or a failing test.

Commits 78a9d89 and the one after it changed the frozen RTL for two defects that bench steps
show: a descriptor
error now poisons every slot from its chunk, and `slot_valid`, `chk_credit` and
`ring_out_valid` are low from the first cycle of their domain's reset. The window, the latency
of 8 cycles and the outline are unchanged. The netlist gains 20 registers: each slot's end-mark
bank at SC and its descriptor flag at X1, and each bank's descriptor flag in its byte half and
in its hold register.

## Release 1.0

Release 1.0 is the flow of commit b31f323. `make signoff THREADS=8` ran in a clean clone of
commit 854e435 with an empty build folder through the detailed route; its ECO stage then
diverged and was stopped, commit b31f323 made the final stage read the routed database (no
earlier stage's script changed), and `make signoff THREADS=9` at b31f323 in the same clone
finished the final stage, the GDS, the sign-off run and the project's own checks. Then
`signoff run signoff/ibq.toml --release` ran on that build with the pending list of commit
239f368 ([record](runs/signoff.rst), section Release run). Its verdict is SIGNOFF FAIL (23
passed, lock and ir among them; failed: routing, drc, lvs, slack, clocks, electrical), and the
block is **not signed off**. Each miss, with
its reason:

- Setup misses by 235.9 ps at SS on the head loop's SC stage (446 endpoints). The loop's
  15,221-cell cone spreads over most of the width while its registers sit east of the centre.
  Six attempts are recorded (runs table); the fix left is structural (a compact loop, in RTL
  or placement).
- Hold misses by 30.9 ps at FF on 18 endpoints, scan inputs of the head mask and mark halves
  and the bank reads' hold registers (TT -14.7 ps, SS -7.1 ps). The ECO repairs
  them on its own estimate (+5.1 ps), but its detailed route diverges, so the final database
  does not have its buffers.
- The detailed route leaves 4 violations, 2 of them shorts on M2 in the north band, which LVS
  finds; DRC finds one rule class beyond a stock block's (V1.S.3, 11 markers).
- 522 pins exceed the slew limit at SS; the ECO would buffer them (same cause as hold).
- The head mask registers stand 89.3 ps after the port registers' mean (bar 62.5 ps), and
  one clock pin has 64.6 ps of slew at TT (bar 60 ps).
- The project's own checks: register skew on clk is 133.5 ps against the own bar of 100 ps,
  and every planned bus misses its layer bar and most of their station areas (bus plan, 13
  misses).
- `ir` failed only on its pending row, which is removed: both rails pass.

The later commit 2a6a102 keeps the global-route stage's routes for the detailed router. On its
route setup is -227.8 ps, TNS -18.69 ns, hold -12.2 ps and the router leaves one violation
([routing record](runs/routing.rst), section Estimate and route).

The ECO stage routes since commit 588bcd7: its detailed route had diverged because the
extraction in the same session reorders the database's wires, and the stage now reads the
SPEF of an extract stage of its own. On the route of commit 2a6a102 (a scratch folder, not a
clean checkout) the ECO and final stages of commit 588bcd7 gave, in `signoff run`: hold met at
every corner (+4.9 ps), no short (LVS passes), one router violation (M6 spacing to VDD), setup
-214.2 ps on 243 endpoints, 128 pins over the slew limit at SS, port registers up to 70.4 ps
from the mean ([sign-off record](runs/signoff.rst), section ECO on the kept-routes route).
Commits 574d27c and 8de8bd8 delay the clock tree's early branches: at the clock-tree stage
setup went from -63.2 to -15.5 ps and the register skew from 81.0 to 39.4 ps, and at the global
route from -118.5 to -89.9 ps after repair ([clock-tree record](runs/clock_tree.rst), section
Early branches delayed). A block routed with them has not been through sign-off yet.

The placement estimate had read the routed block 135 ps too well. Commit 5bb4254 estimates the
placement's and the clock tree's wires with the platform's values times 1.3, which matches the
sign-off extraction of a routed block within 0.2 ns of TNS ([routing record](runs/routing.rst),
section Estimate and extraction), and has synthesis map the head loop's module for the least
delay that ABC reaches (634 against 955 ps of logic). Commit 486ec3d holds the SC registers to
the window band under the macro block. On the calibrated estimate the placed block went from
-123.0 ps (TNS -18.6 ns) to +2.9 ps with no failing endpoint, while the placement's own
overflow estimate rose from 720 to 2,713 ([placement record](runs/placement.rst), section
Calibrated estimate and the loop's mapping). That flow has not been routed yet.

`make signoff THREADS=8` at commit baf922b routed the balanced tree: SIGNOFF FAIL with 23
checks passed. Every clock item passed (port registers and clock slew), and the register skew
fell to 61.7 ps (own bar 100 ps). Setup at SS was -367.6 ps (TNS -20.26 ns), hold -1.1 ps at
FF on one scan input, 188 pins over the slew limit at SS, one router violation and 8 V1.S.3
markers ([sign-off record](runs/signoff.rst), section Balanced tree, commit baf922b). The
setup figure comes from one ECO buffer that drove 59.2 fF: the ECO had timed the nets that it
made with no wire. The ECO stage now estimates them before it reads the extracted parasitics
([routing record](runs/routing.rst), section Detailed route of the balanced tree). The
clock-tree stage now holds `scan_en` at 0 during its setup repair, which took the clock tree of
commit 486ec3d from -40.2 to -10.5 ps (TNS -2.38 to -0.07 ns) at equal hold and area
([clock-tree record](runs/clock_tree.rst), section Setup repair with scan_en held). Neither
change has been through global route, routing or sign-off yet.

The placement with the SC registers in the window band and the clock tree with `scan_en` held
were routed at commits 7a3ffeb and 0a7db07 ([routing record](runs/routing.rst), sections Route
of the clock tree with scan_en held and ECO with hold repair only). The global route overflowed
by 202 and read -28.4 ps after repair; the extracted route read -118.6 ps. The final stage now
swaps the cells of the paths within 10 ps of setup to their SLVT twins on the routed block,
timed on the ECO database's own extraction; the swaps keep every wire. With an ECO that also
repaired slew, sign-off read -163.4 ps, 6 shorts and 69 slew pins (the ECO's slew buffers
rerouted 387 long nets and lost 85 ps). With the ECO repairing hold only, sign-off read
-94.4 ps, hold met at every corner, 31 shorts and 139 slew pins. The remaining setup misses
are the SC stage of the head loop, whose capture clock arrives 61.9 ps before the launch clock
on the worst path; the shorts lie in two spots of high cell density.

Commit 6a94fae puts the core's M5 straps at 10.8 um for each rail, because those shorts sat on
the strap columns, whose via stacks put pads on five signal layers, and keeps signal V1 30 nm
from the grid's V1 arrays by obstructions during routing. The clock balancing plans the SC
registers 80 ps late, and the ECO of commit 5c25d25 delays them further on the routed block
(four buffers after the head loop's clock gate, two on each leaf of the ungated SC registers).
The final stage swaps the drivers of pins over the slew limit to SLVT. Run from the placement
to sign-off at 14 threads ([routing record](runs/routing.rst), section Grid at 10.8 um and the
late SC clock): global-route overflow 147 against 202, the routed slack 34 ps below the global
route's against 90 ps, and sign-off at commit 2d23ded read setup -18.5 ps at SS on 6 endpoints
(the SC stage passes), hold met, 11 routing violations with 8 shorts at one strap column, one
V1.S.3 marker and 6 slew pins. The grid change broke the IR drop (VSS 3.86%), at the end of one
macro channel's rows, 8 um of M1 from their only strap
([power grid record](runs/power_grid.rst), section Core straps at 10.8 um); the ECO of commit
bf1c1d0 adds a second strap column of each rail there, and sign-off at that commit reads VDD
2.75% and VSS 2.52%, with 25 routing violations (8 shorts) and setup -18.9 ps. The grid script
itself still needs that strap in every channel. The ungated SC
registers are port registers, so their late clock fails the port skew bar (136.6 ps after the
mean). A larger planned offset for the SC registers (160 ps) was tried at the clock tree and
global route and left the head loop's own paths at -43.0 ps
([clock-tree record](runs/clock_tree.rst), section Late clock at the SC registers).

Since commit 4e45e45 the core straps stand at 8.73 um, a third of the macro pairs' pitch, with
one column centred on each pair, where no bus crosses, and two in each channel; every column
keeps its rail stacks, so no channel needs a copied strap
([power grid record](runs/power_grid.rst), section Core straps at a third of the macro pairs'
pitch). The same commit puts every output port's buffer at its pin and drives the head loop's
clock-gate enable from the stall gate itself, so that the SC pass mask's multiplexers have a
net of their own for the hold repair ([clock-tree record](runs/clock_tree.rst), section Stall
net split at the placement stage). The sign-off runs of commits 70436ae and f77ef44 read 1.66%
of drop, no hold miss from `slot_ready`, and passing views; the column over the descriptor
macros' pair, at the centre of the compaction band, now holds most of the routing violations.

## Status

The RTL, the bench and the flow through placement run in CI. Every sign-off check that is not
listed above passes in the release run: lock (in the `--release` run), design, bench,
coverage (100% of lines and branches), mutants, gatesim (every bench run on the synthesized
and the final netlist), size, equiv, rtl, structure, crossings, placement, macros, grid,
power, ir, corners, parasitics, constrained, exceptions, sdc and goals; antenna is not
applicable (the kit has no antenna rules). The project's own checks pass on the final layout
except the bus plan and the register skew: scan flush, timed scan shift at FF and SS, the
four-state check, utilization, SLVT share and through bus. The view check failed in the release
run, because it took the timing models' pg_pins for signal pins; corrected in commit 28a67ce,
it passes on the release run's views (`make check-views`, all eight sessions).
In the latest sign-off run (commit 202d1fe) the own checks fail on the bus plan only. The
pending rows name the failing items of that run. The RTL at commit 5115377 passes the bench
(16 items), coverage and mutants, and CI through placement; its layout and sign-off are open. The
clock-skew check passes since the global-route stage keeps the clock tree as it was balanced
and the clock-skew check reads the SC registers' planned offsets from the ECO's plan file.

Known weaknesses, not yet answered by a test or a run:

- The pending rows name their items (NAME:CHECK:ITEM) after the checks' own item names and the
  records of the run of commit 202d1fe. No sign-off run has read them yet, because that run's
  build folder is gone; a row that matches no failing item fails the next run and must go.

- `a_pending_range` in `ibq_bank_read` fired before the reset synchronizer held the reset,
  because the synchronizer's flops have no reset and the check trusted `rst` from the first
  edge. An unknown `rst` now disables it, and the bench starts the RTL's assertions at the third
  core edge, the first at which the synchronizer holds the reset. From Verilator's random start
  (`+verilator+rand+reset+2`, seeds 1 to 20), the runs latency, core_reset and ring_reset of the
  bench that sign-off builds failed at the first core edge in 24 of 60 cases before
  (`a_pending_range`, `a_one_byte_source`, `a_slots_contiguous`) and in none after. The bench's
  twelfth run repeats core_reset from a random start (seed 2, which failed before), and the
  four-state check counts no failure of its copy of the assertion. The six other assertions keep
  `disable iff (rst)`, so a four-state simulator that evaluates them would still see an unknown
  `rst` at the first two core edges. Icarus does not evaluate them.
- The four-state check (`make xcheck`) runs eight cases: either reset released first (the core
  reset three ring cycles before the ring reset), the ring clock's first edge on a core edge,
  75 ps before or after one, or between two, ring periods of 4.95, 5.0 and 5.05 ns, and seeds 7
  to 14. In each, every control output is known from the third edge of its clock after power-up,
  and both synchronized resets are known from then on. It took 33 s at four jobs, and the credit
  counter without its reset (`tests/cases/xcheck_credit_no_reset.sv`) fails all eight cases.
  Icarus still does not evaluate the RTL's concurrent assertions, and treats an unknown `if`
  condition as false.
- The timed scan shift (`make scan-shift-timing`) checks shift only, not capture. It runs at
  min delays at FF and max delays at SS, with no on-chip variation, no clock reconvergence
  credit and no hold uncertainty, and it measures hold and setup margins with its own probes,
  because Icarus runs no timing checks. Its arrivals agree with OpenSTA's on the same SDF within
  3 ps; the cause of that difference is not known.
- The bench runs only the 36-byte window. The ring clock's first edge falls on a core edge in run
  core_reset, 75 ps before one in ring_reset and 75 ps after one in branch. Its period is 5.05 ns
  in parity and in the twelfth run and 4.95 ns in limit, 1% either side of 5.0 ns, at which its
  edges pass every phase of the core period once in 25 ring cycles. The other runs keep 5.0 ns
  with the first edge between two core edges. All twelve runs pass
  (`signoff run signoff/ibq.toml --only lock,design,bench,coverage,mutants` on commit 6859fc5
  with this bench, which also gives 100% of lines and branches and 30 of 30 and 20 of 20
  mutants).
- Stuck bits in the count of end marks before the next chunk's last end (`before_last_next` in
  `ibq_head_loop`): the limit run now makes, at each slot limit, steps that take that end, with a
  descriptor error on the next chunk, and steps that stop one end short of it. Sixteen copies of
  the RTL with one bit of the count stuck at 0 or at 1, made again and not kept, fail the bench
  in 16 of 16 cases, against 11 of 16 before (five copies stuck at 1 passed). The limit run alone
  fails each. Of 32 copies with a stuck bit in either input of the count, 31 fail, against 26
  before. The one that passes, bit 8 of the head chunk's count stuck at 0, can change no output,
  because eight end marks before the seam keep the step in the head chunk. One mutant of the
  current draw lies in the count's logic and is caught by run dry.
- The final stage's flavour swaps go through `replace_cell`, because the resizer's own swap
  estimates the swapped cells' nets again and drops their extracted values (a trial on the
  placed block). The swaps skip registers and clock cells, and put back a swapped cell only on
  a path within 5 ps of hold in the functional mode; the shift mode's hold is not looked at
  there (sign-off found it met at 0a7db07).
- The ECO delays the SC registers' clock and repairs hold only, in one round; slew is taken
  up by the final stage's flavour swaps of slew drivers (8 pins left at SS at bf1c1d0). At
  0a7db07 and 7a3ffeb its detailed route stopped on DRT-1231 at a pin that the repair did not
  touch, and the router's own count at the end (343 and 7,568) did not match sign-off's check
  of the same database (52 and 15); at 2d23ded and bf1c1d0 it did not stop and the counts agree (11 and
  25 besides the cut shorts on the obstructions), but the earlier mismatch's cause was not found.
- The ECO's SC clock buffers are counted, not timed, into the clock-skew check's planned
  offsets: the ECO writes each SC register's offset as the global-route stage's 80 ps plus
  20 ps for each buffer on its leaf net (``BUILD/eco_sc_plan.txt``), and 20 ps is an estimate
  of a BUFx4 with a short net at SS.
- A flow stage's script must not be edited while the stage runs: OpenROAD read the changed
  file at the end of the hold-only ECO of this session's route, which stopped before it wrote
  its database.
- The placement with the SC registers in the window band raised the global-route overflow from
  20 to 202; with the core's M5 straps at 10.8 um it is 147, and the route's shorts gather at
  one strap column in the north band (routing record).
- CI took 846 s in a fresh clone of commit ee65552 with an empty HOME (`.ci/run`, 8 threads)
  with no other run on the machine, 1,033 s in a fresh clone of commit d8a9b64 beside a
  flow run at 14 threads, 938 s in a fresh clone of commit 8c74ace, 909 s in one of commit
  37636ee and 874 s in one of commit ee09a54, each with an empty HOME and alone. Beside heavier
  flow runs it took 2,328 s (commit 8de8bd8) and 29 minutes at the release, over its 20-minute
  aim. Global placement takes most of it.
- The global router at times stops on its own edge-usage check (GRT-0229, an edge's usage read
  beyond its limit). It stopped the placement estimate of CI at commit a4f0f7c in both of two
  fresh clones, while two later placements of the same checkout, one mirrored cell apart, passed.
  Since commit ee09a54 the placement estimate and the global-route stage's first route run again,
  twice at most, on GRT-0228 or GRT-0229 alone (`global_route_retried` in `flow/platform.tcl`).
  The retry has not yet met a real stop; with a stand-in `global_route` in a scratch session it
  ran again after one and two such stops, and it ended the stage on a third stop and at once on
  any other error. Incremental global routes are not run again.
