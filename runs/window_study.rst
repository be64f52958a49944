==========================================
Trial synthesis and the choice of window
==========================================

The window width ``WINDOW_BYTES`` sets the throughput bound 5 + 0.1875 x (W - 24) instructions
per cycle. It is chosen as the window whose cell count comes nearest 50,000 among the windows that
the cycle model shows reachable with margin (24 to 38 bytes). The flop count is 6,649 at every
window; the window changes only the head loop.

Runs
====

Synthesis: ``make synth WINDOW_BYTES=W SYNTH_DIR=build/study/wW`` (and ``make synth`` for the
default, 36), on the RTL of commit ba18ea1 (synthesis script of commit 439ab67), Yosys 0.69,
ASAP7 SS Liberty, LVT, RVT and SLVT, ABC delay target 1,000 ps. The cell count is Yosys's
``stat`` total, with the 18 macros.

Model: ``python3 model/ibq_model.py --table`` (seed 1, 20,000 cycles after 500 of warm-up).

Bench: ``FIGURE ipc`` of the run ``+test=workload`` on the RTL.

.. list-table::
   :header-rows: 1

   * - Window (bytes)
     - Cells
     - Area (um2)
     - Bound (IPC)
     - Model IPC
     - Bench IPC
   * - 24
     - 44,495
     - 7,390
     - 5.000
     - 5.556
     -
   * - 32
     - 46,410
     - 7,580
     - 6.500
     - 7.377
     - 7.374
   * - 36
     - 47,878
     - 7,750
     - 7.250
     - 7.814
     - 7.795
   * - 38
     - 47,663
     - 7,710
     - 7.625
     - 7.881
     -
   * - 40
     - 48,271 (earlier RTL)
     - 7,766
     - 8.000
     - 7.894
     -

The 40-byte window misses its own bound in the model, since eight slots cap the rate at 8.0; its
count comes from the first full RTL of the day, and its mapping step took 777 s against 42 to
50 s at 24 and 32. Between 36 and 38 the counts differ by 215 cells (0.4%). 36 is nearest
50,000 on this run, and it keeps a margin of 0.56 over its bound in the model, against 0.26 at
38. The bench figure at 32 comes from the RTL just before the window was changed.

Decision: ``WINDOW_BYTES`` = 36, bound 7.25 instructions per cycle. The locked throughput goal
(6.5, the 32-byte window's) is looser than the bound of the chosen window; the sign-off
configuration adds a goal of 7.25.
