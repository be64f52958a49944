# Synthesis of ibq with ABC per module to ASAP7 at the slow corner (SS, 0.63 V, 100 C)
yosys -import

set out_dir build/ibq
if {[info exists ::env(SYNTH_DIR)]} {
    set out_dir $::env(SYNTH_DIR)
}
file mkdir $out_dir

# Kit libraries
# LVT comes first. It gives the flops, the clock gates, the ties and the
# buffers that synthesis inserts, and RVT and SLVT are open to the mapper.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {LVT RVT SLVT}
set cell_libs {}
foreach flavour $flavours {
    lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_nldm_*.lib.gz]]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_lib $lib_dir/fakeregfile_32x46.lib

foreach lib [concat $cell_libs [list $seq_lib $macro_lib]] {
    read_liberty -lib $lib
}

# RTL
# The file list is design.json's unless the environment gives one.
if {[info exists ::env(SYNTH_FILES)]} {
    set rtl_files $::env(SYNTH_FILES)
} else {
    set rtl_files [exec jq -r {.files[]} design.json]
}
set parameters {}
if {[info exists ::env(WINDOW_BYTES)] && $::env(WINDOW_BYTES) ne ""} {
    lappend parameters -G WINDOW_BYTES=$::env(WINDOW_BYTES)
}
read_slang --threads 4 --ignore-assertions --keep-hierarchy --top ibq {*}$parameters {*}$rtl_files
hierarchy -check -top ibq

# Generic synthesis, hierarchical
# The stock adder map and the ABC pass of synth are left out, so that the ABC
# pass below maps every path for delay. Each module keeps its own cells until
# the netlist is written, so that a cell's name after flattening starts with
# the path of its instance.
synth -top ibq -noabc
check -assert

# Only rising-edge flops without asynchronous set or reset, and no latches
select -assert-none {t:$_DLATCH*} {t:$_SR_*} {t:$_ALDFF*} {t:$_DFFSR*} {t:$_DFF_P??_} {t:$_DFFE_P???_} {t:$_*DFF*_N*}

# Plain flops with an active-high enable
# A synchronous reset goes into D and into the enable here, so the clock gate
# below sees every condition under which a register loads, the reset included.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x

# Clock gates
# One gate for each distinct enable with at least four flops. A smaller group
# keeps a multiplexer in front of each flop, because a gate (0.26 um2) saves
# little against multiplexers of about 0.1 um2 a flop and each gate is one
# more branch for the clock tree to balance.
# The mark halves keep multiplexers too. Their load enable comes out of the
# head loop late in the cycle, and a gate's enable is due one tree depth
# below the gate (about 190 ps) before the flops' clock edge.
clockgate -pos ibq_clock_gate_scan enable:clk:gated_clk -min_net_size 4 * {ibq_mark_half$*} %d
dfflegalize -cell {$_DFF_P_} x

# Register names
# Each flop is named after the bit that it drives, so that the equivalence
# check pairs the netlist's registers with the RTL's by name. This comes
# before any purge, which would drop a register's own name for a port's.
splitnets
yosys rename -wire -suffix _reg {t:$_DFF*}

# Clock gate cells
# The wrapper drives the test enable of every gate from scan_en OR scan_mode.
read_slang --top ibq_clock_gate_scan rtl/ibq_clock_gate.sv flow/synth_cells.sv
add -global_input scan_en 1 *
add -global_input scan_mode 1 *
hierarchy -check -top ibq
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy ibq_clock_gate_scan
flatten
techmap
# Without -nodffe and -nosdff, opt folds the multiplexers of the small groups
# back into flop enables, and dfflibmap then unfolds them into new, unnamed
# flops.
opt -purge -nodffe -nosdff
yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_L

# Flop mapping
# DFFHQNx1 is the only flop left to the mapper. The cells barred here have no
# scan twin, and the scan insertion swaps DFFHQNx1 for SDFHx1.
set dont_use_flops {DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use_flops {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Logic mapping
# ABC maps for delay. Its paths run between flops and exclude them, so the
# common target is the 1250 ps period less the setup uncertainty (40 ps),
# the flop's clock to QN and setup (about 90 ps) and about 120 ps for the
# wires of the placed design. The driver and load stand for a typical
# internal net, a BUFx2 driving about four gate inputs. The platform bars the
# x1p and xp cells.
set abc_delay_ps 1000
if {[info exists ::env(SYNTH_ABC_DELAY_PS)]} {
    set abc_delay_ps $::env(SYNTH_ABC_DELAY_PS)
}
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set abc_args {}
foreach lib $cell_libs {
    lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* TIE*} {
    lappend abc_args -dont_use $pattern
}

# The head loop's module goes first, for the least delay that ABC reaches.
# At the common target ABC sized it down to 955 ps of logic, while its paths
# lose 400 to 550 ps in wires and repair buffers on the placed block. At a
# target of 550 ps it reached 634 ps for 0.8% more area.
set loop_abc_delay_ps 550
abc -D $loop_abc_delay_ps -constr $constraint_file {*}$abc_args ibq_head_loop*
abc -D $abc_delay_ps -constr $constraint_file {*}$abc_args
opt_clean -purge

# Hierarchical netlist
# The writer gives every private name a public one, _N_, within its module.
# Reading it back and flattening prefixes each name with its instance path.
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth_hier.v
design -reset
foreach lib [concat $cell_libs [list $seq_lib $macro_lib]] {
    read_liberty -lib $lib
}
read_verilog $out_dir/synth_hier.v
hierarchy -check -top ibq
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# Reports and netlist
set stat_args {}
foreach lib [concat $cell_libs [list $seq_lib $macro_lib]] {
    lappend stat_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args

# Drop the Liberty reader's messages from the report
set channel [open $out_dir/synth_stat.txt]
set report [read $channel]
close $channel
set channel [open $out_dir/synth_stat.txt w]
puts -nonewline $channel [join [lsearch -all -inline -not [split $report \n] {Found gzip magic*}] \n]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
