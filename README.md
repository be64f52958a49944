# ibq: instruction byte queue and compaction stage

ibq (Lemongrass-IBQ) is the instruction byte queue and compaction stage of a wide x86 core.
Predecode writes one 32-byte chunk per cycle into a 64-entry queue held in 18 SRAM macros (two
banks by chunk parity). A one-cycle head-advance loop finds up to eight complete instructions in a
36-byte window at the head, and a three-stage compaction network hands them to decode as one
group of up to eight slots of up to 15 bytes. Parity is generated on write and checked on read, a
configuration ring sets the slot limit and reads the error count, and the branch unit's
resolved-branch bus passes through in exactly two cycles. The block is built flat in ASAP7 for
800 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placement: macros in two tiers at the centre, stations at the east and west ends (yellow), head-loop registers (orange)](runs/place.png)

The block is **not signed off**. It is placed; clock trees, routing and the full sign-off run are
the next stages (see Status).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS, setup uncertainty 40 ps | worst setup slack -41.8 ps after placement, ideal clocks (within the 62.5 ps, 5% of the period, allowed before the tree; not signed off) | `make place`, commit a780ddf ([record](runs/placement.rst)) |
| Ring clock | 200 MHz, asynchronous | worst setup slack +2,487.8 ps after placement | same run |
| Throughput at the 36-byte window | at least 7.25 instructions per cycle | 7.795 (RTL) | `signoff run signoff/ibq.toml --only lock,design,bench`, commit e057bd7 |
| Chunk latency, empty queue | at most 9 cycles | 8 (RTL) | same run |
| Through bus | exactly 2 cycles | 2 (RTL) | same run |
| Cells | about 50,000 | 47,006 at synthesis, 57,500 after placement | `make synth` and `make place`, commit a780ddf ([window study](runs/window_study.rst)) |
| Outline | about 2.5:1 at 46% starting utilization | 212.1 x 86.4 um core, 2.46:1, 46.0% | `make check-floorplan`, commit a780ddf |
| SLVT share | at most 28% of cells | 10.0% of cells after placement | `make place`, commit a780ddf |
| Scan chains | at most 400 flops, one clock per chain | 24 chains, 284 flops at most | `make check-floorplan` |
| Signal routing | M1 to M7 | global-route estimate after placement: overflow 5,963, on M2, M4 and M6 | `make place`, commit a780ddf |
| Static IR drop | within 3% per rail | not run yet | |
| Hold at FF, port budgets after the tree, routed timing | sign-off | not run yet | |

Bench figures are from the RTL; the gate-level runs come with the full sign-off run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ibq` |
| `tb/` | the top-level bench `ibq_tb` and its reference model, and the macro's behavioural model |
| `tests/unit/` | unit benches of the read side, the compaction network and the periphery |
| `model/` | the cycle model of the read side (`python3 model/ibq_model.py --table`) |
| `constraints/` | SDC by mode: `ibq_func.sdc`, `ibq_shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run records, pictures and report excerpts |

## Building

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, `jq`, and the project's sign-off tool `signoff`, which
the project needs for every check of its function, timing and layout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the cycle model's self-test, the bench with coverage, mutants and the throughput goals, synthesis, floorplan, power grid, scan swap, placement, the floorplan and scan check, and `signoff --early` on the placed database |
| `make synth` | the netlist `build/ibq/synth.v` |
| `make place` | floorplan through placement, a checkpoint per stage under `build/ibq/` |
| `make bench` | `signoff run signoff/ibq.toml --only lock,design,bench` |
| `make early` | `signoff run signoff/ibq.toml --early build/ibq/place.odb` |

A stage is redone when the content of its inputs changes. `THREADS` (default 8) sets the thread
count of every tool.

## Status

The RTL, the bench and the flow through placement are in place, and CI runs all of them. The
bench passes every run on the RTL, with 30 of 30 and 20 of 20 mutants caught and 99.7% of lines
and 99.4% of branches covered. `signoff --early` passes on the placed database in both modes.

Open items, each with its figure in `signoff/pending` or in the run records:

- Setup timing after placement is -41.8 ps at SS with ideal clocks, inside the 5% of the
  period allowed before the tree, but not met. Every violating path is in the head loop; the
  worst end at the SC registers' slot offsets and lengths, and the loop back to the head is
  -14.9 ps.
- The global-route estimate overflows by 5,963 on the horizontal layers, in the centre of the
  width, where the compaction network gathers each slot's bytes from the whole window ring.
- Clock trees, routing, GDS, the gate-level runs and the full sign-off run have not been made.
- The locked throughput goal is the 32-byte window's 6.5; the chosen 36-byte window's bound of
  7.25 is added by the sign-off configuration.

Known weaknesses, not yet answered by a test or a run:

- The RTL assertion `a_pending_range` in `ibq_bank_read` can fire from random initial values
  before the reset synchronizer holds the reset (seen with Verilator's random start).
- The four-state simulation in which no control output is unknown after reset, and the scan
  flush through every chain, are not written yet; Icarus cannot parse some of the RTL's
  concurrent assertions.
- The bench runs only the 36-byte window and one phase of the ring clock against the core clock.
- Stuck bits in the end-mark count for the next chunk are caught in 3 of 16 hand-made copies
  (none is in the current mutant draw).
- The configuration crossing's synchronizers have no `[[crossing]]` entries yet.
- CI took 28 minutes in a fresh clone, over its 20-minute aim, mostly in global placement.
