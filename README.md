# ibq: instruction byte queue and compaction stage

ibq (Lemongrass-IBQ) is the instruction byte queue and compaction stage of a wide x86 core.
Predecode writes one 32-byte chunk per cycle into a 64-entry queue held in 18 SRAM macros (two
banks by chunk parity). A one-cycle head-advance loop finds up to eight complete instructions in a
36-byte window at the head, and a three-stage compaction network hands them to decode as one
group of up to eight slots of up to 15 bytes. Parity is generated on write and checked on read, a
configuration ring sets the slot limit and reads the error count, and the branch unit's
resolved-branch bus passes through in exactly two cycles. The block is built flat in ASAP7 for
800 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placement: macros in two tiers at the centre, stations at the east and west ends (yellow), head-loop cells (orange)](runs/place.png)

The block is **not signed off**. It is placed, its clock trees are built and it has been routed
globally and in detail, but the detailed route's database was lost to a failed report and no
final database, GDS or whole sign-off run exists yet (see Status).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS, setup uncertainty 40 ps | -1.2 ps after the tree (placement parasitics); -281.6 ps on global-route parasitics without repair; not signed off | `make cts`, commit c3806b1 ([record](runs/clock_tree.rst)); `make grt`, commit c9578cb ([record](runs/routing.rst)) |
| Hold at FF | 10 ps uncertainty | +7.4 ps after the tree with a 10 ps repair margin; -29.1 ps on global-route parasitics | same runs |
| Ring clock | 200 MHz, asynchronous | +2,396.1 ps after the tree | `make cts`, commit c3806b1 |
| Throughput at the 36-byte window | at least 7.25 instructions per cycle | 7.795 (RTL) | `signoff run signoff/ibq.toml --only lock,design,bench`, commit e057bd7 |
| Chunk latency, empty queue | at most 9 cycles | 8 (RTL) | same run |
| Through bus | exactly 2 cycles | 2 (RTL); two flops on every bit of the netlist after the tree (`checks/through_bus.tcl`) | same run |
| Cells | about 50,000 | 47,518 at synthesis, 64,867 after the tree (8,108 of them hold cells) | `make synth`, commit 8396b75; `make cts`, commit c3806b1 |
| Outline | about 2.5:1 at 46% starting utilization | 213.4 x 86.4 um core, 2.47:1, 46.0%; 54.6% after the tree | `make check-floorplan`, commit 8396b75 |
| SLVT share | at most 28% of cells | 7.4% of cells after the tree | `checks/slvt_share.tcl` on the tree's netlist |
| Scan chains | at most 400 flops, one clock per chain | 24 chains, 284 flops at most; every chain flushes on the netlist of the placement of commit a780ddf | `make check-floorplan`; `tests/scan/run_scan_flush.sh` |
| Clock skew | (own bar: 100 ps, macros within 50 ps) | registers 50 ps on clk, 10 ps on ring_clk; macros 23 to 57 ps after the registers' mean | `checks/clock_skew.tcl` on the tree, commit c3806b1 |
| Signal routing | M1 to M7 | global route overflow 460; detailed route 1,793 violations after six rounds | `make grt`, `make route`, commit ebd8e61 |
| Static IR drop | within 3% per rail | not run yet | |

Bench figures are from the RTL; the sign-off tool's gate-level runs pass on the synthesized and
the placed netlists (`--only gatesim` on the placed database).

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
| `make ci` | the test command: the cycle model's self-test, the four-state check, the bench with coverage, mutants and the throughput goals, synthesis, floorplan, power grid, scan swap, placement, the floorplan and scan check, and `signoff --early` on the placed database |
| `make synth` | the netlist `build/ibq/synth.v` |
| `make place`, `cts`, `grt`, `route`, `final` | the flow up to each stage, a checkpoint per stage under `build/ibq/` |
| `make gds` | `build/ibq/final.gds`, the final DEF streamed with the cells' layouts |
| `make views` | hand-off views: LEF, netlist, SDC, and a timing model and SPEF at SS and at FF |
| `make signoff` | the whole flow, `signoff run signoff/ibq.toml --record runs/signoff.csv`, then the project's own checks (`make own-checks`) |
| `make check-cases` | each of the project's own checks on a bad input, which it must fail |
| `make bench` | `signoff run signoff/ibq.toml --only lock,design,bench` |
| `make early` | `signoff run signoff/ibq.toml --early build/ibq/place.odb` |

A stage is redone when the content of its inputs changes. `THREADS` (default 8) sets the thread
count of every tool.

## Status

The RTL, the bench and the flow through placement run in CI. The bench passes every run on the
RTL, with 30 of 30 and 20 of 20 mutants caught and 99.7% of lines and 99.4% of branches
covered. On the placed database `signoff --early` passes, and the sign-off tool's gatesim,
equiv, rtl, structure, crossings, macros, grid and placement checks pass. The clock tree, global
route and detailed route stages run; the final, GDS, view and sign-off targets are written but
have not run to the end yet. The RTL is not frozen: the routed timing may still call for RTL
changes.

Open items, each with its figure in `signoff/pending` or in the run records:

- Timing on global-route parasitics misses by 281.6 ps (TNS -97.9 ns). Long nets detoured round
  the congested centre are driven by cells sized for short wires, and repair on global-route
  parasitics did not finish its first pass in 20 minutes ([routing record](runs/routing.rst)).
- The detailed route leaves 1,793 violations after six rounds and falls by under 10% a round
  after that; its database was lost to a failed report after the route.
- The head loop and the compaction network spread across the width, which loads the horizontal
  layers at the centre (the global route's overflow is 460, mostly M6 and M4).
- Every planned bus misses its layer bar on the global route, and the bank reads', window's and
  slots' registers are mostly outside their planned areas ([bus plan](doc/bus_plan.rst)).
- The macros are clocked up to 57 ps after the registers' mean, over the project's 50 ps bar.
- No final database, GDS, IR drop, DRC, LVS or whole sign-off run yet.
- The locked throughput goal is the 32-byte window's 6.5; the chosen 36-byte window's bound of
  7.25 is added by the sign-off configuration.

Known weaknesses, not yet answered by a test or a run:

- The RTL assertion `a_pending_range` in `ibq_bank_read` can fire before the reset
  synchronizer holds the reset (seen with Verilator's random start, and at the first two core
  edges in the four-state run); it never fires after reset.
- The four-state check runs one seed, one ring clock phase and one reset order; Icarus does not
  evaluate the RTL's concurrent assertions there, and treats an unknown `if` condition as false.
- The scan flush checks shift with zero-delay cells only, not capture or shift timing.
- The bench runs only the 36-byte window and one phase of the ring clock against the core clock.
- Stuck bits in the end-mark count for the next chunk are caught in 3 of 16 hand-made copies
  (none is in the current mutant draw).
- CI took 26 minutes in a fresh clone (at 3 threads beside a routing run), over its 20-minute
  aim, mostly in global placement.
