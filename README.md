# ibq: instruction byte queue and compaction stage

ibq (Lemongrass-IBQ) is the instruction byte queue and compaction stage of a wide x86 core.
Predecode writes one 32-byte chunk per cycle into a 64-entry queue held in 18 SRAM macros (two
banks by chunk parity). A one-cycle head-advance loop finds up to eight complete instructions in a
36-byte window at the head, and a three-stage compaction network hands them to decode as one
group of up to eight slots of up to 15 bytes. Parity is generated on write and checked on read, a
configuration ring sets the slot limit and reads the error count, and the branch unit's
resolved-branch bus passes through in exactly two cycles. The block is built flat in ASAP7 for
800 MHz at the slow corner (SS, 0.63 V, 100 C).

![The routed block of the sign-off run of the RTL of commit de55b61: macros in two tiers at the centre, the through bus's stations at the east and west ends (yellow)](runs/final.png)

The block is **not signed off**. The latest sign-off run, of the RTL of commit de55b61 (every
mend of the frozen RTL, see RTL freeze), ends in SIGNOFF FAIL with 22 checks passed. Routing,
DRC and LVS failed there on pending rows of the previous run that matched nothing any more,
which are now gone; the items that still fail (setup by 2.9 ps on one endpoint, four routing
items, V1 spacing, clock slew and port skew, signal slew) each stand on a row of
`signoff/pending` that names it, with its figure and cause (see Status).

## Targets and measured results

Figures of the latest complete run, of the RTL of commit de55b61 with the flow of commit c47b372:
`make synth`, `place` (7 threads), `cts`, `grt`, `route` and `gds` (14 threads) in an empty
build folder, then `make signoff-run` and `make own-checks` ([sign-off record](runs/signoff.rst),
section Rule 3 RTL, commit de55b61). Where an earlier run read better, its figure is given too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS with 5% OCV, setup uncertainty 40 ps | -2.9 ps worst setup slack at SS on 1 of 14,419 endpoints (slot_ready into a clock-gate enable), TNS -0.003 ns (+142.6 ps at TT, +221.6 ps at FF); not met (-44.5 ps at 202d1fe, +2.3 ps at 8c868d3) | de55b61 |
| Hold | at FF, 10 ps uncertainty | +2.7 ps at FF, +10.1 ps at TT, +18.4 ps at SS; met | de55b61 |
| Ring clock | 200 MHz, asynchronous | no ring_clk path fails in the sign-off run | de55b61 |
| Throughput at the 36-byte window | at least 7.25 instructions per cycle | 7.79 on the RTL and on the synthesized and final netlists | de55b61 (bench, gatesim, goals) |
| Chunk latency, empty queue | at most 9 cycles | 8 on the RTL and on both netlists | de55b61 |
| Through bus | exactly 2 cycles | 2 on the RTL and on both netlists; two flops on every bit of the final netlist (`checks/through_bus.tcl`) | de55b61 |
| Cells | about 50,000 | 46,713 at synthesis, 61,998 placed after the final stage | de55b61 |
| Outline | about 2.5:1 at 46% starting utilization, fixed at RTL freeze | core 213.408 x 86.400 um, 2.47:1, 45.55% at the start | `checks/utilization.tcl`, de55b61 |
| SLVT share | at most 28% of cells | 11.02% of 61,998 cells | `checks/slvt_share.tcl`, de55b61 |
| Scan | chains of at most 400 flops, one clock per chain | 24 chains, 285 flops at most; all 24 flush on the final netlist, and shift with routed delays at FF and SS (worst hold +22.7 ps at FF) | `make scan-flush`, `make scan-shift-timing`, de55b61 |
| Clock skew | (own bars: registers 100 ps, macros within 50 ps of the registers' mean) | registers 90.4 ps on clk, 11.9 ps on ring_clk, macros 21.2 ps from the mean; the SC registers less their planned offsets within the registers' window (415.7 to 436.0 ps against 375.1 to 475.1 ps); met | `checks/clock_skew.tcl`, de55b61 |
| Port registers' clock and clock slew | sign-off's bars (62.5 ps from the mean, 60 ps of slew) | the ungated SC registers, which are port registers, up to 88.0 ps after the mean at SS (69.6 ps at TT, 59.1 ps at FF); clock slew 199.5 ps at TT on 12 pins of the write side's input register leaf; not met | de55b61 |
| Signal routing | M1 to M7, no violation | no short and no open; 4 M4 end-of-line keep-outs at the read-data pins of bank 0's descriptor macro; LVS clean on its own items; DRC: V1.S.3, 9 markers, beyond a stock block's classes; not met | de55b61 |
| Static IR drop | within 3% per rail | VDD 2.16%, VSS 1.57%; met | de55b61 |
| Slew | Liberty and sign-off limits | 15 pins over at SS, worst 0.420 ns (8 at bf1c1d0); not met | de55b61 |
| Power | (no target) | 135.4 mW on the sustained workload, at TT | de55b61 |

Timing and power rest on the macro's typical-only view, with a 10% derate on its delays, and
are estimates where a path touches a macro.

## Layout of the current RTL

The RTL of commit de55b61 on the floorplan of commit c47b372, whose north band is 19.92 um
and window band 4.68 um. Figures are the stages' own, at SS, from `make synth`, `make place`,
`make cts` and `make grt` in the build folder:

| Stage | Setup (ps) | TNS (ns) | Hold at FF (ps) | Overflow | Record |
|---|---|---|---|---|---|
| Placement (7 threads) | -0.5 | -0.003 | | 1,431 (estimate) | [placement record](runs/placement.rst), section Placement of the rule 3 RTL |
| Clock tree (14 threads) | +5.2 | 0.00 | +3.1 | | same |
| Global route (14 threads) | -7.0 | -0.01 | -3.7 | 91 | same |
| Detailed route (14 threads) | | | | 4 violations after 24 rounds | [routing record](runs/routing.rst), section Route of the rule 3 RTL, commit de55b61 |
| ECO, extracted (14 threads) | -76.1 | -2.61 | +10.0 after hold repair | 4 violations | same |
| Final, flavour swaps | +2.8 | 0.00 | +2.7 | | same |
| Sign-off run | -2.9 | -0.003 | +2.7 | | [sign-off record](runs/signoff.rst), section Rule 3 RTL, commit de55b61 |

The same floorplan gave the RTL of commit 5115377 -167.5 ps at placement, -104.1 ps after the
tree and -66.3 ps with an overflow of 277 at the global route, and its detailed route was
stopped after two rounds at 18,339 violations ([routing record](runs/routing.rst), section
Route of commit c47b372, first two rounds). The new netlist is 116 um2 smaller after synthesis
and its head loop's cone 1,918 cells smaller after placement; the one added term is not on the
loop's paths, and the cause of the gain was not traced. The overflow of 91 is below the 107 of
the last netlist that routed (commit a6fd827). The worst path at the global route runs from a
head-half end mark into an SC slot length (`runs/worst_setup_de55b61_grt.txt`). The detailed
route converged (6,138 s); its 4 violations are M4 end-of-line keep-outs at the read-data pins
of bank 0's descriptor macro, which the ECO's route kept. The extracted parasitics read 69 ps
worse than the global route's estimate, and the final stage's flavour swaps closed that
without new wires.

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
| `eco/` | scripts of earlier ECOs, kept outside the build and CI (see Scripts of earlier ECOs) |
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
in its hold register. Commit de55b61 changed it for a third defect that a bench step shows: the
malformed slot of rule 3 takes the next chunk's descriptor error when the window reaches that
chunk. It adds no register.

## Release 1.0

Release 1.0 is the flow of commit b31f323. Its `signoff run signoff/ibq.toml --release` reads
SIGNOFF FAIL (23 passed; failed: routing, drc, lvs, slack, clocks, electrical), and that block
is **not signed off**. The run, its misses and their reasons are in the
[sign-off record](runs/signoff.rst), section Release run, commit b31f323. Every later run, with
the change it judged, is a row of the [runs table](runs/runs.rst) and a section of the
record that the row names.

## Scripts of earlier ECOs

These ECO steps ran inside `flow/eco.tcl` at the commits named, on those commits' routed
blocks. The current flow does not need them, and neither the build nor CI runs them. Each file
holds the step as it stood, with a header that says where it ran and what replaced it; to run
one again, check out its commit and run `make eco`.

| Script | Runs at commit | What it did | Replaced by |
|---|---|---|---|
| `eco/channel_strap_bf1c1d0.tcl` | bf1c1d0 | copies each rail's strap column 5.4 um east in the macro channel whose rows read 3.86% of IR drop at 2d23ded | straps in every channel in the grid (923af4b), then the grid at a third of the macro pairs' pitch (4e45e45) |
| `eco/sc_clock_buffers_70576a3.tcl` | 70576a3 (from 5c25d25) | four buffers after the head loop's clock gate and two on each leaf of the ungated SC registers | a delay on each SC leaf, bounded by setup and hold (a6fd827) |
| `eco/repeaters_b5db97d.tcl` | b5db97d (from 3da2cfe) | a repeater on each long wire of a failing path and each net over the slew limit, kept where it gains | taken out at 70576a3: the ECO's route ended at 4,837 violations |

## Status

CI runs the cycle model's self-test, the four-state check, the bench with coverage and mutants,
and the flow through placement with the floorplan check and `signoff --early`. The RTL of
commit de55b61 passes the bench (16 items), coverage (100% of lines and branches) and mutants
(`make bench-ci`), the model self-test (15 cases) and the four-state check.

In the latest sign-off run (RTL of commit de55b61) 22 checks pass: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
power, ir, corners, parasitics, constrained, exceptions, sdc and goals; antenna is not
applicable (the kit has no antenna rules). Routing, DRC and LVS failed on four pending rows
of the run of commit 202d1fe that matched no item any more; those rows are removed, and the
pending rows now name exactly the items of this run that fail. LVS has no failing item of its
own. The project's own checks pass except the bus plan (14 misses): scan flush, timed scan
shift at FF and SS, the four-state check, utilization, SLVT share, clock skew, through bus and
the views (`make own-checks`: 8 passed, 1 failed).

Known weaknesses, not yet answered by a test or a run:

- The pending rows were brought to the failing items of the sign-off run of the RTL of commit
  de55b61 after that run. A partial run of the checks that carry rows (lock, routing, drc, lvs,
  slack, electrical, clocks) then read them on the same database: LVS passes and the other
  five are open on their rows, none unmatched. The whole run has not been repeated with them.
- The one setup miss (-2.9 ps at SS) starts at the slot_ready port and ends at a clock-gate
  enable, and the final stage's own timer read +2.8 ps there. Its fourth flavour-swap round
  found one path in its 10 ps band with no cell left to swap. A sizing or buffering ECO on that
  path has not been written.
- The clock slew of 199.5 ps at TT on the write side's input register leaf is new in this
  layout and only TT fails; its cause has not been traced.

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
  mutants). A scratch build of the bench with the package's window at 24 bytes, not kept, runs
  parity with both rule 3 steps passing and fails its attribution plan: 293 of 352 planned slot
  errors land in their planned group slot, with and without the rule 3 change of the head
  loop. The plan places its errors for the 36-byte window's groups; at 24 bytes it is not
  checked further.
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
- A flow stage's script must not be edited while the stage runs: OpenROAD read a changed file at
  the end of a hold-only ECO, which then stopped before it wrote its database.
- The global-route overflow moves widely with small changes of the netlist, at unchanged
  placement scripts: 107 on the netlist of commit a6fd827, 299 at 78a9d89 and 557 at 5115377,
  where the detailed route did not converge. The placer's routability mode added no inflation on
  the netlist of 5115377 (placement record, section Placement's routability on commit 5115377).
  The north band of 19.92 um (commit c47b372) brought it to 277 on 5115377, with setup at
  -66.3 ps at the stage's end (-106.4 ps before) but -104.1 ps after the clock tree (-10.0 ps
  before), and without the SC registers' region the
  first route overflowed by 28 while the head loop's cone spread over the whole core (placement
  record, section North band and window band). The RTL of commit de55b61 on the same scripts
  overflowed by 91, and its detailed route converged to 4 violations.
- CI took about 75 minutes in a fresh clone of commit caef697 with an empty HOME (`.ci/run`,
  8 threads). Synthesis takes about 14 minutes of it, 12 of them in
  ABC's map of the head loop; global placement takes most of the rest.
- The global router at times stops on its own edge-usage check (GRT-0229, an edge's usage read
  beyond its limit). It stopped the placement estimate of CI at commit a4f0f7c in both of two
  fresh clones, while two later placements of the same checkout, one mirrored cell apart, passed.
  Since commit ee09a54 the placement estimate and the global-route stage's first route run again,
  twice at most, on GRT-0228 or GRT-0229 alone (`global_route_retried` in `flow/platform.tcl`).
  The retry has not yet met a real stop; with a stand-in `global_route` in a scratch session it
  ran again after one and two such stops, and it ended the stage on a third stop and at once on
  any other error. Incremental global routes are not run again.
