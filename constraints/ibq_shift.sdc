# ibq scan shift mode, in ps and fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Clocks are ideal until the flow sets clock_tree_built and reads this file
# again. The port delays below then count from the registers' mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode holds scan_mode high, so the reset synchronizers keep the resets
# inactive and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, so every scan flop takes its scan input.
# OpenSTA passes no clock edge through a clock gate whose SE is held high, so
# an OpenROAD session with this file leaves the gated registers untimed.
# The sign-off timing run times them.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
# The queue macros have only a typical view, so they get a wider derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Port budgets
# Every port has 3000 ps outside, 30% of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Chunk link and credit return (north)
set chunk_inputs [get_ports chk_* -filter "direction == input"]
set_input_delay {*}$core -max 3000 $chunk_inputs
set_input_delay {*}$core -min 0 $chunk_inputs
set_output_delay {*}$core -max 3000 [get_ports chk_credit]
set_output_delay {*}$core -min 0 [get_ports chk_credit]

# Decode slots, ready and parity flag (south)
set slot_inputs [get_ports slot_* -filter "direction == input"]
set slot_outputs [get_ports {slot_* mchk_*} -filter "direction == output"]
set_input_delay {*}$core -max 3000 $slot_inputs
set_input_delay {*}$core -min 0 $slot_inputs
set_output_delay {*}$core -max 3000 $slot_outputs
set_output_delay {*}$core -min 0 $slot_outputs

# Resolved-branch update bus (east to west)
set_input_delay {*}$core -max 3000 [get_ports bru_in_*]
set_input_delay {*}$core -min 0 [get_ports bru_in_*]
set_output_delay {*}$core -max 3000 [get_ports bru_out_*]
set_output_delay {*}$core -min 0 [get_ports bru_out_*]

# Configuration ring (west)
set ring_inputs [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports (west)
# The last chain holds the ring clock's flops, so its two ports count from
# the ring clock and every other scan port from the core clock.
set scan_inputs [get_ports scan_* -filter "direction == input"]
set scan_outputs [get_ports scan_* -filter "direction == output"]
set core_scan_inputs {}
foreach port $scan_inputs {
    if {[get_name $port] ne "scan_in\[23\]"} {
        lappend core_scan_inputs $port
    }
}
set core_scan_outputs {}
foreach port $scan_outputs {
    if {[get_name $port] ne "scan_out\[23\]"} {
        lappend core_scan_outputs $port
    }
}
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[23]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[23]}]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pins and feed only the first
# flop of their reset synchronizers. A zero input delay on the synchronizer's
# clock makes their paths timed, and the bound below takes the place of the
# clock's setup check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# The reset pins are bounded to the crossing limit without clock latency.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset pin may change at any time relative to the clock, so it has no
# hold relation.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock-domain crossings
# clk and ring_clk are asynchronous in shift too. Every path between them
# ends at the first flop of a two-flop synchronizer, so it is bounded to
# the crossing limit without clock latency.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring side to the core side.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same from the ring side to the core side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
