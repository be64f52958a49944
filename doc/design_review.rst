=================
ibq design review
=================

The plan was reviewed before any design work, from the requirements and the plan alone.
Concrete cases were worked through it in three passes: ordinary operation, then limits, errors
and mode changes, then budgets (area, pins, timing). Nothing was simulated or built for that
review; its timing and area figures are hand estimates from the kit's Liberty and LEF files.
Each finding below has the case that fails, and the plan was fixed before design work began (R1
to R11).

A second reading of the plan found four more faults (S1 to S4). Writing the specification found
five more (N1 to N5). The cycle model (``model/ibq_model.py``) shows some of the fixes. The
top-level bench has eleven runs: workload, latency, through, stall, branch, dry, parity,
malformed, core_reset, ring_reset and limit. Every run passes on the RTL at W = 36 in the
sign-off run ``signoff run signoff/ibq.toml --only lock,design,bench`` (PASS, with ``FIGURE
ipc`` 7.795, ``FIGURE chunk_latency`` 8 and ``FIGURE through_cycles`` 2). The periphery unit
bench (``tests/unit/periphery_tb.sv``) covers the configuration crossing in more detail. The
floorplan, placed timing and port timing come from ``make place`` (runs, placement record). Timing after the clock tree and routing has not run yet.

Deliberate faults, each in a copy of the RTL, show that the bench catches what the fixes
prevent. The faults were run on the RTL before the read side took its final form.

.. list-table:: Deliberate faults
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Bench runs that fail
   * - Through bus with one station (one cycle pin to pin)
     - all eleven
   * - Hold register removed
     - stall, branch, dry, malformed
   * - ``slot_ready`` blocks the reset of OUT
     - core_reset
   * - Credit delay cut from 8 cycles to 1
     - all eleven
   * - Slot limit tied to 8 in the read side
     - limit, core_reset, ring_reset
   * - Two frees in one cycle counted as one credit
     - branch, malformed
   * - Group error without the slot-0 fallback
     - parity
   * - ``mchk_err`` raised for a poisoned group without a transfer
     - parity

Severity: **high** means wrong or lost data, or a missed target, in normal operation. **Medium**
means a wrong outcome in a rare but legal case, or a budget that does not close. **Low** means a
test feature, or a claim of the plan that does not hold but costs no target.

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 6 22 18 14

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R1
     - An output stall drops incoming chunks
     - Decode holds ``slot_ready`` low while predecode, holding credits, sends a chunk every
       cycle. A stall of the whole pipeline keeps IN from loading, so the chunk and its credit
       are lost, predecode counts a held ``chk_credit`` twice, and the through bus takes three
       cycles.
     - high
     - The stall holds the read side only (head, half loads, read addresses, SC, X1, X2, OUT).
       IN, WR, the tail, the credits, ``mchk_err`` and the stations run in every cycle.
     - bench run stall: stalls while predecode streams, credits conserved, through bus two
       cycles during stalls (the through bus is checked in every run)
     - bench passes on the RTL; fails with one station
   * - R2
     - A stall blocks the synchronous reset
     - OUT holds a group, ``slot_ready`` is low and ``rst_n`` falls. The clock gates that the
       stall holds off give the registers no edge, so ``slot_valid`` stays high through the
       reset and stale groups leave after it.
     - high
     - Every clock-gate and register enable is the functional enable OR the domain's
       synchronous reset.
     - bench run core_reset with ``slot_ready`` low and a full output
     - bench passes on the RTL; fails when ``slot_ready`` blocks the reset of OUT
   * - R3
     - A chunk sent in the first cycle after reset is lost
     - Predecode starts with 64 credits and sends while the block's reset synchronizer still
       holds the reset. The chunk is ignored, and one credit leaks at every reset.
     - high
     - Predecode starts with no credit, and the block grants its 64 credits after its internal
       reset ends. The stations have no reset of the block. The specification gives each port's
       first accepting cycle after each reset.
     - bench runs core_reset and ring_reset: an access in exactly the first accepting cycle
     - bench passes on the RTL; fails with the credit delay cut to 1
   * - R4
     - A toggle handshake loses or replays configuration when one side resets alone
     - SLOT_LIMIT is written an even number of times, then the core alone is reset: with a toggle
       the core runs 8 slots while the ring reads back 3. An odd count replays an old
       ERR_INJECT.
     - medium
     - SLOT_LIMIT crosses as state, sent again in every round of a repeating four-phase
       handshake. ERR_INJECT crosses as a one-shot request with acknowledge. ERR_COUNT is
       refreshed in every round.
     - bench runs core_reset (core resets after one and after two writes of SLOT_LIMIT) and
       ring_reset, with SLOT_LIMIT not at its reset value
     - bench passes on the RTL; fails with the slot limit tied to 8
   * - R5
     - A parity error that removes instructions is never reported
     - A flipped descriptor bit makes first > last. No slot starts in the chunk, nothing is
       poisoned and ``mchk_err`` stays low. A flipped end mark can hide an instruction the same
       way.
     - high
     - Errors on every valid byte that the head passes over and on the descriptor of every freed
       chunk count for the group. One that lies in no delivered slot poisons slot 0, or makes
       an error-only group. A descriptor error also poisons every slot from its chunk, and the
       malformed slot of rule 3 comes from chunk h+1 as well when the window reaches it.
       ERR_INJECT reaches data, mark and descriptor bits.
     - bench run parity: data, mark, parity-bit and descriptor flips, each detected and
       counted, and flips of unused bits not reported; descriptor flips under SLOT_LIMIT 2 with
       every slot from the chunk poisoned and one pulse per group; a descriptor flip in the
       chunk that a rule 3 window reaches, with the malformed slot poisoned; model self-test
       "rule 3 slot and the next chunk's descriptor"
     - bench passes on the RTL; fails without the slot-0 fallback, and fails its rule 3 steps
       when the head loop leaves h+1's descriptor out of the rule 3 group error
   * - R6
     - The head stops on masked bytes after a taken branch
     - The branch ends at 0.10 (last 10). The target chunk has first 8, and its first
       instruction ends at 1.11. The window from 0.11 reaches only 1.10, so it holds no valid end
       mark and the head never moves. About half of all taken branches meet this.
     - high
     - After a chunk's last valid byte the head goes to the next chunk's first valid byte, so it
       always rests on a valid instruction start.
     - bench run branch against the bench's reference; model self-test "taken branch with a
       partial chunk"
     - model self-test passed; bench passes on the RTL
   * - R7
     - A half that does not hold its chunk is scanned
     - The queue runs dry with an instruction split across the last seam. The empty half is
       read as if it held the next chunk: instructions are duplicated, the head passes the
       tail, and credits exceed the free entries.
     - high
     - A valid bit per half, with the half masked while it is low; load on arrival from a read
       flag per bank.
     - bench run dry: the queue runs dry in mid-instruction and refills, credits and order
       checked
     - bench passes on the RTL
   * - R8
     - The macro row does not fit the width
     - Nine even-odd pairs in one row with 14 um tap channels need 235 um plus room for the
       stations, against a 206 um core. A wider core breaks 2.5:1 or 46%.
     - medium
     - Two tiers, even over odd, with the columns mirrored in pairs so that each 14 um channel
       serves four macros: 124.7 x 33.6 um at the centre.
     - floorplan run: macro placement, tap check and the layout picture
     - placed: the macro block is 124.9 x 34.1 um at the centre of a 212.1 x 86.4 um core,
       46.0% starting utilization; ``make check-floorplan`` passes (columns, tiers, R0 and MY
       only, four 14 um channels between columns); the tap rule passes in ``signoff --early``
   * - R9
     - The head loop does not close at 1.25 ns
     - A loop of about 33 logic levels plus a load enable that crosses 103 um to 744 byte flops
       is 125 to 640 ps short at SS.
     - high
     - The loop uses marks only and sits at the centre. The byte halves load one edge later from
       a registered enable. The aligner is folded into the compaction network by absolute ring
       offset. The latency stays 8.
     - placed timing at SS on the loop, before RTL freeze
     - after placement at SS (ideal clocks, synthesis by module): the loop back to the head is
       -14.9 ps and the worst path, into the SC slot-length registers fed by the same end-mark
       count, -41.8 ps, inside the 5% of the period allowed before the tree; timing after the
       tree and routing not run yet
   * - R10
     - The window choice can move onto a failing goal
     - The plan picks the window by cell count while the locked goal stays at 6.5. Windows of 24
       to 28 bytes then fail it, and 40 bytes would ask for 8.0, the slot cap.
     - medium
     - The bound joins the two stated points linearly, the window is chosen among those whose
       bound is reachable, and the locked goal is rewritten at the choice. Six-bit ring offsets
       make windows above 32 bytes reachable.
     - cycle model table (``python3 model/ibq_model.py --table``); trial synthesis at the
       candidate windows (specification, section Sizing); bench run workload
     - model, seeds 1 to 4: 24 to 38 bytes meet the bound by 0.24 or more, 39 by 0.066 to
       0.078, 40 misses by 0.106 to 0.118. Trial synthesis chose W = 36 (47,878 cells on the
       committed RTL, bound 7.25); bench ``FIGURE ipc`` 7.795 on the RTL. The sign-off limits now hold the goal at 7.25,
       which passes.
   * - R11
     - ``mchk_err`` in the transfer cycle has no time
     - ``slot_ready`` arrives at 625 ps and ``mchk_err`` is due out at 625 ps, so the path has
       -40 ps before any gate, after the setup uncertainty.
     - medium
     - ``mchk_err`` is registered and pulses in the cycle after the poisoned transfer.
     - port timing in ``func`` at SS; the bench checks the one-cycle offset in every run
       (bench run parity drives the errors); model self-test "poisoned slot and a stall"
     - model self-test passed; bench passes on the RTL and fails when ``mchk_err`` rises
       without a transfer; after placement at SS ``mchk_err`` leaves with 425 ps to spare and
       ``slot_ready`` reaches its registers with 53 ps to spare
   * - S1
     - A one-cycle stall makes the byte half load the wrong chunk
     - The mark half loads chunk c at edge Ek and the read address moves to c+2. Ek+1 is
       stalled, so the byte half does not load. At Ek+2 the macros' output holds c+2, and the
       byte half loads it under c's marks: the slots of c carry c+2's bytes.
     - high
     - A hold register per bank captures the read data at the first stalled edge at which the
       byte half was due, and the byte half loads from it at the first edge after the stall.
     - one-cycle stalls at every phase: model self-test, whose check fails on the scheme without
       hold registers (20 of 32 stall cycles); bench run stall
     - model self-test passed; bench passes on the RTL and fails without the hold register
       (runs stall, branch, dry, malformed)
   * - S2
     - Initial credits are lost if predecode leaves reset later than the queue
     - The core reset releases with a skew. The block grants its 64 credits from its first
       cycle out of reset while predecode's counter is still held in reset, so those credits
       are lost and the queue runs short of entries until the next reset.
     - high
     - Grants start CREDIT_DELAY = 8 cycles after the internal reset ends, and predecode must
       count from then. Its reset may release up to 8 cycles after the block's.
     - bench run core_reset with predecode released together with the block and as late as
       allowed (counting its first credit in cycle 8); model self-test "first credit after
       reset"
     - model self-test passed; bench passes on the RTL and fails with the credit delay cut
       to 1
   * - S3
     - The head can cross two seams in one cycle at windows of 32 bytes or less
     - W = 32, the head at 0.28, and chunk 1 ends at a taken branch at 1.9. The step's last end
       mark is 1.9, so the head goes to chunk 2 and frees chunks 0 and 1 in one cycle. The plan
       allowed one seam per cycle up to 32 bytes, so a free would be lost and the even half
       would be needed in two cycles in a row.
     - high
     - A two-chunk advance, two frees per cycle, and a wait for a half that is not ready, at
       every width.
     - bench run branch; model self-tests "head crosses two seams in one step" and "wait for a
       half that is not ready"
     - model self-tests passed; bench passes on the RTL and fails when two frees count as one
       credit (runs branch, malformed)
   * - S4
     - The configured slot limit is not applied to the first groups after a core reset
     - SLOT_LIMIT is 3 in the ring. A core reset alone resets the core's copy to 8, and the
       groups until the next round completes carry up to 8 slots, more than decode was set up
       to take.
     - medium
     - The core's copy resets to 1 and takes the ring's value at the first handshake round.
     - bench run core_reset: no group above the configured limit; the first groups may carry
       one slot
     - bench passes on the RTL; fails with the slot limit tied to 8
   * - N1
     - The poison of a malformed slot depends on timing
     - W = 32. Byte 1.2 has a parity error, reported with chunk 1's group. Chunk 2 has an end
       mark at 2.23 and no start mark after 2.19, so its malformed slot covers ring bytes 20 to
       34: 2.20 to 2.31 and the odd half's bytes 0 to 2. When chunk 3 is late, the odd byte half
       still holds chunk 1, and the rule of poisoning a length-0 slot from all its 15 bytes
       reports chunk 1's error a second time. When chunk 3 is early it does not. Right after a
       reset the odd half has never loaded, and the poison is unknown.
     - medium
     - A malformed slot has no poison of its own. Its bytes are passed over by the step, so their
       errors are reported through the group error.
     - ``python3 model/ibq_model.py --poison-timing``; the bench fails any poison on a
       malformed slot other than slot 0's group rule, in every run (runs parity and malformed
       drive errors and malformed slots)
     - model: with the old rule 1 or 2 pulses by timing, and unknown after reset; with the fix,
       1 pulse and no unknown. Bench passes on the RTL. The exact case above (an error in the
       chunk before a malformed slot whose bytes reach into the other half) is not driven as
       such.
   * - N2
     - An injection can be applied twice across a core reset
     - The core takes an armed ERR_INJECT and arms its injector at once, and the next chunk
       written takes the flip. A core reset then lowers ``ack`` before the ring side has seen
       it, up to 5 ring cycles (25 ns) after the take. The ring still presents arm = 1, so after
       the reset the core takes the request again and flips a bit of the first chunk written.
     - low
     - The core passes a taken request to its injector only when the round ends, after the ring
       has cleared arm. A reset before that point makes the core take the request again (if the
       ring still shows it armed) or drops it, never both.
     - periphery unit bench: core and ring resets at 96 points each across a round with
       ERR_INJECT armed; bench runs core_reset and ring_reset with an injection before each
       reset
     - periphery unit bench: at most one injector request per arm at every point (core resets
       at its default clocks: 88 applied once, 8 lost in the window that the specification
       states); bench passes on the RTL
   * - N3
     - Handshake data can change while the other side captures it
     - The ring raises ``req`` with SLOT_LIMIT 3 presented, and a ring reset in the next ring
       cycles sets the presented value to 8 while the core is still capturing it through its
       synchronizers. The core can take a mix of 0011 and 1000, such as 0000, and a limit of 0
       stops the head until the next round. The count returned with ``ack`` is exposed in the
       same way at a core reset.
     - medium
     - The presented registers on both sides have no reset and load only at the start of their
       own phase. A reset changes ``req`` or ``ack`` only. The head loop also takes a limit of
       0 as 1.
     - clock-domain crossing check at sign-off; periphery unit bench with ring resets at 96
       points across a round; bench run ring_reset
     - periphery unit bench: the core adopts exactly the ring's value after every reset point;
       bench passes on the RTL; crossing check not run yet
   * - N4
     - A second injection request can replace one that is still pending
     - A test arms ERR_INJECT, sees arm clear, and arms again before any chunk is written. The
       second request replaces the first in the injector, so one bit flips, and no register shows
       that the first was lost.
     - low
     - None. The outcome is specified in the interface specification, section Where requests
       meet, and a test waits for ERR_COUNT to rise before it arms again. The ring cannot see the
       injector without another field in the handshake, and the feature serves tests only.
     - bench run parity, one request at a time
     - bench passes on the RTL
   * - N5
     - Invalid bytes take up window positions
     - The plan says that masked bytes never use up the window. With W = 24 and chunks that each
       end in a taken branch at byte 31 to byte 20 of the next, the window from c.20 holds the
       three instructions of chunk c and twelve invalid bytes of chunk c+1. Each step delivers 3
       instructions, where counting valid bytes only would give 6.
     - low
     - None. The specification counts invalid positions in the window, and the throughput target
       is set on full chunks. Counting valid bytes only would put a prefix count over 64
       positions into the one-cycle loop.
     - model self-test "invalid bytes occupy window positions"
     - model self-test passed (3 slots per cycle)
