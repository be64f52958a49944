=================
ibq specification
=================

ibq (Lemongrass-IBQ) is the instruction byte queue and compaction stage of the wide x86 core.
It sits between predecode, to the north, and decode, to the south. Predecode writes one 32-byte
chunk per cycle, with a start mark and an end mark for every byte and a descriptor that gives
the chunk's valid byte range and its predicted-branch tag. ibq holds up to 64 chunks, finds up
to eight complete instructions per cycle in a window at the head of the queue, and hands them to
decode as one group of up to eight slots of up to 15 bytes each. Parity is generated on write and
checked on read. A bad byte poisons the slot that carries it and raises ``mchk_err``. A
configuration ring sets the slot limit, injects parity errors for test and reads the error
count. The block also carries the branch unit's resolved-branch update bus from its east edge to
its west edge through two register stations.

The block is built flat in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). Its
targets are those of the requirements, section 5. This document refines the architecture plan
and relaxes none of its targets. The ports, the link protocols and the ring registers are
specified in the interface specification. The design review keeps the faults found in the plan
and how each is settled.

The data flow, north to south::

       predecode: chk_valid, chk_data, chk_start, chk_end, descriptor      chk_credit
                |                                                              ^
                v                                                              |
               IN  -->  WR: parity, injection, write of the tail entry     credit counter
                          |                     |                              ^
                          v                     v                              |
                   bank e (even chunks)   bank o (odd chunks)     9 macros each
                          |  RD                 |  RD                          |
                          v                     v                              |
            mark halves (marks, descriptors)   byte halves (data, error flags) |
                          |                     |                              |
                   head loop (one cycle) --> frees ----------------------------+
                          |                     |
                          v                     v
                         SC  -----------------> X1 --> X2 --> OUT
                                                                |
                                      decode: slot_*, slot_ready, mchk_err


Pipeline
========

All stages run on the core clock ``clk`` (1.25 ns). Edges are numbered from E1, the edge that
samples ``chk_valid`` high. The chunk is on the north pins in cycle 0, edge Ek ends cycle k-1,
and a register loaded at Ek holds its new value in cycle k.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 7 60 25

   * - Stage
     - Edge
     - Work
     - Placed in
   * - IN
     - E1
     - Input register: data, marks, descriptor and valid.
     - north band
   * - WR
     - E2
     - Parity generation, error injection, write of the tail entry: chunk c goes to bank c[0],
       word c[5:1], in all nine macros of that bank.
     - north band, macro channels
   * - RD
     - E3
     - Each bank's macros sample the bank's read address, its count of loaded chunks, which
       points at the next chunk of that parity.
     - macro block
   * - WM
     - E4
     - A mark half loads the chunk on arrival (the head half for the head chunk, the next half
       for the chunk after it): marks of the valid bytes, descriptor and a descriptor error
       flag from the descriptor parity.
     - centre of the window band
   * - SC
     - E5
     - The head loop's result is registered: each slot's ring offset, length, branch flag and
       tag and the bank of its end mark, the pass mask, the descriptor error of freed chunks and
       the free count. The byte half loads data, a per-byte error flag and the descriptor error
       flag from the bank's second read of the chunk.
     - centre (loop), byte slices (byte halves)
   * - X1
     - E6
     - Compaction stage 1: each slot takes a 22-byte span of the 64-byte ring from an
       8-byte-aligned base chosen by the high three bits of its ring offset, with the bytes'
       error flags.
     - compaction band
   * - X2
     - E7
     - Compaction stage 2: each slot's 15 bytes, shifted by the low three bits of its offset,
       its length and its own poison.
     - compaction band
   * - OUT
     - E8
     - Slot output register at the south pins, with the group poison rule.
     - output band

The aligner of the plan is folded into the compaction network. Each slot selects its bytes from
the ring by its absolute ring offset, so no rotation of the whole window lies on any path.

**Latency.** A chunk that reaches an empty queue in cycle 0 shows its first instruction at the
south pins in cycle 8. The count is one edge per stage from E1 to E8 with no wait between them.
The write at E2 can be read at E3 because a macro word is readable from the edge after its
write. The bank's read address already points at the chunk, because it is the bank's count of
loaded chunks, and the bank reads as soon as its count of written chunks moves ahead of it. The
head half is empty and loads on arrival at E4, so the loop works on the chunk in cycle 4. The
requirements bound the latency at 9
cycles (section 5). The spare cycle is kept for a bus station if the bus plan needs one. The
figure assumes that the head rests in this chunk and that the chunk holds a complete first
instruction. It is shown by the model's self-test (case "latency from an empty queue") and is
measured by the bench as ``FIGURE chunk_latency``, which was 8 on the RTL (bench run latency).

The macro's clock-to-output time is 218 ps and its setup time 50 ps in a typical-only Liberty
model, so every path into or out of a macro carries a 10% derate. These figures are estimates
until a characterized model exists.


Window ring and head loop
=========================

**Ring.** The two byte halves hold the data of two chunks and together form a 64-byte ring.
Byte j of chunk c sits at ring position {c[0], j}, so even chunks fill positions 0 to 31 and odd
chunks positions 32 to 63. The wrap from chunk 63 to chunk 0 is an ordinary seam from an odd
chunk to an even one. Each byte half belongs to one bank and is placed per byte slice under its
macros. It holds the data and one error flag per byte of the last chunk of its parity whose
marks were loaded, and it loads one edge after that mark load, which is exactly the lag between
the loop's result (SC) and the first use of bytes (X1). Whenever X1 takes bytes, the byte halves
therefore hold the chunks whose marks the loop used for those slots. The hold register of each
bank (section Bank reads) is even or odd in the same way.

**Mark halves.** The start and end marks, the descriptor and the descriptor error flag of the
same two chunks are held in two mark halves at the centre of the width, with the loop. The mark
halves are not even and odd. The head half holds the head chunk and the next half holds the
chunk after it, so the loop sees them as one 64-position pair (head chunk at pair positions 0 to
31, next chunk at 32 to 63) and never selects by bank. Selecting the halves by bank at the start
of the loop cost about 250 ps of the loop's path in timing before placement, so the halves are
ordered by the head instead, and the SC registers turn pair positions back into ring positions
by the head chunk's parity. A mark half keeps the marks of the valid bytes only (they are masked
as the half loads), the first and last valid byte, the last valid byte as a one-hot mask, the
branch tag and flag, the descriptor error flag and a valid bit.

A mark half loads from the read data of its chunk's bank. When the step moves the head on by
one chunk, the head half takes the next half's contents and the next half loads the chunk after
it from the bank of the chunk that the head left. When the step moves the head on by two chunks,
each half loads from its own bank as soon as that bank's data is fresh (section Bank reads). A
half's valid bit is set when the half loads and cleared when the head leaves the head chunk,
unless the half loads at that edge. The head half only ever holds the head chunk, and the next
half the chunk after it.

**Head.** The head is the parity of the head chunk (one bit) and a 32-bit mask of the head
chunk's bytes at or after the head byte, so the head byte p is the lowest byte in the mask. The
loop keeps no chunk index. Each bank's read control counts the chunks loaded from it (section
Bank reads), and that count addresses the bank's next chunk. Below, h names the head chunk. The
head is pending while the head half does not hold chunk h. A pending head takes p from the
chunk's first valid byte, from the bank's read data, at the edge at which the head half loads.
After a core reset the head is chunk 0 (even), pending.

**Window.** The window is W = ``WINDOW_BYTES`` ring positions from the head in ring order,
restricted to chunks h and h+1: positions past the end of chunk h+1 are absent. Byte j of chunk c
is valid when first_c <= j <= last_c. Invalid bytes still occupy window positions, but their
marks are ignored. A position is decided when its chunk is held, or when it is absent.

The head advance
----------------

In each cycle that is not stalled, the loop applies the first of these rules that fits.

1. Chunk h has no valid byte at or after p (p > last_h, which includes a chunk whose first
   byte is past its last). The head moves to the first valid byte of chunk h+1, and chunk h is
   freed. No slot is formed.
2. The window holds valid end marks in decided positions. The loop forms
   n = min(8, SLOT_LIMIT, number of such end marks) slots. For k = 0 to n-1, e_k is the (k+1)-th
   valid end mark, and s_k is the first valid start mark after e_(k-1) and no later than e_k,
   where e_(-1) is the position before the head. Slot k has length e_k - s_k + 1 and starts at
   ring position s_k. The slot is malformed, with length 0, when no start mark lies in that
   interval or when its length would exceed 15. A malformed slot without a start mark starts
   at e_(k-1) + 1, which is the head for slot 0, even when that byte is not valid. One that is
   too long starts at s_k. The new head is the byte after e_(n-1) when that byte is a valid
   byte of the same chunk, and otherwise the first valid byte of the next chunk. Every chunk
   before the new head's chunk is freed: none, one or two.
3. The window holds no valid end mark and every position is decided. One malformed slot is
   formed: ring offset at the head, length 0, no branch flag and tag 0. The head moves to the
   first valid byte of chunk h+1, and chunk h is freed.
4. Otherwise the loop waits, because a chunk that the window needs is not held yet.

A second start mark inside one instruction is ignored. Rule 3 applies when an instruction runs
past the window without an end mark. The rest of its chunk is then passed over, and the stream
resumes at the next chunk. The loop uses marks, descriptors and valid bits only. Byte data and
parity never feed it.

The loop takes a SLOT_LIMIT of 0 as 1 and one above 8 as 8. The ring register never holds such a
value, because a write of one is ignored (interface specification, section Configuration ring),
so this only keeps the head moving whatever the core's copy holds.

The loop masks the pair's end marks to the window and counts them with a parallel prefix
network whose counts saturate at 8. The same counts give each slot's end, and a segmented prefix
over the start marks, cut at each end mark, gives each slot's first start. The loop feeds back
through the head and the mark halves. It also steps the banks' loaded counts and the free count.
The slot offsets, lengths and tags come from the same counts but feed the SC registers alone.

The stream of slots does not depend on timing, only the grouping does. When chunk h+1 is not
held, rule 2 counts the end marks in chunk h only, and these are the same first end marks that
it would count with chunk h+1 held. The bench's reference model applies the rules with every
chunk held. The cycle model reproduces the stream. Its grouping differs from the RTL's where the
RTL loads a chunk one edge late (section Bank reads), because the model loads it at once.

**Slot fields.** A slot delivers its length and the 15 ring bytes from its start. Bytes 0 to
len-1 are the instruction; bytes past the length are not specified. ``slot_brvalid`` is set
when e_k is the last valid byte of its chunk and that chunk has ``chk_brvalid`` set, and
``slot_brtag`` then carries that chunk's tag (0 otherwise). A chunk with ``chk_brvalid`` whose
last valid byte carries no end mark delivers no branch flag.

**Frees.** A chunk is freed when the head leaves it, at most two per cycle, and each free
returns one credit through the credit counter (section Credits).

Examples
--------

These cases are worked by hand. The cycles given are those of the RTL at the window stated, read
from a directed simulation of each case on the top level (RTL of commit ba18ea1), which is not
kept as a test; the bench's runs cover the same rules against the reference. Unless stated, W = 32, SLOT_LIMIT = 8,
``slot_ready`` is high, and chunks 0, 1 and 2 reach an empty queue in cycles 0, 1 and 2. Chunk 0
then loads into the head half at E4 and is held in cycle 4. Bank o's read data holds chunk 1 from
E4. If the step of cycle 4 stays in chunk 0, the next half loads chunk 1 at E5. If the step
leaves chunk 0, the head half loads chunk 1 one edge later, at E6 (section Bank reads). Chunk 2
is held from cycle 6 at the earliest, because bank e reads chunk 2 only from the edge after it
loaded chunk 0. A step in cycle t reaches the south pins in cycle t+4. Positions are written
chunk.byte.

The cycle model's self-test (``python3 model/ibq_model.py --selftest``, 13 passed, 0 failed)
checks the same slots. The model loads chunk 1 at E5 in every case, so where the step of cycle 4
leaves chunk 0 its later groups reach the pins one cycle or more earlier than the RTL's. Each
such case says so.

**Latency from an empty queue.** Chunk 0 holds eight 4-byte instructions. In cycle 4 rule 2
forms eight slots, the head moves to chunk 1 (pending) and chunk 0 is freed. The group is at the
south pins in cycle 8.

**A taken branch with a partial chunk.** Chunk 0 has first 0, last 10 and a predicted-taken
branch with tag 0x5A, and holds instructions at 0.0 (3 bytes), 0.3 (4) and 0.7 (4). Its invalid
bytes carry a stray start mark at 0.12 and a stray end mark at 0.15. Chunk 1, the target, has
first 8 and instructions at 1.8 (4), 1.12 (5), 1.17 (3), 1.20 (6), 1.26 (2) and 1.28 (4), and a
stray end mark at 1.3. Chunk 2 holds eight 4-byte instructions.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Head
     - Rule
     - Slot lengths
     - New head
     - Freed
     - At the pins
   * - 4
     - 0.0
     - 2
     - 3, 4, 4 (the last with the branch flag and tag 0x5A)
     - 1, pending
     - 0
     - cycle 8
   * - 5
     - 1, pending
     - 4
     - none
     - 1, pending
     - none
     - no group
   * - 6
     - 1.8
     - 2
     - 4, 5, 3, 6, 2, 4, 4, 4
     - 2.8
     - 1
     - cycle 10
   * - 7
     - 2.8
     - 2
     - six of 4
     - 3, pending
     - 2
     - cycle 11

The stray marks lie on invalid bytes and are ignored. After the branch the head goes to the
target's first valid byte, 1.8, and not to 0.11. The step of cycle 4 leaves chunk 0, so the head
half loads chunk 1 at E6, and the next half loads chunk 2 at the same edge. In cycle 6 the window
covers 1.8 to 2.7 with both chunks held, so the step takes chunk 1's six instructions and the
first two of chunk 2. The cycle model holds chunk 1 in cycle 5 without chunk 2 and delivers the
same stream as groups of 3, 6 and 8 slots in cycles 8, 9 and 10.

**The head crosses two seams in one cycle.** Chunk 0 holds instructions of 6, 6, 6, 6 and 4
bytes from 0.0 and a 6-byte instruction from 0.28 that ends at 1.1. Chunk 1 has first 0, last 9
and a predicted-taken branch with tag 0x33, and holds 4-byte instructions at 1.2 and 1.6.
Chunk 2 has first 4 and seven 4-byte instructions.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Head
     - Rule
     - Slot lengths
     - New head
     - Freed
     - At the pins
   * - 4
     - 0.0
     - 2
     - 6, 6, 6, 6, 4
     - 0.28
     - none
     - cycle 8
   * - 5
     - 0.28
     - 2
     - 6 (ring offset 28, bytes 0.28 to 1.1), 4, 4 (the last with tag 0x33)
     - 2, pending
     - 0 and 1
     - cycle 9
   * - 6
     - 2.4
     - 2
     - seven of 4
     - 3, pending
     - 2
     - cycle 10

In cycle 5 the last end mark, 1.9, is the last valid byte of chunk 1, so the head passes two
seams and both chunks are freed at the same edge. Bank e's read data already holds chunk 2, so
the head half loads it at that edge. Here the step of cycle 4 stays in chunk 0, so the next half
holds chunk 1 from cycle 5, and the RTL and the model agree. A partial chunk after the head chunk
makes a two-seam step possible at every window width. With full chunks it needs a window above
32 bytes.

**An empty chunk.** Chunk 0 and chunk 2 hold eight 4-byte instructions each. Chunk 1 has first 5
and last 4, so no valid byte. In cycle 4 rule 2 forms eight slots and the head moves to chunk 1.
The head half loads chunk 1 at E6, so the loop waits in cycle 5. In cycle 6 rule 1 moves the
head from 1.5 to chunk 2, which the next half has held since E6, and frees chunk 1 with no slot.
In cycle 7 rule 2 forms eight slots. Groups reach the pins in cycles 8 and 11, and no slot is
valid in cycles 9 and 10. When chunk 1's descriptor has a parity error (a flipped tag bit), the
step of cycle 6 forms an error-only group: it is at OUT in cycle 10 with no valid slot, and
``mchk_err`` pulses in cycle 11. The cycle model gives groups in cycles 8 and 10 and the pulse in
cycle 10.

**Malformed marks.** Chunk 0 holds a 4-byte instruction at 0.0, an end mark at 0.7 with no start
mark in 0.4 to 0.7, a start mark at 0.8 whose next end mark is at 0.24, and instructions at
0.25 to 0.27 and 0.28 to 0.31. Chunk 1 has a start mark at 1.0 and no end mark. Chunk 2 holds
eight 4-byte instructions.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Head
     - Rule
     - Slots (length at ring offset)
     - New head
     - Freed
     - At the pins
   * - 4
     - 0.0
     - 2
     - 4 at 0; 0 at 4 (end without start); 0 at 8 (17 bytes); 3 at 25; 4 at 28
     - 1, pending
     - 0
     - cycle 8
   * - 5
     - 1, pending
     - 4
     - none
     - 1, pending
     - none
     - no group
   * - 6
     - 1.0
     - 3
     - 0 at 32 (no end mark in the window)
     - 2, pending
     - 1
     - cycle 10
   * - 7
     - 2.0
     - 2
     - eight of 4
     - 3, pending
     - 2
     - cycle 11

The head half loads chunk 1 at E6, after the step of cycle 4 has left chunk 0. In cycle 6 the
window from 1.0 covers chunk 1 only, so every position is decided and rule 3 applies. The cycle
model takes the steps in cycles 4, 5 and 6, with the groups at the pins in cycles 8, 9 and 10.

**Slot limit.** With SLOT_LIMIT = 3 and chunk 0 holding eight 4-byte instructions, the steps of
cycles 4, 5 and 6 form groups of 3, 3 and 2 slots, at the pins in cycles 8, 9 and 10.

**A half that is not ready.** W = 40. Forty chunks each have first 24 and two 4-byte
instructions, at 24 and 28. ``slot_ready`` is low in cycles 8 to 59, so the queue fills behind
the stall. From (h, 24) the window covers all of chunk h+1, so each step takes four instructions
and passes two seams, and both halves reload at that edge from reads made earlier. The next pair
of chunks is read only from the following edge (section Bank reads), so the next step waits one
cycle. From cycle 65 a group of four slots reaches the pins every other cycle. This is the wait
for a half that is not ready. It costs nothing here, because the queue delivers two chunks per
two cycles either way, and the sustained workload never meets it (section Sizing).

**Invalid bytes in the window.** W = 24. Six chunks each have first 20 and three 4-byte
instructions, at 20, 24 and 28, and each ends in a predicted-taken branch to byte 20 of the next.
The window from c.20 holds the three instructions of chunk c and the twelve invalid bytes c+1.0
to c+1.11, so each step forms three slots. A window that counted valid bytes only would reach six
instructions (design review, finding N5). The chunks arrive one per cycle just as the head
needs them, so every other step enters a chunk that the head half loads one edge late, and the
groups reach the pins in cycles 8, 10, 11, 13, 14 and 16. The cycle model gives cycles 8 to 13.

**A stall and a poisoned slot.** Chunk 0 holds eight 4-byte instructions, and byte 0.5 has a
parity error. ``slot_ready`` is low in cycle 8, so the group is held in cycle 8 and taken in
cycle 9 with slot 1 poisoned. ``mchk_err`` pulses in cycle 10.


Bank reads
==========

Each bank keeps two counters, modulo 64 (twice its 32 words): the chunks written into it and the
chunks that a mark half has loaded from it. The written count steps at the write edge and the
loaded count at each mark load from the bank. The nine macros of the bank share one read address,
the low five bits of the loaded count, and read while the two counts differ, that is while a
written chunk waits. Read addresses therefore come from registers and never from the loop. The
loop's load enables arrive late in the cycle and only step the loaded count. A macro's output
holds the word sampled at an edge from that edge on. A word is readable from the edge after its
write, and because the written count steps at the write edge, no bank ever reads a word at the
edge at which it is written.

The bank's read data is fresh, a registered flag per bank, when the macros sampled the address of
a written chunk at the last edge and that edge was not a mark load from this bank. A mark half
loads only from fresh data. An empty half loads at the first edge at which its bank's data is
fresh (load on arrival), and the 8-cycle latency relies on it. When the step frees a chunk at an
edge and the data for the chunk that must replace it is already fresh, the half loads it at the
same edge (same-edge reload). Without it, every seam would leave a half empty for one cycle. The
load enables are outputs of the loop and sit at the centre with it.

**A load one edge late.** One case loads a cycle later than it could. When a step moves the head
on by one chunk into a chunk that the next half does not hold yet, but whose read data is fresh
at that edge, the chunk stays in its bank's read data and the head half loads it at the next
edge. The next half takes the chunk after it at the first edge at which that is fresh, as usual.
Loading the head half from the bank at once would put the next half's valid bit on the select of
the head half's wide load. The cost is small in streaming, because the next half usually holds
the next chunk well before the head reaches it: on the sustained workload at W = 36 the read-side
unit bench (``tests/unit/read_side_tb.sv``) measured a stream throughput of 7.801 instructions
per cycle with it, against 7.824 for loading at once. It delays chunks that reach the queue just
as the head needs them, as in the examples "A taken branch with a partial chunk", "An empty
chunk", "Malformed marks" and "Invalid bytes in the window".

At the edge at which a mark half loads chunk c, the macros sample address c a second time and
the read address moves on to c+2. The byte half loads the second read at the next edge, and the
macros sample c+2 from that edge on.

.. list-table:: One bank, chunks c and c+2 written long before
   :header-rows: 1

   * - Edge
     - Macros sample
     - Mark load from this bank
     - Byte half
     - Read address after the edge
   * - Ek-1
     - c (fresh after this edge)
     - none
     - previous chunk
     - c
   * - Ek
     - c (second read)
     - c
     - previous chunk
     - c+2
   * - Ek+1
     - c+2 (fresh after this edge)
     - none, because the data is not fresh
     - loads c
     - c+2
   * - Ek+2
     - c+2
     - c+2 if a half needs it
     - holds c
     - c+4 if loaded

A bank therefore delivers a new chunk's marks at most every other edge. Because consecutive
chunks alternate between the banks, the head can take one new chunk per cycle. It needs new
chunks of one parity at two consecutive edges only after a two-seam step, or when both halves
load at one edge as the queue refills after running dry. The next step then waits one cycle (the
example "A half that is not ready"). The plan's claim that a window up to 32 bytes never crosses
two seams holds only for full chunks (design review, finding S3).

**Stall and the hold register.** A stalled edge loads no mark half and holds the read
addresses. A byte half that is due at a stalled edge cannot wait for the stall to end, because
its bank's address moved on at the mark load, so the macros' output changes to the next chunk.
Each bank therefore has a hold register of 352 bits (the eight byte macros' lanes). The byte half
is due at the edge after each mark load from its bank. When that edge is stalled, the hold
register captures the read data, and the byte half loads from it at the first edge after the
stall. A stalled edge loads no mark half, so no byte half is due at the edge after it, and a
longer stall never captures again.

.. list-table:: One bank under a two-cycle stall
   :header-rows: 1

   * - Edge
     - Stalled
     - Macros sample
     - Mark load from this bank
     - Byte half
     - Hold register
   * - Ek
     - no
     - c (second read)
     - c
     - previous chunk
     - idle
   * - Ek+1
     - yes
     - c+2
     - none
     - due, not loaded
     - captures c
   * - Ek+2
     - yes
     - c+2
     - none
     - previous chunk
     - holds c
   * - Ek+3
     - no
     - c+2
     - c+2 if a half needs it
     - loads c from the hold register
     - idle

Without the hold register, the byte half would load chunk c+2's data at Ek+3 under chunk c's
marks (design review, finding S1). The model checks at every X1 edge that each byte a slot takes
comes from the chunk the loop used, and this check fails on the scheme without hold registers.


Stall
=====

``stall`` = (any ``slot_valid``) and not ``slot_ready``. A stall holds the read side: the head,
the mark-half loads, the bank read addresses, SC, X1, X2 and OUT, whose ``slot_*`` outputs stay
unchanged, and the byte-half loads (through the hold register). IN, WR, the tail pointer, the
credit counter, ``chk_credit``, ``mchk_err`` and both through-bus stations run in every cycle,
because the chunk link has no back-pressure and its credits already reserve the entry.
``slot_ready`` drives only register and clock-gate enables (the head loop's among them) and the
``mchk_err`` register, through a buffer tree, in what its 625 ps input delay leaves of the cycle.
Every register enable is the functional enable OR the domain's synchronous reset, so a stall
never blocks a reset.


Parity and error attribution
============================

Parity is even over each stored field and is generated in WR.

.. list-table:: Macro word formats (46 bits)
   :header-rows: 1

   * - Macro
     - Bits
     - Contents
   * - 0 to 7 (bytes 4m to 4m+3)
     - [11j+10 : 11j], lane j = 0 to 3
     - data [11j+7 : 11j], start mark [11j+8], end mark [11j+9], parity [11j+10] = XOR of
       the other ten bits
   * - 0 to 7
     - [45:44]
     - written 0, not checked
   * - 8 (descriptor)
     - [19:0]
     - first [4:0], last [9:5], branch tag [17:10], branch valid [18], parity [19] = XOR of
       [18:0]
   * - 8
     - [45:20]
     - written 0, not checked

The checks run as the halves load. The byte half computes one error flag per byte, the XOR of
its 11 lane bits, from the bank's second read or from the hold register. The descriptor error
flag is computed from the bank's read data and loads with the mark half, and again with the byte
half from the same read, so that X1 finds it beside the bytes of the step. Marks feed the loop
before any check, so a flipped mark can change instruction boundaries; its byte's error flag
reports it. The group error below is formed at the X1 edge from the SC pass mask and the byte
halves' flags, which by then belong to the chunks of the step.

Errors are attributed per step.

- A slot is poisoned by an error flag on one of its bytes 0 to len-1, and by a descriptor error
  of a chunk that it comes from. A slot comes from the chunk that holds its end mark and, when
  its length is not 0, from the chunk of its first byte. The malformed slot of rule 3 has no end
  mark. It comes from the head chunk and, when the window reaches chunk h+1, from chunk h+1 too,
  because h+1's descriptor decides which of its end marks count. A malformed slot (length 0) has
  no byte poison of its own.
- The group error of a step is an error flag on any valid byte that the step passes over (ring
  positions from the old head up to, not including, the new head: the pass mask) or a descriptor
  error of a chunk that the step frees. A rule 3 step whose window reaches chunk h+1 also takes
  h+1's descriptor error; its group holds the one malformed slot, so that error poisons it.
- When the group error is set and no slot is poisoned, slot 0 is poisoned if the group has a
  slot. A group without a slot becomes an error-only group.
- ``mchk_err`` pulses for one cycle, the cycle after the transfer of a group with a poisoned
  slot, or the cycle after an error-only group reaches OUT. It comes from a register because
  ``slot_ready`` arrives at 625 ps and ``mchk_err`` is due at 625 ps, which leaves no time in one
  cycle (design review, finding R11).
- ERR_COUNT, 16 bits in the core domain, counts ``mchk_err`` pulses and saturates at 65535.

Every valid byte is passed over by exactly one step, so each error on a valid byte is reported
by exactly one group. A descriptor error poisons the slots from its chunk in every group that
holds one, and it is reported once more, through slot 0 or an error-only group, only when the
step that frees the chunk forms a group with no poisoned slot. It therefore gives one
``mchk_err`` pulse for each group that holds a slot from its chunk, and ERR_COUNT counts each
pulse. For example, a chunk of eight 4-byte instructions under SLOT_LIMIT 2 leaves in four
groups, and a descriptor error in it gives four pulses. A rule 3 slot whose window reaches a
chunk that its descriptor error leaves with no valid byte gives two pulses: one for the slot's
group and one for that chunk's error-only group. An error on an invalid byte is reported
only when the byte lies within a slot's bytes 0 to len-1. A flip of an unused bit (45:44 of a
byte macro, 45:20 of the descriptor macro) is not detected.

A malformed slot's 15 bytes can reach past its end mark, into the other half, which may hold a
chunk that the head left long ago or nothing since reset. Its own poison would then depend on
timing and could repeat an error already reported or be unknown. Its bytes are passed over by the
step, so errors on them are reported through the group error instead (design review, finding N1,
with the model's run ``--poison-timing``).


Credits
=======

The block grants predecode one credit per free entry. A credit counter holds the pending
credits. It is preset to 64 by the core reset and grants one credit per cycle on ``chk_credit``
(registered) while it is non-zero, starting ``CREDIT_DELAY`` = 8 cycles after the reset ends. Each
freed entry adds one to it, up to two per cycle, so a burst of frees is returned over later
cycles. A grant and a return at the same edge both take effect. The read side registers its free
count (0, 1 or 2) at the edge that ends the step's cycle, and the count is 0 while the read side
is stalled or in reset. The entry freed by the step of cycle t therefore adds to the counter at
the edge that ends cycle t+1, and its credit is on ``chk_credit`` in cycle t+3 at the earliest.
At every edge the credits on their way to predecode or held by it, the chunks on their way to the
queue, the occupied entries and the pending count add up to 64. The protocol, including the rule for
predecode's own reset, is in the interface specification, section Chunk link.


Configuration ring
==================

The ring node runs on ``ring_clk`` (5.0 ns). Every message is forwarded one ring cycle later; a
request addressed to this node is answered in place. The registers are SLOT_LIMIT, ERR_INJECT
and ERR_COUNT. Their fields and the message format are in the interface specification, section
Configuration ring.

SLOT_LIMIT and the injection request cross to the core as state, and the error count comes back,
through a repeating four-phase handshake:

1. The ring side, with ``req`` low and ``ack`` seen low, loads the presented registers from
   SLOT_LIMIT and ERR_INJECT and raises ``req`` one ring cycle later.
2. The core side sees ``req`` high through a two-flop synchronizer and captures SLOT_LIMIT and
   the injection fields. At the same edge it loads a snapshot of the error count and whether it
   took an armed request, and it raises ``ack`` one core cycle later.
3. The ring side sees ``ack`` high on two consecutive ring edges, loads the count into the
   ERR_COUNT shadow, clears ERR_INJECT's arm bit if the core took an armed request, and lowers
   ``req``. A single high sample sends it back to waiting for ``ack``.
4. The core side sees ``req`` low and lowers ``ack``. If it took an armed request in this round,
   it passes the injection to the write side at that edge, after the ring side has cleared the
   arm bit. The ring side starts the next round when it sees ``ack`` low.

Each data bit crosses through a two-flop synchronizer of its own (``ibq_sync``): 15 bits toward
the core (limit, arm, macro and bit) and 17 toward the ring (count and taken flag). A receiving
side samples them only after it has seen the synchronized ``req`` or ``ack``. The ring side holds
its presented registers stable from one ring cycle before ``req`` rises until it sees ``ack``
low again. The core holds its snapshot and taken flag from one core cycle before ``ack`` rises
until its next capture. Neither set of registers has a reset, so a reset of either side changes
only ``req`` or ``ack`` and never data that the other side is sampling (design review, finding
N3). The core's SLOT_LIMIT copy resets to 1 and takes the ring's value at the first round after
the reset (finding S4).

**Stale acknowledge.** After a reset of either side, the core can raise ``ack`` for a round that
the ring side has already ended or abandoned. Such an ``ack`` falls within five core cycles of
``req`` falling, while the ring side's second sample comes at least two ring cycles after
``req`` fell. The two-sample rule of step 3 therefore never takes it. The rule relies on two
ring periods (10 ns) exceeding five core periods (6.25 ns).

**Injection across resets.** The core captures an armed request in step 2 and passes it to the
write side only in step 4, after the ring side has cleared arm, so a reset of either side never
causes a second injection (finding N2). The interface specification, section Where requests
meet, gives when the core takes a request again after a core reset and when the request is lost,
with the window of ring cycles in which either can happen. A ring reset clears an armed request
that the core has not taken, and an injection that the core has taken is still applied.

The crossing's times depend on the phase between the two clocks and on their periods. With T the
ring period and t the core period, the specification bounds them in terms of T_round, the round
time, bounded at 10T + 10t: five ring cycles for each of the two phases in which the ring side
responds and five core cycles for each of the two in which the core side responds. The bound is
62.5 ns at T = 5.0 ns and t = 1.25 ns. The handshake as built is faster. Each phase change costs
the receiving side at most one period to its first edge and one more through its synchronizer.
The core then captures and raises ``ack`` (4t in all) or, when ``req`` falls, lowers ``ack`` at
once (3t). The ring side takes two samples of ``ack`` before lowering ``req`` (4T), and after
``ack`` falls it loads the presented registers and then raises ``req`` (4T). A round therefore
takes at most 8T + 7t, which is 48.75 ns at T = 5.0 ns and 328.75 ns at T = 40 ns. Figures in ns
and in core cycles in the table below are for T = 5.0 ns and t = 1.25 ns. The periphery unit
bench (``tests/unit/periphery_tb.sv``) checks the RTL bounds of the round time, of the count's
age and of the two reset cases. Its figures below are for a ring clock of 5.0 ns at several
phases against the core clock (periods of 4.993, 5.000 and 5.007 ns, phases of 1, 250, 333, 625
and 1,100 ps), and in parentheses for one run with 1 ns of ring-period jitter. The top-level
bench holds the design to the bounds of the specification.

.. list-table:: Crossing times
   :header-rows: 1
   :widths: 22 18 26 34

   * - Quantity
     - Bound
     - RTL
     - Measured
   * - Round time T_round, from one load of the presented registers to the next
     - 10T + 10t = 62.5 ns
     - 8T + 7t = 48.75 ns
     - 40.0 ns, and up to 45.0 ns where the two clocks' edges coincide (35.4 to 48.9 ns);
       periphery unit bench
   * - SLOT_LIMIT write to the first step that uses it
     - 2 T_round = 125 ns (100 core cycles)
     - T_round + T + 3t = 57.5 ns: at most one round to the next load of the presented
       registers, then the core's capture
     - first wider group at the pins 31 core cycles after the write (bound 109, which adds one
       ring cycle for the write and five edges to the pins); bench run limit
   * - Age of an ERR_COUNT read
     - 2 T_round
     - 12T + 9t = 71.25 ns: the snapshot is at most 4T + t old when the shadow loads, the
       shadow is replaced within a round, and the count lags ``mchk_err`` by one core cycle
     - 56.7 to 66.3 ns (70.9 ns); periphery unit bench. Every top-level bench run reads
       ERR_COUNT two bound rounds after its last pulse and compares it with the pulses seen.
   * - ERR_INJECT write to the arm bit reading 0
     - 2 T_round from the write, or from cycle 0 of a core reset that falls before the clear,
       whichever is later
     - T_round + 5T + 4t = 78.75 ns
     - bench runs parity, core_reset and ring_reset poll the arm bit against the bound
   * - Core reset: configured SLOT_LIMIT in force
     - T_round after cycle 0 of the reset (50 core cycles)
     - 4T + 4t = 25 ns after edge P of the core reset
     - 22.5 ns after edge P (22.5 ns); periphery unit bench. First wider group at the pins 19
       core cycles after ``rst_n`` rises (bound 58); bench run core_reset
   * - Ring reset: reset values in force in the core
     - 2 T_round after ring cycle 0 of the reset
     - 5T + 8t = 35 ns after edge P of the ring reset
     - 28.8 ns after edge P (29.8 ns); periphery unit bench. First wider group at the pins 21
       core cycles after ``ring_rst_n`` rises (bound 113); bench run ring_reset

Edge P of a reset is defined in section Clocks and resets.


Through bus
===========

The branch unit's update bus (``bru_in_valid``, ``bru_in_data[191:0]``) is registered by station
S1 near the east edge and by station S2 near the west edge, and leaves from S2 as ``bru_out_*``:
exactly two cycles pin to pin, in every cycle. The stations belong to the branch unit's timing.
They have no reset of ours and are neither stalled nor cleared by a core reset; the branch unit
holds ``bru_in_valid`` low through its own reset, which flushes them. Each station's data
register is clock-gated by the valid it captures. Both stations are scan flops in ``clk``
chains. They are placed by region, and the bus between them runs on M6 across the macro block.


Clocks and resets
=================

There are two clocks, ``clk`` (1.25 ns) and ``ring_clk`` (5.0 ns), asynchronous to each other.
The only crossings are the configuration handshake (``req``, ``ack`` and their data, through
``ibq_sync`` two-flop synchronizers) and the reset synchronizers.

The constraints of both modes (``constraints/ibq_func.sdc``, ``constraints/ibq_shift.sdc``)
bound these crossings in the same way. Every path from one clock to the other is bounded by
``set_max_delay`` of 1.25 ns without clock latency, the sign-off limit ``max_delay_ns``, in each
direction, and its hold check is a false path. Each reset pin gets an input delay of 0 ps on its
own clock, so that its path to the synchronizer's first flop is timed, the same 1.25 ns
``set_max_delay`` from the pin, and a false hold path, because the pin may change at any time
relative to the clock.

Each reset pin (``rst_n``, ``ring_rst_n``) enters an ``ibq_reset_sync`` of its own domain: two
flops with no asynchronous reset, because no ASAP7 scan flop has one. The synchronized reset is
active high and applied synchronously, and ``scan_mode`` holds it inactive. Assertion and release
both take two edges of the domain's clock, so the clock must run during reset. A reset pin must
stay low for at least three cycles of its clock. At power-up both pins are held low together for
at least three ring cycles (15 ns) with both clocks running; this also flushes the handshake
synchronizers, which have no reset.

**Core reset alone.** It empties the queue: the head returns to chunk 0 (pending), the tail to
entry 0, the banks' written and loaded counts to 0, both mark halves to empty, the hold flags
and the byte halves' error flags to 0, and SC, X1, X2 and OUT to no group. The credit counter is
preset to 64 and restarts its grant delay, and ``chk_credit`` is low. The injector is disarmed,
the error count is cleared, the core's SLOT_LIMIT copy is 1, and ``ack`` is low. It does not
touch the ring registers, the ERR_COUNT shadow (which shows the old count until the next round
brings the cleared one) or the through bus. The macro contents and the byte halves' data are
kept but unused. While ``rst`` is high, ``chk_valid`` and ``slot_ready`` are ignored and
``chk_credit`` and ``slot_valid`` are low. Their registers clear at the edge that ends the first
cycle with ``rst`` high, so both outputs are gated with ``rst`` as well. ``mchk_err`` is low
from the second cycle with ``rst`` high. In the first it still reports a poisoned transfer or an
error-only group of the cycle before. Predecode is reset with the core and holds no credit
afterwards. Its reset may be released up to ``CREDIT_DELAY`` cycles after the block's (interface
specification, section Chunk link).

**Ring reset alone.** SLOT_LIMIT returns to 8, ERR_INJECT to 0 and the ERR_COUNT shadow to 0,
``req`` goes low and the ring side's handshake returns to waiting for ``ack`` low. The presented
registers keep their value. While ``ring_rst`` is high, ``ring_in_valid`` is ignored and
``ring_out_valid`` is low. The forwarding register clears at the edge that ends the first ring
cycle with ``ring_rst`` high, so ``ring_out_valid`` is gated with ``ring_rst`` as well. The queue keeps running with its SLOT_LIMIT copy until a round brings
it 8. An injection that the core has already taken is still applied; an armed request that it
has not taken is cleared with ERR_INJECT.

**The first accepting cycle after each reset.** Let edge P be the first edge at which the
synchronizer's first flop samples the pin high. Because the pin is asynchronous, P is the first
or the second edge after the pin rises. The second flop goes high at P+1, so the synchronized
reset is low from P+1 on. Cycle 0 is the cycle that begins at P+1: the first cycle in which the
domain's registers act on their inputs, taking their first functional values at the edge that
ends it. Every cycle number after a reset in this specification and in the interface
specification counts from this cycle 0. The figures below follow from that and from the stated
delays. The bench runs core_reset and ring_reset make an access in exactly the first cycle given,
and both pass on the RTL. The top-level bench raises a reset pin just after a falling edge, so
that the next rising edge is P, and the edge that ends cycle 0 is the third rising edge after the
pin rises.

The periphery unit bench counts its cycles from edge P instead of P+1, so its figures are one
higher for the same event: its first credit in its cycle 9 is the credit of cycle 8 below, and
its first chunk and ring message accepted in its cycle 1 are those of cycle 0 and ring cycle 0.

.. list-table:: After a core reset (core cycles from cycle 0)
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - First cycle
     - Derivation
   * - ``chk_credit``
     - high in cycle 8, low in cycles 0 to 7
     - The grant delay counter is held at CREDIT_DELAY - 1 = 7 while ``rst`` is high and counts
       down at the edges that end cycles 0 to 6. It is zero in cycle 7, so the grant is
       registered at the edge that ends cycle 7.
   * - ``chk_valid``
     - taken from cycle 0; first chunk that the protocol allows in cycle 9
     - The input register samples at the edge that ends cycle 0 with ``rst`` low. Predecode
       counts the credit of cycle 8 at the edge that ends it and may send from cycle 9.
   * - ``slot_valid``
     - cycle 17 at the earliest
     - the chunk of cycle 9 plus the latency of 8, when it holds a complete instruction
   * - ``slot_ready``
     - acts from cycle 17
     - It is ignored while no slot is valid.
   * - ``mchk_err``
     - cycle 18 at the earliest
     - the cycle after a poisoned transfer in cycle 17
   * - SLOT_LIMIT in force
     - 1 from cycle 0; the ring's value within T_round (bound above)
     - Groups from cycle 17 on may carry one slot until the first round completes.
   * - ``bru_*``, ``ring_*``
     - not affected
     - no reset of this domain

.. list-table:: After a ring reset (ring cycles from ring cycle 0)
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - First cycle
     - Derivation
   * - ``ring_in_valid``
     - a message in ring cycle 0 is taken
     - The forwarding register samples at the edge that ends ring cycle 0 with ``ring_rst`` low.
   * - ``ring_out_valid``
     - high in ring cycle 1 for that message; low through the reset and in ring cycle 0
     - one ring cycle of forwarding
   * - register access
     - a request in ring cycle 0 reads the reset values, or writes
     - the registers hold their reset values in ring cycle 0
   * - core ports
     - not affected
     - The core adopts SLOT_LIMIT 8 within 2 T_round.


Modes and scan
==============

The block has two timing modes. In ``func`` both ``scan_en`` and ``scan_mode`` are low, ``clk``
runs at 1.25 ns and ``ring_clk`` at 5.0 ns. In ``shift`` both are high and both clocks run at
10 ns. Every flop is a scan flop: synthesis maps every register to ``DFFHQNx1_ASAP7_75t_L``, and
scan insertion swaps each for the scan flop ``SDFHx1_ASAP7_75t_L``. The test enable of every
clock gate is driven by one OR of ``scan_en`` and ``scan_mode``, so the gates are open while
either is high, and ``scan_mode`` holds both reset synchronizer outputs inactive.

There are 24 chains (``scan_in[i]`` to ``scan_out[i]``), each of at most 400 flops and of one
clock: 23 on ``clk`` and one on ``ring_clk``. Scan insertion assigns the chains to the scan pins
and reports which pin carries the ``ring_clk`` chain. No chain ends on a synchronizer's first
stage. Synthesis (``make synth``, ``flow/synth.tcl``, W = 36) gives 6,649 flops, 6,529 on ``clk``
and 120 on ``ring_clk``, so the ``clk`` chains hold 283 or 284 flops each. The count does not
depend on the window; synthesis at 24, 32 and 38 bytes gives the same.

.. list-table:: Flops at synthesis, W = 36
   :header-rows: 1

   * - Unit
     - Flops
   * - IN register (data, marks, descriptor, valid)
     - 340
   * - Tail pointer and injector
     - 17
   * - Bank read control (2 x 15: written and loaded counts, fresh, due and hold flags)
     - 30
   * - Hold registers (2 x 352)
     - 704
   * - Byte halves (2 x 288: 256 data bits and 32 error flags)
     - 576
   * - Mark halves (2 x 117)
     - 234
   * - Head (mask and parity) and tail parity
     - 34
   * - SC, with the free count
     - 228
   * - X1 (8 x 215: a 22-byte span with its error flags, shift, length, branch flag and tag,
       valid)
     - 1,720
   * - X2 (8 x 135)
     - 1,080
   * - OUT, with the group error of X1 and X2 and ``mchk_err``
     - 1,084
   * - Through-bus stations (2 x 193)
     - 386
   * - Credits (12), configuration core side (82, of which 32 in synchronizers), reset
       synchronizer (2)
     - 96
   * - Core clock total
     - 6,529, in 23 chains
   * - Ring clock: ring node (118, of which 36 in synchronizers) and reset synchronizer (2)
     - 120, in one chain
   * - Total
     - 6,649


Sizing: WINDOW_BYTES
====================

``WINDOW_BYTES`` is the window width W, planned at 32, legal 24 to 40. The RTL is correct over
the whole range. The throughput bound joins the requirements' two points (section 2 and section
3: 5 instructions per cycle at 24 bytes, 6.5 at 32) linearly:

    bound(W) = 5 + 0.1875 x (W - 24) instructions per cycle,

which gives 5.0 at 24, 6.5 at 32, 7.25 at 36 and 8.0 at 40. Eight slots cap the rate at 8.0, so
a window near 40 cannot meet its own bound.

The cycle model runs the sustained workload: full chunks, instruction lengths uniform from 2 to
6 bytes, marks consistent, ``slot_ready`` always high, and a predecode that sends whenever it
holds a credit, with credits returned as entries free. The command
``python3 model/ibq_model.py --table`` (seed 1, 20,000 cycles after 500 cycles of warm-up)
printed:

.. code-block:: text

   sustained workload, seed 1, 20000 cycles after 500 of warm-up
     W  bound  model IPC  margin
    24  5.000      5.556  +0.556
    25  5.188      5.805  +0.618
    26  5.375      6.052  +0.677
    27  5.562      6.297  +0.734
    28  5.750      6.543  +0.793
    29  5.938      6.768  +0.831
    30  6.125      6.987  +0.862
    31  6.312      7.193  +0.881
    32  6.500      7.377  +0.877
    33  6.688      7.533  +0.846
    34  6.875      7.657  +0.782
    35  7.062      7.751  +0.689
    36  7.250      7.814  +0.564
    37  7.438      7.859  +0.422
    38  7.625      7.881  +0.256
    39  7.812      7.891  +0.078
    40  8.000      7.894  -0.106

The model's rate is limited by the window and the eight slots alone. Apart from the 13 cycles
before the first chunk was held, the loop never waited for a half in these runs, not even after
the 100 to 634 two-seam steps per run at windows of 33 to 40 bytes (``--table --detail``). Runs
with seeds 2, 3 and 4 (``--table --seed N``) moved the figures by at most 0.022. Windows of 24
to 38 bytes meet their bound with a margin of at least 0.24 in every run. 39 bytes passes by
0.066 to 0.078 only, and 40 bytes misses its bound in every run. These are model
figures, and the model has no one-edge-late load (section Bank reads). The bench measures the
RTL and the netlist on the same workload as ``FIGURE ipc``.

The window is chosen once, after trial synthesis, as the one whose cell count comes nearest
50,000 among the windows of 24 to 38 bytes, and then fixed. The compaction offsets are 6-bit
ring positions, so windows above 32 bytes need no other change.

**The choice: W = 36.** ``WINDOW_BYTES`` is 36 (``IBQ_WINDOW_BYTES`` in ``rtl/ibq_pkg.sv``).
Trial synthesis used ``flow/synth.tcl`` (Yosys 0.69, flat, ASAP7 at SS with LVT, RVT and SLVT
cells) with ``make synth WINDOW_BYTES=W``. The counts below include the 18 macros. The first
runs used the first complete RTL, with an earlier version of the script, at 24, 32 and 40 bytes,
and then the final read side at 36 and 38 bytes, one change before the committed RTL (the SC
registers' enable without its reset term). The last column is the committed RTL and script, as
recorded with areas and run times in the run record "Trial synthesis and the choice of window".

.. list-table:: Cells at synthesis by window
   :header-rows: 1

   * - W
     - Bound
     - Cycle model
     - First complete RTL
     - Final read side, trial
     - Committed RTL
   * - 24
     - 5.00
     - 5.556
     - 44,934
     - -
     - 44,495
   * - 32
     - 6.50
     - 7.377
     - 46,899
     - -
     - 46,410
   * - 36
     - 7.25
     - 7.814
     - -
     - 48,272
     - 47,878
   * - 38
     - 7.625
     - 7.881
     - -
     - 48,194
     - 47,663
   * - 40
     - 8.00
     - 7.894
     - 48,271
     - -
     - -

In the trial runs and on the committed RTL alike, 36 bytes gives the count nearest 50,000 among
the windows synthesized in the range of 24 to 38 bytes. Its bound is 7.25 instructions per cycle.
The cycle model gives 7.814,
the read-side unit bench 7.801 for the read side alone, and the bench's workload run on the RTL
measured ``FIGURE ipc`` 7.795 (sign-off run with ``--only lock,design,bench``). The bench fails
itself below the bound of its window. The sign-off limits hold the throughput goal at 7.25,
the bound of the chosen window.


Verification
============

The top-level bench ``ibq_tb`` (Verilator) drives the ports through its own predecode, decode,
ring and branch-unit agents and compares every transferred slot with its reference of the rules
of section Window ring and head loop. In every run it also checks the credits, the thermometer
code and size of each group, the slot limit, held outputs under a stall, ``mchk_err`` against
the transfers, the through bus at two cycles, ERR_COUNT against the pulses seen, and the ports
during each reset. It has twelve runs, selected by ``+test=NAME``; sign-off runs all of them.
The ring clock's period (4.95, 5.0 or 5.05 ns) and the phase of its first edge against the
core clock differ between runs, so that the crossings meet every phase of the core period.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it drives
   * - workload
     - The sustained workload (3,000 full chunks of 2- to 6-byte instructions, ``slot_ready``
       high); prints ``FIGURE ipc`` and fails below the bound of its window.
   * - latency
     - Single chunks into an empty queue; prints ``FIGURE chunk_latency`` and fails above 9.
   * - through
     - The through bus at loads from 5% to 100%; prints ``FIGURE through_cycles`` and fails
       unless every beat takes exactly 2 cycles.
   * - stall
     - Random ``slot_ready``, one-cycle stalls at every phase, two- and three-cycle stalls, and
       a long stall that fills the queue and uses every credit.
   * - branch
     - Predicted-taken branches with partial chunks and targets past byte 0, branches not
       taken, and two-seam steps.
   * - dry
     - The queue running dry in mid-instruction and refilled, and many wraps of the 64 entries
       with gaps and stalls.
   * - parity
     - Injections through ERR_INJECT into data, marks, parity bits, descriptors and unused bits,
       one request at a time.
   * - malformed
     - Ends without starts, instructions longer than 15 bytes, windows without an end mark,
       chunks with no valid byte, and random marks and descriptors.
   * - core_reset
     - Three core resets in mid-traffic, with ``slot_ready`` high, low with a full output, and
       random, and predecode released with the block or as late as allowed.
   * - ring_reset
     - A ring reset in mid-traffic, with a message sent during it and a request in ring cycle 0.
   * - limit
     - SLOT_LIMIT 1 to 8, a write while the queue streams, and values that must be ignored;
       at each limit, steps that take the next chunk's last end (with a descriptor error on
       that chunk) and steps that stop one end short of it.
   * - core_reset from a random start
     - Run core_reset from Verilator's random initial state (seed 2), with a ring period of
       5.05 ns. The RTL's assertions start at the third core edge, the first at which the
       reset synchronizer holds the reset.

Unit benches cover the parts in more detail: ``tests/unit/read_side_tb.sv`` (the read side
against a step model of the rules, at any window), ``tests/unit/compact_tb.sv`` (the compaction
stages) and ``tests/unit/periphery_tb.sv`` (credits, stations, write side, memory wrapper, ring
node and the configuration crossing). The cycle model's self-test checks the worked examples
(section Window ring and head loop), with the grouping that it gives.


Floorplan
=========

The first floorplan follows the data flow from north to south. All its figures are hand
estimates before synthesis. The first synthesis resets them, and the outline is fixed at RTL
freeze and becomes a limit then.

**Outline.** Standard cells are estimated at 6,000 um2 (about 50,000 cells). The 18 macros take
18 x 6.08 x 16.8 um = 1,839 um2. At 46% starting utilization, counted as (cells + macros) / core
area, the core needs (6,000 + 1,839) / 0.46 = 17,040 um2. With a width-to-height ratio of 2.5,
the height is the square root of 17,040 / 2.5, that is 82.6 um, and the width is 206.4 um. The
core is therefore about 206 x 83 um (306 rows of 0.27 um).

**Macro block.** A single row of nine even-odd pairs with 14 um channels needs about 235 um and
does not fit (design review, finding R8). The macros stand in two tiers, even over odd, so each
column is 2 x 16.8 = 33.6 um tall. There are nine columns, one per byte slice, west to east:
slices 0 to 3, the descriptors, slices 4 to 7. The macros' pins are on their left edge on M4, so
the columns are mirrored in pairs to face each other across a 14 um channel, and each channel
serves the pin edges of four macros. Four pairs and the single descriptor column need five
channels. The block is 9 x 6.08 + 5 x 14 = 54.7 + 70 = 124.7 um wide at the centre of the
width, leaving (206.4 - 124.7) / 2 = 40.8 um on each side at its height for the stations, the
ring node and logic. Each channel holds its slices' write drivers, read capture and hold
registers. A 14 um channel holds 51 rows, enough for tap cells.

.. list-table:: Bands, north to south (hand estimates)
   :header-rows: 1

   * - Band
     - Contents
     - Height
   * - North
     - input register, parity generation, queue control, credits; at least 14 um so that rows
       get taps
     - 14 um
   * - Macro block
     - two tiers of nine columns, five channels; stations, ring node and logic at the sides
     - 33.6 um
   * - Window
     - byte halves per byte slice under their macros; mark halves and the loop at the centre
     - about 8 um
   * - Compaction
     - X1 and X2
     - about 20 um
   * - Output
     - slot registers along the south edge
     - about 5 um

The band heights below the macro block are estimated from flop area (ASAP7 SDFHx1 is
1.35 x 0.27 um) and about 0.1 um2 per logic cell at 60% local density. They add up to 80.6 um
against 82.6 um of core height.

The placed block takes a north band of 19.92 um and a window band of 4.68 um, for a core
of 86.4 um. The placer puts the head loop's cone in the north band across the width, beside
the write side, and with a north band of 15.6 um the global route overflowed there by 557
(commit 5115377). The window band holds the SC registers alone, since the placement keeps its
rows for them.

**Pins.** North pins are on M5 and M7 (vertical) in byte order above their slices; south pins on
M5 and M7 in slot order west to east, with ``slot_ready`` and ``mchk_err`` at the centre. The
through-bus pins are on M4 and M6 (horizontal) at the height of the macro block on the east and
west edges. The ring, scan, clock and reset pins are on the west edge away from the bus.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Span
     - Pitch
   * - North
     - ``chk_*``
     - 341
     - 124.7 um over the macro block
     - 0.37 um (7.6 M5 tracks)
   * - South
     - ``slot_*``, ``mchk_err``
     - 1,082
     - 206.4 um
     - 0.19 um (4 M5 tracks)
   * - East
     - ``bru_in_*``
     - 193
     - 33.6 um
     - 0.17 um (3.6 M4 tracks)
   * - West
     - ``bru_out_*``
     - 193
     - 33.6 um
     - 0.17 um
   * - West
     - ``ring_*``, ``scan_*``, clocks, resets
     - 126
     - 49 um
     - 0.39 um

**Power.** M1 rails, vertical M5 straps over rows and macros (the macros' supply pins are on
M4), horizontal straps on M8 and vertical on M9, fed as the block's pins on M9. M6 and M7 carry
no strap. A macro draws its current through M5 alone, so each macro gets at least three M5
straps per rail; one strap gives about 3.1% of drop by hand estimate, against the 3% limit with
1.5 mW per macro.

The grid is sized from the macros' current. The sign-off run counts each macro at 5.96 mW
(its typical Liberty's 4.46 mW at the workload plus the 1.5 mW of the limits), so a macro draws
8.5 mA from each rail at 0.7 V. That current enters three M5 straps per rail over the macro
(0.12 um wide, 3.9 ohm/um) and runs along them to the nearest M8 strap of its rail. Along a
strap that collects 0.17 mA per um, the drop at the middle between two M8 straps P apart is
0.17 mA/um x 3.9 ohm/um x P\ :sup:`2` / 8: 9.5 mV (1.4%) at the first grid's P = 10.8 um and
2.4 mV (0.34%) at 5.4 um. The M8 straps therefore stand at 5.4 um for each rail, and they are
0.5 um wide, so that the M6 and M7 pads of the via stacks from M5 stay within M6's largest
width of 0.64 um (the 1.6 um straps of the first grid broke that rule at every stack). The M8
straps then take 18.5% of the M6 tracks under them instead of 30%. The M9 straps, which are the
block's supply pins, stand at 5.4 um too, so that no M8 run is longer than 2.7 um.

Over the standard-cell rows the M5 straps of each rail stand at 8.73 um, a third of the macro
pairs' pitch of 26.19 um. One strap of each rail stands beside the centre line of each macro
pair, and two stand in each channel, 2.6 um from its macro edges. A pair has its pins on its two
outer edges, so the write data from the north pins above it turn west or east from its centre
line, and its read data leave it the same way: no bus crosses the column over a pair. At the
first grid's pitch of 10.8 um, columns stood 1.5 to 4.6 um inside three pairs (x = 68.1, 89.7
and 143.7 um), in the path of one macro's write data, and every detailed route left most of its
violations there.

Each strap reaches the M1 rails of its net through a via stack that puts a pad on M2, M3 and M4
at every such rail, and reaches M8 through a stack with pads on M6 and M7, so every strap column
takes tracks from five signal layers. The cells' own current is small on average: at 29 mW for
all standard cells a rail collects about 0.6 uA per um, and over the 4.4 um from the middle of
two straps to either strap (M1 at 70 ohm per um) it drops under 1 mV. The clock buffers and
input registers of the north band draw far more than the average. With the stacks of one
column taken off the rows outside the macro block, the rails there ran 21.6 um between straps,
and the sign-off run of commit 8c868d3 read 3.81% of drop on VDD under that column. The detailed
router does not know the kit's V1 corner-to-corner rule, so the route stage puts a V1
obstruction 30 nm round each V1 array of the grid, and the final stage removes it
(``flow/grid_keepout.tcl``).

The rows in a channel end at the macros and are fed from one side only. At the first grid's
pitch the rows of one channel ended 8 um of M1 from their only strap of each rail and read
3.86% of drop on VSS in the sign-off run of commit 2d23ded. The grid script therefore keeps every
row end in a channel within 4.5 um of a strap of each rail. The straps at 8.73 um meet that
bound by their position; where they would not, the script copies a channel strap column with its
via stacks.

**Long buses.** The chunk write runs north to south on M5 and M7, the bank reads stay within
the channels, the window runs east-west on M4 and M6 below the macro block, the slots run north
to south on M5 and M7, and the through bus runs east-west on M6 across the macro block. Stations
and repeater spacing are set in the bus plan before RTL freeze.


Clocking
========

Each clock has one tree from its west-edge pin. The ``clk`` tree reaches 6,529 flops, 32 clock
gates and the 18 macros; the ``ring_clk`` tree reaches 120 flops and 5 clock gates near the west
edge. Clock wires are estimated on M5 (19 ohm/um against the platform's 51 ohm/um for clocks)
and built of LVT buffers, the flavour of the flops.

The macros' clock pins hang on the register tree, not on a tree of their own, so the bank read
data and the half registers see nearly the same insertion delay. Each macro clock pin loads 25
fF, as much as about fifty flops, so each macro has a ``BUFx8_ASAP7_75t_L`` of its own at its
pin edge, driving its ``rclk`` and ``wclk``. The buffer is fed from the net one level above the
nearest leaf of the ungated register tree, so that it stands in for a leaf buffer. The flow
takes the macros off the clock net before the tree is built and adds their buffers after it
(``flow/cts.tcl``).

The SC registers (slot offsets, lengths, tags, the pass mask) are clocked late on purpose,
80 ps after the other registers. The head loop's longest paths end there, and the SC
registers' own paths into X1 have most of a cycle to spare (at least 356.9 ps of setup slack
at SS on the routed block of commit 0a7db07). After the tree is built, the SC registers that
share a leaf net with other registers get a leaf buffer of their own. The clock-tree and
global-route stages then put delay buffers ahead of every branch that arrives early against
its target: a high percentile of the other registers' arrivals, and 80 ps more for the SC
registers (``flow/clock_balance.tcl``). The global-route stage legalizes those buffers at once
and holds the tree's cells in place while it legalizes its repairs, so that the balance holds
to the end of the stage. The hold repair that follows the balancing pads the short paths into
the SC registers. On the routed block the ECO stage may delay a leaf net of SC registers
further, by up to four buffers, where its registers still end failing paths and both the
setup of the paths that they start (150 ps kept) and their own hold (35 ps kept) leave room.
The ungated SC registers hold their value through a multiplexer that ``slot_ready`` selects,
so the hold repair must stay off the ``slot_ready`` net, which every clock gate's enable
shares: the hold repairs keep 20 ps of setup slack where they pad. The project's clock-skew
check holds each SC register, less its planned offset (80 ps, and 20 ps for each buffer that
the ECO put on its leaf), to the registers' window.

Clock gates are inferred by synthesis (the Yosys ``clockgate`` pass) from the register enables
into ``ibq_clock_gate``, which wraps the kit's ``ICGx1_ASAP7_75t_L``. The RTL writes plain
enabled registers. Synthesis folds each register's synchronous reset into its enable before the
pass, so every gated enable includes the domain's reset, and gates only enables that load 4 flops
or more; a smaller group keeps a multiplexer in front of each flop. The test enable of every gate
is an OR of ``scan_en`` and ``scan_mode``. Synthesis maps each module on its own, so an enable
shared by several instances gets a gate in each: at W = 36 there are 37 gates (``make synth``).
The X1, X2 and OUT registers, whose enable is ``slot_ready``, or no valid slot at OUT, or the
reset, take 17 of them, one for each X1 and X2 instance and one for OUT. The others serve the
two hold registers, the byte halves' data, the input register (by ``chk_valid``), each station's
data register (by the valid that it captures), the head loop's registers, and small groups in
the credit counter, the tail, the injector and the configuration logic. Flops with a reset value
and an enable, such as the head mask, keep a multiplexer in front of each flop.

The mark halves keep multiplexers, not a gate. Their load enable comes out of the head loop late
in the cycle, and a gate's enable is due before the gate's own clock edge, which comes one tree
depth (about 190 ps) before the registers' edge. With a gate the enable check missed by 267 ps
after a trial tree.

Port budgets count from the mean clock arrival at the registers, so the tree's skew at the port
registers is part of each budget and is checked at sign-off. A register clocked after the mean
arrival has less hold margin on its input than the budget's zero minimum delay suggests, so the
input registers get hold cells from repair.
