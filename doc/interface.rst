===========================
ibq interface specification
===========================

This document gives what is seen at the ports of ``ibq`` and in its ring registers: each port,
each link protocol, the register map, and the outcome wherever two requests can meet on one
address or resource. The design behind it, and the derivation of the cycle figures after a
reset, are in the ibq specification.

Cycles are periods of the port's clock. A value sampled at the edge that ends cycle t is "taken in
cycle t", and a registered output loaded at that edge shows its new value in cycle t+1. Cycle 0
after a reset is the first cycle in which that domain's synchronized reset is low (the ibq
specification, section Clocks and resets).


Ports
=====

Every port is a packed vector. Budgets are the functional-mode input or output delays of the
sign-off limits, counted from the mean clock arrival at the registers. In the ``shift`` mode every
port has 3.0 ns on each side. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
carries 4 fF, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 13 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - -
     - -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - -
     - asynchronous, 1.25 ns to its synchronizer
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - -
     - -
     - ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - -
     - asynchronous, 1.25 ns to its synchronizer
     - ring reset, active low
   * - ``chk_valid``
     - in
     - 1
     - clk
     - in 560 ps
     - a chunk is on ``chk_*`` in this cycle
   * - ``chk_data``
     - in
     - 256
     - clk
     - in 560 ps
     - byte j of the chunk at [8j+7:8j]
   * - ``chk_start``
     - in
     - 32
     - clk
     - in 560 ps
     - start mark of byte j at [j]: an instruction begins at byte j
   * - ``chk_end``
     - in
     - 32
     - clk
     - in 560 ps
     - end mark of byte j at [j]: an instruction ends at byte j
   * - ``chk_first``
     - in
     - 5
     - clk
     - in 560 ps
     - first valid byte
   * - ``chk_last``
     - in
     - 5
     - clk
     - in 560 ps
     - last valid byte; first > last means no valid byte
   * - ``chk_brtag``
     - in
     - 8
     - clk
     - in 560 ps
     - tag of the predicted-taken branch
   * - ``chk_brvalid``
     - in
     - 1
     - clk
     - in 560 ps
     - the chunk ends at a predicted-taken branch whose last byte is ``chk_last``
   * - ``chk_credit``
     - out
     - 1
     - clk
     - out 500 ps
     - one credit in each cycle in which it is high; registered
   * - ``slot_valid``
     - out
     - 8
     - clk
     - out 625 ps
     - slot i valid at [i]; the valid slots are 0 to n-1
   * - ``slot_bytes``
     - out
     - 960
     - clk
     - out 625 ps
     - slot i at [120i+119:120i]; byte j of its instruction at [120i+8j+7:120i+8j]
   * - ``slot_len``
     - out
     - 32
     - clk
     - out 625 ps
     - slot i at [4i+3:4i]: length 1 to 15, or 0 for a malformed slot
   * - ``slot_poison``
     - out
     - 8
     - clk
     - out 625 ps
     - a parity error is attributed to slot i
   * - ``slot_brvalid``
     - out
     - 8
     - clk
     - out 625 ps
     - slot i ends at its chunk's last valid byte and that chunk has ``chk_brvalid``
   * - ``slot_brtag``
     - out
     - 64
     - clk
     - out 625 ps
     - slot i at [8i+7:8i]: that chunk's ``chk_brtag``, 0 when ``slot_brvalid[i]`` is low
   * - ``slot_ready``
     - in
     - 1
     - clk
     - in 625 ps
     - decode takes every valid slot of this cycle
   * - ``mchk_err``
     - out
     - 1
     - clk
     - out 625 ps
     - one-cycle pulse: a parity error was reported in the previous cycle; registered
   * - ``bru_in_valid``
     - in
     - 1
     - clk
     - in 680 ps
     - resolved-branch update valid, east edge
   * - ``bru_in_data``
     - in
     - 192
     - clk
     - in 680 ps
     - resolved-branch update data
   * - ``bru_out_valid``
     - out
     - 1
     - clk
     - out 680 ps
     - ``bru_in_valid`` two cycles later, west edge
   * - ``bru_out_data``
     - out
     - 192
     - clk
     - out 680 ps
     - ``bru_in_data`` two cycles later
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - in 2.0 ns
     - a ring message is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - in 2.0 ns
     - ring message
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - out 2.0 ns
     - a forwarded message is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - out 2.0 ns
     - forwarded or answered ring message
   * - ``ring_node_id``
     - in
     - 6
     - ring_clk
     - in 2.0 ns
     - this node's address; static
   * - ``scan_en``
     - in
     - 1
     - both
     - in 625 ps
     - shift enable; opens the clock gates
   * - ``scan_mode``
     - in
     - 1
     - both
     - in 625 ps
     - test mode; holds both synchronized resets inactive and opens the clock gates
   * - ``scan_in``
     - in
     - 24
     - both
     - in 625 ps
     - chain inputs; 23 chains on ``clk`` and one on ``ring_clk``, assigned to the pins by
       scan insertion, which reports the assignment
   * - ``scan_out``
     - out
     - 24
     - both
     - out 625 ps
     - chain outputs

In ``func`` mode ``scan_en`` and ``scan_mode`` are low. In ``shift`` mode both are high and both
clocks run at 10 ns. Each chain holds at most 400 flops.


Chunk link
==========

Predecode writes one chunk per cycle at most. The block takes a chunk in every cycle in which
``chk_valid`` is high and the core's synchronized reset is low, together with all ``chk_*``
fields of that cycle. The link has no back-pressure: a chunk sent with a credit is always taken.
The fields are ignored in a cycle with ``chk_valid`` low.

Byte j of the chunk is valid when ``chk_first`` <= j <= ``chk_last``. Marks of invalid bytes are
ignored. Bytes after a predicted-taken branch are invalid (``chk_last`` is the branch's last
byte), and the chunk after it starts at the target's first byte (its ``chk_first``). The
instruction stream and the slots that it forms are defined in the ibq specification, section
Window ring and head loop.

**Credits.** Predecode sends a chunk only while it holds a credit, and each chunk uses one.

1. After a core reset predecode holds no credit.
2. ``chk_credit`` is low in cycles 0 to ``CREDIT_DELAY`` - 1 = 7 after the core reset and high
   in every cycle from cycle 8 to cycle 71: the 64 initial credits, one per cycle.
3. Predecode counts a credit at the edge that ends the cycle in which ``chk_credit`` is high, and
   may use it from the next cycle. The first chunk after a core reset can therefore be sent in
   cycle 9.
4. Predecode's own reset may be released up to ``CREDIT_DELAY`` cycles after the block's. Its
   credit counter must be out of reset and counting in cycle 8 of the block's reset, and in every
   cycle after it. A counter that starts later loses credits for good.
5. After the initial credits, the block returns one credit for each entry that it frees. An entry
   is freed when the head leaves its chunk, up to two per cycle. The credits go out one per cycle
   in every cycle in which the block has one pending, so a burst of frees is returned over later
   cycles.
6. The block never grants more credits than there are free entries: the credits granted since the
   reset never exceed 64 plus the entries freed since then.

**Violations.** A ``chk_valid`` in a cycle in which the core's synchronized reset is high is
ignored. A chunk sent without a credit is written like any other. Credits and entries no longer
match, and that chunk or a later one may overwrite an entry that the head has not left. From then
on the slot stream and the credit count are unspecified until the next core reset. The block
detects none of this, and reports no error for it.


Slot group
==========

In each cycle the block presents at most one group of up to eight slots. ``slot_valid`` is a
thermometer code: when slot i is valid, every slot below i is valid. A group has from 1 slot up to
the SLOT_LIMIT in force in the core when it was formed, and ``slot_valid`` = 0 means no group.

The group is transferred in a cycle in which ``slot_valid`` is non-zero and ``slot_ready`` is
high: decode takes every valid slot of that cycle. While ``slot_valid`` is non-zero and
``slot_ready`` is low, every ``slot_*`` output holds its value into the next cycle. A group is
never withdrawn without a transfer, except by a core reset. ``slot_ready`` has no effect in a
cycle with no valid slot, and may be high or low then.

Slots are in program order: slot 0 of a group holds the oldest instruction, and the groups follow
each other in order. For a valid slot:

- ``slot_len`` is the instruction's length, 1 to 15, or 0 for a malformed slot (an end mark
  without a start mark, a start mark with no end mark within 15 bytes, or no end mark in the
  window). The ibq specification, section Window ring and head loop, defines which bytes form
  a slot.
- ``slot_bytes`` bytes 0 to len-1 are the instruction's bytes in order. Bytes past the length,
  and every byte of a malformed slot, are not specified.
- ``slot_brvalid`` and ``slot_brtag`` carry the predicted-taken branch that ends at this slot's
  last byte, if any.
- ``slot_poison`` is set when a parity error is attributed to the slot: one of its bytes 0 to
  len-1 failed its parity check, the descriptor of a chunk that the slot comes from failed its
  check, or the group's other errors were attributed to slot 0 (below).

Every field of a slot that is not valid is unspecified. ``slot_valid``, ``chk_credit``,
``mchk_err`` and ``ring_out_valid`` are never unknown after their domain's reset.

**Latency.** A chunk that reaches an empty queue in cycle t with a complete first instruction
shows that instruction at the south pins in cycle t+8 (bound 9).

**Parity errors and mchk_err.** The errors found while the head passes a stretch of the queue are
reported with the group formed from it.

- A descriptor error poisons every slot that comes from its chunk. A slot comes from the chunk
  that holds its end mark and, when its length is not 0, from the chunk of its first byte. A
  malformed slot formed because the window holds no end mark comes from the head chunk and, when
  the window reaches the next chunk, from that chunk too.
- An error on a valid byte that is not inside a slot's bytes 0 to len-1, or on the descriptor of a
  chunk that the head leaves, poisons slot 0 of its group when no slot of the group is poisoned
  already.
- A group with such an error and no slot is an error-only group. It appears at the pins as a
  cycle with no valid slot, followed by a pulse on ``mchk_err``.
- ``mchk_err`` is high in cycle t+1 when the group transferred in cycle t has a poisoned slot, or
  when an error-only group was at the pins in cycle t. It is never high in two cycles for one
  group, and it can be high in consecutive cycles for consecutive groups.
- The core's error count (ERR_COUNT) counts the cycles in which ``mchk_err`` is high.

An error on an invalid byte is reported only when the byte lies within a slot's bytes 0 to
len-1. A malformed slot is never poisoned by its own bytes. It is poisoned by a descriptor error
of the chunk that it comes from, or through slot 0's rule.


Through bus
===========

``bru_out_valid`` in cycle t+2 equals ``bru_in_valid`` in cycle t, in every cycle. When
``bru_in_valid`` is high in cycle t, ``bru_out_data`` in cycle t+2 equals ``bru_in_data`` in
cycle t. When ``bru_out_valid`` is low, ``bru_out_data`` holds the data of the last transfer.
Stalls on ``slot_ready``, core resets and ring resets have no effect on the bus. The stations
have no reset: after power-up, ``bru_out_valid`` is known once ``bru_in_valid`` has been low for
two cycles, and the branch unit holds ``bru_in_valid`` low through its own reset.


Configuration ring
==================

Every message takes one ring cycle through the node. A message taken in ring cycle t (with
``ring_in_valid`` high and the ring's synchronized reset low) leaves in ring cycle t+1 with
``ring_out_valid`` high. ``ring_out_valid`` is low in every other cycle, and ``ring_out_data`` is
unspecified then. There is no back-pressure, and no message is dropped or reordered.

.. list-table:: Ring message
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:26]
     - node
     - address of the node that the request is for
   * - [25]
     - response
     - 0 for a request, 1 for an answer
   * - [24]
     - write
     - 1 for a write, 0 for a read
   * - [23:20]
     - -
     - 0
   * - [19:16]
     - register
     - register number
   * - [15:0]
     - data
     - write data in a request, register value in an answer

**Addressing.** A request (response 0) whose node field equals ``ring_node_id`` is answered in
place: the message leaves with response 1 and with data equal to the register's value at the end
of the ring cycle in which it was taken, that is after its own write and after any update by the
handshake at the same edge. Every other bit leaves as it came. A message for another node, and
every answer, leaves unchanged. A write to a read-only or unused register is answered like a
read.

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 8 14 8 22 8 40

   * - Number
     - Name
     - Access
     - Fields
     - Reset
     - Meaning
   * - 0
     - SLOT_LIMIT
     - read, write
     - [3:0] limit
     - 8
     - Most slots per group, 1 to 8. A write whose 16-bit data is 0 or above 8 is ignored.
   * - 1
     - ERR_INJECT
     - read, write
     - [15] arm, [9:6] macro, [5:0] bit
     - 0
     - One parity-error injection (below). A write while arm is set is ignored. The arm bit
       clears when the core has taken the request.
   * - 2
     - ERR_COUNT
     - read
     - [15:0] count
     - 0
     - Shadow of the core's error count, saturating at 65535. Writes are ignored; only a core
       reset clears the count.
   * - 3 to 15
     - -
     - -
     - -
     - 0
     - Read as 0; writes are ignored.

Bits of a register that no field names read as 0.

**SLOT_LIMIT** reaches the core through the handshake and applies from the first step after the
core takes it. After a core reset the core uses 1 until the first round brings the ring's value.
The first round after a core reset may carry the value before a write made less than one round
time earlier. The written value is in force within two round times of the write, or of cycle 0
of the core reset, whichever is later.

**ERR_INJECT.** Writing arm 1 with a macro number and a bit number requests one injection. The
core takes the request at the next handshake round, and the ring clears the arm bit. When that
round ends the core passes the request to its injector, and the first chunk written after that
stores the chosen bit inverted, after parity generation, in the macro of the bank that the chunk
goes to. A bit of a byte lane (macros 0 to 7, bits 0 to 43) gives an error flag on that byte,
which is reported as section Slot group states. A descriptor bit (macro 8, bits 0 to 19) gives a
descriptor error, which poisons every slot that comes from that chunk and is reported as section
Slot group states. Bits 44 and 45 of a byte macro and bits 20 to 45 of the descriptor macro are
never read, so their flip is not detected. A macro number above 8 or a bit number above 45 flips
nothing. A request that the core has not yet applied is replaced by a later one. Section Where
requests meet gives what a core reset does to it.

**ERR_COUNT** is refreshed once per handshake round. The value read is at most two round times
old (the ibq specification, section Configuration ring, gives the bounds). After a ring reset it
reads 0 until the first round completes. After a core reset it reads the old count until the next
round brings 0.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During a core reset
     - During a ring reset
   * - ``chk_valid``
     - ignored
     - taken as usual
   * - ``chk_credit``
     - low
     - as usual
   * - ``slot_valid``
     - low
     - as usual
   * - ``mchk_err``
     - low, except in the first cycle (below)
     - as usual
   * - ``slot_ready``
     - ignored
     - as usual
   * - ``bru_*``
     - as usual
     - as usual
   * - ``ring_in_valid``
     - taken as usual
     - ignored
   * - ``ring_out_valid``
     - as usual
     - low

``slot_valid``, ``chk_credit`` and ``ring_out_valid`` are low from the first cycle in which
their domain's synchronized reset is high. In that first cycle of a core reset ``mchk_err``
still reports a poisoned transfer or an error-only group of the cycle before.

A reset pin must stay low for at least three cycles of its clock with the clock running, and at
power-up both pins are held low together for at least three ring cycles. The first cycle in
which each port accepts a transfer after each reset is given, with its derivation, in the ibq
specification, section Clocks and resets. In short: after a core reset the first credit is in
cycle 8, the first chunk that the protocol allows in cycle 9 and the first slot in cycle 17 at
the earliest; after a ring reset a message is taken from ring cycle 0 and leaves in ring
cycle 1.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A bank read of the entry being written at the same edge
     - Does not occur. A bank reads a chunk only once its count of written chunks has stepped,
       which happens at the write edge, so the chunk is first read at the next edge. The
       latency of 8 cycles already counts this.
   * - A credit grant and a credit return in one cycle
     - Both take effect: the pending count drops by the grant and rises by the frees at the
       same edge. No credit is lost or counted twice.
   * - Two entries freed in one cycle
     - Both credits are returned, one per cycle, in the next cycles in which a credit can go out.
   * - A chunk arriving during a stall
     - It is taken and written. Credits keep flowing during the stall.
   * - Two or more errors in one group (bytes, descriptors or both)
     - One group: the slots that the errors are attributed to are poisoned, one ``mchk_err``
       pulse, and ERR_COUNT rises by one.
   * - A descriptor error in a chunk whose slots leave in several groups
     - In each of those groups the slots from that chunk are poisoned, and each group gives one
       ``mchk_err`` pulse. ERR_COUNT rises by one per pulse.
   * - Errors in consecutive groups
     - One pulse per group, in consecutive cycles when the groups are transferred in
       consecutive cycles. ERR_COUNT rises by one per pulse.
   * - An ``mchk_err`` pulse with ERR_COUNT at 65535
     - The count stays at 65535.
   * - A stall on a group with a poisoned slot
     - ``mchk_err`` waits for the transfer and pulses in the cycle after it.
   * - A stall and a core reset together
     - The reset wins. Every register takes its reset value at the first edge with the
       synchronized reset high, whatever ``slot_ready`` is. ``slot_valid`` is low from the first
       cycle with the synchronized reset high, and the stalled group is dropped with no transfer
       and no ``mchk_err``.
   * - A poisoned transfer in the last cycle before the synchronized core reset goes high
     - ``mchk_err`` pulses in the first cycle with the synchronized reset high, and the count is
       cleared with the reset. No group transfers while the synchronized reset is high.
   * - A ring write while a handshake round is in flight
     - The register takes the write at once, and a read answers with the new value. The round in
       flight carries the old value; the core takes the new one at the next round, within two
       round times.
   * - A write to ERR_INJECT while arm is set
     - Ignored entirely. The answer carries the armed register.
   * - A write to ERR_INJECT at the edge at which the handshake clears arm
     - Ignored, because arm is still set. The answer shows arm clear, so the write must be
       repeated.
   * - A read of ERR_COUNT at the edge at which the shadow is refreshed
     - The answer carries the new value.
   * - A second injection request taken before the first is applied (no chunk written between)
     - The second replaces the first: one bit flips.
   * - A core reset while the core holds an injection request
     - A request that the core has taken but not passed to its injector is taken again at the
       next round if the ring still shows it armed. If the ring has already cleared arm, the
       request is lost: ERR_INJECT reads disarmed and no bit is flipped. The ring side sees
       ``ack`` fall only through its two-flop synchronizer, so it can still clear arm less than
       three ring cycles after the first core edge with the synchronized core reset high. When it
       clears arm in that window, the request is applied once if the core's reset has ended while
       the core still sees ``req`` high, and lost otherwise. A request already in the injector is
       cleared. No request is applied twice.
   * - A core reset during a handshake round
     - The core lowers ``ack`` and uses SLOT_LIMIT 1. The round completes or restarts, and the
       core takes the ring's values within one round time after its reset ends. An ``ack`` that
       the core raises after the reset for a round that the ring side has ended is never taken,
       because the ring side takes ``ack`` only on two consecutive high samples.
   * - A ring reset during a handshake round
     - The ring lowers ``req``; the data presented to the core does not change. The core takes
       the reset values within two round times after the ring reset ends.
   * - Core and ring resets together
     - Each as above. After both have ended the core takes SLOT_LIMIT 8 at the first round.
   * - A SLOT_LIMIT change while groups are in flight
     - Groups already formed keep their slots. The new limit applies from the first step after
       the core takes it.
   * - A chunk sent without a credit
     - A protocol violation: see section Chunk link. Not detected, and the slot stream is
       unspecified until the next core reset.
   * - ``chk_valid`` while the core's synchronized reset is high
     - Ignored.
   * - ``ring_in_valid`` while the ring's synchronized reset is high
     - Ignored; nothing is forwarded.
