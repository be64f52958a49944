============
ibq bus plan
============

ibq moves wide data across a 212.1 x 86.4 um core: 339 bits of each chunk from the north pins
into 18 macros, 744 bits of read data out of them, a 64-byte window ring into eight compaction
lanes, 1,080 bits of slots to the south pins, and the branch unit's 193-bit update bus from the
east edge to the west edge. The macro block (124.9 x 34.1 um, nine columns of two macros and
five 14 um channels) sits at the centre of the width, 19.92 um below the north edge. This plan
gives each of these buses its register stations, its routing layers and its repeater spacing,
and ``checks/bus_plan.tcl`` holds a routed or global-routed database to them.


Buses
=====

A bus is a set of segments. A segment runs from the outputs of its start (input ports,
registers or macro output pins) through combinational cells to the data inputs of its end, and
its nets are the nets that lie both in the start's fan-out cone and in the end's fan-in cone.
Buffers and inverters that repair inserts are part of the segment. The check finds the starts
and ends by instance and pin name in the netlist, so the plan survives resynthesis as long as
the RTL's register names do. Net counts below are those of the placed block of commit a780ddf
(placement run record, section Slot lanes and synthesis by module).

.. list-table:: Buses
   :header-rows: 1
   :widths: 12 40 26 10 12

   * - Bus
     - Segments
     - Stations
     - Nets
     - Planned layers
   * - Chunk write
     - ``chk_data``, ``chk_start``, ``chk_end``, ``chk_first``, ``chk_last``, ``chk_brtag``
       and ``chk_brvalid`` pins to the IN register; IN register through parity generation
       and injection to the write data pins of the 18 macros
     - IN register (E1), macro write (E2)
     - 2,067
     - M5, M7 vertical; M6 jogs
   * - Bank reads
     - Macro read data pins to the hold registers, the byte halves and the mark halves,
       through the mark decode
     - macro read (E3); mark halves (E4); hold registers and byte halves (E5)
     - 3,496
     - M4 at the pins, M5 in the channel, M6 to the centre
   * - Window
     - Byte halves (data and error flags) to the X1 registers; the nets that the mark halves
       drive into the head loop
     - byte halves (E5) to X1 (E6); mark halves (E4) to the loop and SC (E5)
     - 9,818
     - M4, M6 horizontal; M5 jogs
   * - Slots
     - X2 registers to the OUT registers; OUT registers to the ``slot_*`` pins
     - X2 (E7), OUT (E8)
     - 5,426
     - M5, M7 vertical; M6 jogs
   * - Through bus
     - ``bru_in_*`` pins to S1 (``u_station_east``); S1 to S2 (``u_station_west``); S2 to the
       ``bru_out_*`` pins
     - S1, S2
     - 1,544
     - M6

``chk_valid`` is not part of the chunk write: it enables the IN register's clock gate and
starts the write, so it is timed as control. The window takes only the first level of the mark
halves' fan-out, because beyond it the head loop is one block of logic at the centre rather than
a bus. The planned layers follow the floorplan of the specification (section Floorplan, long
buses): the trunk layers it names, and between them the layer of the other direction for the
jogs that every trunk needs to reach its pins.

No bus needs a station beyond the pipeline's own registers. The longest wire of every bus is
shorter than, or as long as, the optimum repeater spacing on its planned layers (section
Repeater spacing), and the longest of them takes about 120 ps of the 1,250 ps cycle. The spare
cycle of the latency bound stays unused.


Station areas
=============

Every station's registers have an area of the floorplan in which they are planned. The check
finds the areas from the core and the macros. The three bands below the macro block take the
floorplan's estimates of 8, 20 and 5 um, scaled to the 36.7 um that the block left below it
in the first floorplan. The block now stands 4.32 um lower, for a taller north band, and the
check keeps the same band heights, so its window band reaches 4.32 um further into the
compaction band.

.. list-table:: Station areas
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Extent
   * - North band
     - from the top of the macro block to the top of the core
   * - Window band
     - the 9 um below the macro block, full width
   * - Centre of the window band
     - the window band's middle 70 um (the width of the loop region tried at placement)
   * - Window band under a slice
     - the window band across the slice's macro column and its channel
   * - Channel of a slice
     - the 14 um channel that faces the slice's pin edge, at the height of the macro block
   * - Compaction and output bands
     - from the window band down to the bottom of the core
   * - Output band
     - the 6 um above the bottom of the core
   * - Station regions
     - 12 um at the east and west edges of the core, at the height of the macro block (the
       placement's regions for S1 and S2)

.. list-table:: Stations and their areas
   :header-rows: 1
   :widths: 18 42 40

   * - Bus
     - Registers
     - Area
   * - Chunk write
     - IN register, 339 flops
     - north band
   * - Bank reads
     - hold registers, 704 flops
     - channel of the byte's slice
   * - Bank reads
     - byte halves, 512 data and 64 error flops
     - window band under the byte's slice
   * - Bank reads
     - mark halves, 234 flops
     - centre of the window band
   * - Window
     - head loop and SC registers, 261 flops
     - centre of the window band
   * - Window
     - X1, 1,721 flops
     - compaction and output bands
   * - Slots
     - X2, 1,081 flops
     - compaction and output bands
   * - Slots
     - OUT, 1,080 flops
     - output band
   * - Through bus
     - S1 and S2, 193 flops each
     - east and west station regions


Repeater spacing
================

The kit's wire model (the platform's ``setRC.tcl``, the same values that the flow uses) gives
each layer a resistance r and a capacitance c per um. The repeater is ``BUFx4_ASAP7_75t_R``,
the cell that drives every input in the constraints. Its SS Liberty model (0.63 V, 100 C) gives
an input capacitance of 0.511 fF. Driving a copy of itself, with its own output slew of 14 ps at
its input, it takes t0 = 35.0 ps (mean of rise and fall), and each further fF of load adds
1.456 ps. A line of equal repeaters has the least delay per length at the spacing

    L = sqrt(2 t0 / (r c)),

and then a delay per length of 1.456 c + 0.511 r + sqrt(2 t0 r c). On M6, for example,
r c = 11.86 ohm/um x 0.176 fF/um = 2.089e-3 ps/um2, so L = sqrt(70.0 / 2.089e-3) = 183 um.

.. list-table:: Optimum repeater spacing, BUFx4_ASAP7_75t_R at SS
   :header-rows: 1

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - Spacing (um)
     - Delay at that spacing (ps/mm)
   * - M4
     - 20.3
     - 0.189
     - 135
     - 805
   * - M5
     - 19.3
     - 0.172
     - 145
     - 741
   * - M6
     - 11.9
     - 0.176
     - 183
     - 645
   * - M7
     - 12.5
     - 0.147
     - 195
     - 579

M2 (46.2 ohm/um, 0.185 fF/um) gives 91 um, so a long wire on M2 needs twice as many repeaters
as on M6.

The longest wire of each bus below is the largest distance from a driver to one of its sinks
on the placed block, measured along x and y between pin centres. The delays are those of the
model above, unrepeated and with one repeater at the middle.

.. list-table:: Longest wire of each bus against the spacing of its planned layers
   :header-rows: 1
   :widths: 14 34 14 38

   * - Bus
     - Longest wire
     - Spacing
     - Repeaters by delay
   * - Chunk write
     - 49 um, a buffer in the north band to an odd-bank macro. A scan branch of one IN
       register to ``scan_out[22]`` spans 106 um.
     - 145 um (M5)
     - none
   * - Bank reads
     - 151 um, a read data buffer in the west channel to the mark decode at x = 196 um
     - 135 um (M4), 183 um (M6)
     - none: 122 ps on M4 unrepeated against 135 ps with one repeater
   * - Window
     - 151 um, a buffer in the X1 network from x = 176 um to x = 25 um
     - 135 um (M4), 183 um (M6)
     - none: 98 ps on M6, 122 ps on M4
   * - Slots
     - 109 um, a buffered net of the group poison logic at OUT, from x = 136 um to x = 27 um
     - 145 um (M5)
     - none: 83 ps on M5
   * - Through bus
     - 185 um, a repeater near S1 to S2, of the S1 to S2 segment
     - 183 um (M6)
     - none: 119 ps on M6 unrepeated against 136 ps with one repeater

So the plan places no repeater for delay on any bus. Repair still buffers a wire for slew,
capacitance and fanout: on the placed block every bit of the through bus has one buffer
(``BUFx3_ASAP7_75t_L``) between S1 and S2, 192 of them between x = 120 and 140 um, and that
keeps the spacing below the 183 um of M6. If a bus leaves its planned layers the spacing shrinks: a
through-bus bit routed on M4 would want a repeater every 135 um.


The check
=========

``checks/bus_plan.tcl`` reads the database in ``CHECK_DB`` with the slow Liberty views, finds
the buses and their stations as above (``checks/bus_plan_buses.tcl``), and measures:

- the routed length of every bus net by layer, from the nets' wires when the database has any,
  or else from the global route's guides, and says which it read. A guide is a row of gcells,
  and its wire runs from the centre of its first gcell to the centre of its last, so its
  length is its long side less its short side. A database with neither fails the check;
- the share of the length of the bus's long nets (a span of 20 um or more between a driver and
  a sink) on the planned layers, against a bar of 75%. A net under 20 um has under 2 ps of wire
  RC delay even on M2 (0.5 r c L2 = 1.7 ps), so the router chooses its layers. The quarter left
  over is for pin access and stubs near the cells;
- for the bank reads, the share of the length that runs over the macros, against a limit of
  10%, because the plan keeps them in the channels;
- for each station, how many of its registers lie in its area, how far the farthest one lies
  outside, and the mean position. Every register must lie in its area.

It also prints the length on every layer for all nets, the longest wire and the number of nets
driven by a buffer or an inverter (inverters of the logic included). A bus net without a route
fails its bus. The check exits with status 1 when any bus misses its plan or when it cannot
measure, and 0 otherwise. A global-routed database has no wire inside each pin's gcell, so the
guides undercount the lowest layers: on the run below the router reported 928,973 um of wire,
while the guides give 776,093 um.

.. code-block:: text

   CHECK_DB=build/ibq/route.odb FLOW_HOME=/opt/orfs/flow THREADS=4 \
     openroad -no_splash -exit -threads 4 checks/bus_plan.tcl

``tests/cases/bus_plan_cases.tcl`` (``tclsh``, after ``make place``) runs the check on three
inputs of known outcome and fails when an outcome differs: the placed database, which has
neither wires nor guides; the placed database with an L-shaped wire from each bus net's driver
to each sink on the bus's planned layers (``tests/cases/bus_plan_wires.tcl``), where every layer
bar must be met; and the same wires on M2 and M3, where every layer bar must be missed. All
three gave the expected outcome (exit status 1 in each, layer bars 5 met and 0 missed, then 0
met and 5 missed). With the bar set to 0% the third case came out not as expected, so the cases
see a broken bar.


Measured on the global route of the placed block
================================================

The check ran first on a global route of the placed block of commit a780ddf (placement run
record, section Slot lanes and synthesis by module), made with the placement stage's
estimate settings but without its fanout limit, so the unbuffered clock nets were routed too.
No constraints were read, so the router treated every net as a signal net. The route took 2 minutes and overflowed by 5,994 (M2 1,584, M3 55, M4 1,696, M5 41,
M6 2,600, M7 18).

.. code-block:: text

   read_db build/ibq/place.odb
   set_routing_layers -signal M2-M7 -clock M4-M7
   set_global_routing_layer_adjustment M2-M7 0.25
   global_route -allow_congestion -congestion_iterations 5 -verbose

.. list-table:: Bus plan check on the global route
   :header-rows: 1
   :widths: 14 18 24 44

   * - Bus
     - Long nets
     - On planned layers (bar 75%)
     - Stations
   * - Chunk write
     - 377, 16.1 mm
     - 57.8% (M3 33%)
     - IN: 339 of 339 in the north band
   * - Bank reads
     - 611, 42.1 mm
     - 65.4%; 4.9% of all length over the macros (limit 10%)
     - hold registers 20 of 704 in their channels, byte half data 75 of 512 and error
       flags 31 of 64 under their slices, mark halves 16 of 234 at the centre
   * - Window
     - 1,683, 140.4 mm
     - 65.8% (M2 21%, M3 12.5%)
     - loop and SC registers 23 of 261 at the centre; X1 1,521 of 1,721 below the window
       band, the rest up to 8.3 um into it
   * - Slots
     - 153, 4.6 mm
     - 20.1% (M2 29%, M4 34%)
     - X2 1,076 of 1,081 below the window band; OUT 971 of 1,080 in the output band,
       the rest up to 7.4 um above it
   * - Through bus
     - 386, 53.9 mm
     - 31.6% (M4 28%, M2 13%)
     - S1 and S2 193 of 193 each in their regions

Every bus misses its layer bar, and the check fails with 13 misses. The router takes layers by
its own cost. It uses M3 as much as M5 for the vertical runs of the chunk write, and runs the
through bus on M4 and M2 wherever it leaves the macro block (the macros block M1 to M4, so
over them M6 is the only horizontal layer). Two placement facts stand out. The mark halves are not at the centre: 16 of 234 are, while 86 lie
west of x = 60 um and 124 east of x = 160 um, most of them beside the macro block. The head
loop's registers spread from x = 17 to 209 um, although the plan puts every register that the
loop writes at the centre. Because of that, the bank reads carry marks across the whole block,
up to the mark decode at x = 196 um. The byte halves lie under their slices (the median x of
every slice's byte half falls within the slice), but lower than the window band (mean y =
27.3 um against a band from 29.9 to 38.9 um). The hold registers lie below the macro block
(mean y = 33.6 um) rather than in the channels.


Holding a bus to its layers
===========================

OpenROAD's global router (version 26Q2, as installed) has one layer range for signal nets and
one for clock nets (``set_routing_layers -signal``, ``-clock``), and nothing per net: a net has
no layer range of its own in the database, a non-default rule changes the tracks that a net
takes on a layer but allows every layer, and ``set_global_routing_region_adjustment`` takes
capacity from a layer for all nets. The clock range applies to a net that is of clock type and
drives no register clock pin. The bus nets drive no clock pin, so marking them as clock nets for
the global route gives them the clock range, and marking them back afterwards leaves their
guides in the database for the detailed router:

.. code-block:: text

   foreach net $bus_nets {
     $net setSigType CLOCK
   }
   set_routing_layers -signal M2-M7 -clock M5-M7
   set_global_routing_layer_adjustment M2-M7 0.25
   global_route -allow_congestion -congestion_iterations 5 -verbose
   foreach net $bus_nets {
     $net setSigType SIGNAL
   }

The runs below each route the placed block once, with the Liberty views read and the settings
above. The bus nets are those that the check finds. The first row holds no bus and is the
reference (its overflow differs from the run above by 29, because the Liberty views were read).

.. list-table:: Global route with buses held to a layer range (overflow by layer)
   :header-rows: 1
   :widths: 24 8 8 8 8 8 8 10 26

   * - Held
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - Long-net length on the planned layers
   * - none
     - 1,567
     - 47
     - 1,773
     - 42
     - 2,573
     - 21
     - 6,023
     - chunk write 57.0%, window 67.2%, slots 25.9%, through bus 32.4%
   * - chunk write and slots on M5-M7
     - 1,482
     - 30
     - 1,645
     - 481
     - 5,359
     - 130
     - 9,127
     - chunk write 100%, slots 100%
   * - window on M4-M6
     - 1,351
     - 51
     - 8,178
     - 5,366
     - 4,742
     - 21
     - 19,709
     - window 100%
   * - through bus on M5-M7
     - 789
     - 16
     - 940
     - 231
     - 22,130
     - 110
     - 24,216
     - through bus 67.7% (the rest on M5 and M7)
   * - chunk write, slots and through bus on M5-M7
     - 791
     - 18
     - 889
     - 900
     - 25,171
     - 276
     - 28,045
     - chunk write 100%, slots 100%, through bus 67.4%

The router keeps a held bus on its range, so the method works. Its cost differs by bus. The
chunk write and the slots cost 3,104 more overflow, mostly on M6 (their horizontal jogs). The
window, with 140 mm of long nets, pushes M4 and M5 into overflow. The through bus on M5 to M7
raises M6 overflow from 2,573 to 22,130, and a third of its length turns into vertical detours
on M5 and M7. Over the macro block M6 is the only horizontal layer: 532 tracks across the
block's 34.1 um, 399 after the 25% adjustment. On the reference route the other nets already
use M6 over the block as much as 187 full-length tracks would (23.3 mm over the block's
124.8 um), so the through bus's 193 bits would fill 95% of the adjusted tracks before the
router's other reductions. The router also plans each net in two dimensions before it assigns
layers, without regard to the net's range, so a held bus that fills its layers overflows them
rather than finding room elsewhere.

The method has two limits. There is one clock range per global route, so the chunk write and
slots on M5-M7 and the window on M4-M6 cannot be held in the same route. The non-leaf nets of
the clock tree take the same range (M5-M7 instead of the M4-M7 that the flow gives clocks).
The router's three-dimensional mode (``global_route -use_cugr``) also kept the through bus on
its range, but with no bus held it left 31,418 nets with overflow after its last stage, so it was
not pursued.


Measured on the routed block
============================

``make bus-plan`` ran the check on the final database of the release run (flow scripts of
commit b31f323, routing record, section Detailed route of commit 854e435, and the sign-off run
record, section Release run). It read the detailed routes of every net; no bus net was left
without a route. The flow holds no bus to its layers.

.. list-table:: Bus plan check on the routed block
   :header-rows: 1
   :widths: 14 18 24 44

   * - Bus
     - Long nets
     - On planned layers (bar 75%)
     - Stations
   * - Chunk write
     - 373
     - 52.1%
     - IN: 339 of 339 in the north band
   * - Bank reads
     - 374
     - 63.4%; 6.9% of all length over the macros (limit 10%)
     - hold registers 261 of 704 in their channels, byte half data 223 of 512 and error
       flags 36 of 64 under their slices, mark halves 7 of 234 at the centre
   * - Window
     - 1,603
     - 66.8%
     - loop and SC registers 60 of 261 at the centre; X1 1,393 of 1,721 in the compaction
       and output bands
   * - Slots
     - 157
     - 16.9%
     - X2 1,054 of 1,081 in the compaction and output bands; OUT 887 of 1,080 in the output
       band
   * - Through bus
     - 470
     - 28.5% on M6
     - S1 and S2 193 of 193 each in their regions

The routed block misses the plan as the earlier route of commit 81a817c did (59.0, 63.1, 63.1,
22.5 and 20.0% on the planned layers then), with 13 misses. Exit criterion 3 of the
requirements (each planned bus routed on its layers with its planned stations) is not met.


Open points
===========

- No bus meets its layer bar on the global route of the placed block or on the routed block,
  and only the through bus and the chunk write have their stations in place. The check fails
  with 13 misses.
- The plan's layers for the chunk write and the slots can be held at a cost of 3,104 in global
  route overflow. Holding the window (total overflow 19,709) or the through bus (24,216) is
  far from routable on this placement: the window puts 140 mm of long nets on M4 to M6, and the
  through bus needs most of M6 over the macro block. Either the plan for these two buses
  changes, or the other nets leave those layers.
- The mark halves, the head loop and the byte halves are not placed where the plan puts them.
  Placement holds only S1 and S2 to regions. The placement record's trial of a centre region
  for the loop tripled the overflow.
- The check runs as ``make bus-plan`` on the final database, and in ``make signoff``. The flow
  has no route stage that holds a bus to its layers.
