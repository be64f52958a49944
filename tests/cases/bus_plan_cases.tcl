# Bus plan check on inputs of known outcome
# Run from the repository root after make place: tclsh tests/cases/bus_plan_cases.tcl

set scratch build/busplan/cases
file mkdir $scratch
set threads 4

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}

proc run_openroad {script environment} {
  set command [list env {*}$environment FLOW_HOME=$::flow_home THREADS=$::threads \
    openroad -no_splash -exit -threads $::threads $script]
  set status 0
  if {[catch {exec {*}$command 2>@1} output options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  list $status $output
}

proc count_lines {pattern text} {
  llength [regexp -all -inline -line $pattern $text]
}

set unexpected 0
proc expect {name ok detail} {
  if {$ok} {
    puts "case $name: as expected ($detail)"
  } else {
    puts "case $name: NOT as expected ($detail)"
    incr ::unexpected
  }
}

# A placed database has neither wires nor guides: the check cannot run
lassign [run_openroad checks/bus_plan.tcl [list CHECK_DB=build/ibq/place.odb]] status output
expect no_routes [expr {$status == 1 && [regexp {cannot measure: \S+ has neither wires nor global-route guides} $output]}] \
  "exit status $status"

# Every bus net wired on its planned layers: every layer bar is met
# Wires on M2 and M3 instead: every layer bar is missed
foreach {name layers wanted} {planned_layers planned PASS low_layers low FAIL} {
  set database $scratch/wires_$layers.odb
  lassign [run_openroad tests/cases/bus_plan_wires.tcl [list WIRE_LAYERS=$layers OUTPUT=$database]] status output
  if {$status != 0} {
    expect $name 0 "wires not drawn, exit status $status"
    continue
  }
  lassign [run_openroad checks/bus_plan.tcl [list CHECK_DB=$database]] status output
  set met [count_lines {^PASS  [^,]+, layers:} $output]
  set missed [count_lines {^FAIL  [^,]+, layers:} $output]
  set read_wires [regexp {Routes read: detailed routes} $output]
  set ok [expr {$read_wires && ($wanted eq "PASS" ? $met == 5 && $missed == 0 : $met == 0 && $missed == 5 && $status == 1)}]
  expect $name $ok "exit status $status, layer bars met $met, missed $missed"
}

if {$unexpected > 0} {
  puts "bus plan cases: $unexpected not as expected"
  exit 1
}
puts "bus plan cases: all as expected"
