# Inputs, verdicts and exit status shared by the measurement scripts

set check_dir [file dirname [file normalize [info script]]]
set repository_dir [file dirname $check_dir]
set failures 0

# A script that cannot measure fails at once.
proc cannot_run {text} {
  puts "FAIL  cannot measure: $text"
  exit 1
}

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {name} {
  global failures
  if {$failures > 0} {
    puts "$name: $failures failed"
    exit 1
  }
  puts "$name: all passed"
}

# Input files come from environment variables, so that the make recipe names them.
proc optional_input {variable what} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  set path $::env($variable)
  if {![file isfile $path] || ![file readable $path]} {
    cannot_run "$what $path ($variable) does not exist or cannot be read"
  }
  return $path
}

proc required_input {variable what} {
  set path [optional_input $variable $what]
  if {$path eq ""} {
    cannot_run "no $what given (set $variable)"
  }
  return $path
}

# A database in CHECK_DB or a Verilog netlist in CHECK_NETLIST, not both
proc design_input {} {
  set database [optional_input CHECK_DB database]
  set netlist [optional_input CHECK_NETLIST netlist]
  if {$database ne "" && $netlist ne ""} {
    cannot_run "both CHECK_DB and CHECK_NETLIST are set; give one"
  }
  if {$database eq "" && $netlist eq ""} {
    cannot_run "no design given (set CHECK_DB to a database or CHECK_NETLIST to a Verilog netlist)"
  }
  return [expr {$database ne "" ? $database : $netlist}]
}

foreach variable {FLOW_HOME THREADS} {
  if {![info exists ::env($variable)]} {
    cannot_run "$variable is not set"
  }
}
source $repository_dir/flow/platform.tcl

# Reads a database (.odb) or a Verilog netlist (.v) of the top ibq
proc read_design {path} {
  if {[string match *.odb $path]} {
    if {[catch {read_db $path} message]} {
      cannot_run "$path cannot be read: $message"
    }
  } elseif {[string match *.v $path]} {
    read_views
    if {[catch {read_verilog $path} message] || [catch {link_design ibq} message]} {
      cannot_run "$path cannot be read or linked as ibq: $message"
    }
  } else {
    cannot_run "$path is neither a database (.odb) nor a Verilog netlist (.v)"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    cannot_run "$path holds no placed or linked design"
  }
  return $block
}

# Role of a master: a standard cell, a macro, or a physical-only cell (tap,
# fill, decap, antenna cell or end cap). Any other class is reported as unknown.
proc master_role {master} {
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    return macro
  }
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return cell
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return physical
  }
  return unknown
}

# Cell kinds on a clock path
set master_kinds [dict create]
proc clock_cell_kind {master} {
  global master_kinds
  set name [$master getName]
  if {![dict exists $master_kinds $name]} {
    set kind other
    if {[string match ICG* $name] && [$master isSequential]} {
      set kind gate
    } elseif {![$master isBlock]} {
      set lib_cell [get_lib_cells -quiet */$name]
      if {[llength $lib_cell] == 1 && [get_property $lib_cell is_buffer]} {
        set kind buffer
      } elseif {[llength $lib_cell] == 1 && [get_property $lib_cell is_inverter]} {
        set kind inverter
      }
    }
    dict set master_kinds $name $kind
  }
  return [dict get $master_kinds $name]
}

# Clock path of a net back to its port: the port, the number of buffers,
# inverters and clock gates on the way, the gates' names, and the cell or
# condition at which the walk stopped when it found no port. Needs Liberty.
set net_paths [dict create]
proc net_clock_path {net} {
  global net_paths
  set key [$net getId]
  if {[dict exists $net_paths $key]} {
    return [dict get $net_paths $key]
  }
  set result [dict create root "" buffers 0 inverters 0 gates 0 gate_names {} stop ""]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set result root [$bterm getName]
    }
  }
  if {[dict get $result root] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      dict set result stop "undriven net [$net getName]"
    } else {
      set inst [$driver getInst]
      set kind [clock_cell_kind [$inst getMaster]]
      if {$kind eq "other"} {
        dict set result stop "[$inst getName] ([[$inst getMaster] getName])"
      } else {
        set input ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && ($kind ne "gate" || [[$iterm getMTerm] getName] eq "CLK")} {
            set input $iterm
          }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
          dict set result stop "[$inst getName] has no clock input"
        } else {
          set result [net_clock_path [$input getNet]]
          dict incr result ${kind}s
          if {$kind eq "gate"} {
            dict lappend result gate_names [$inst getName]
          }
        }
      }
    }
  }
  dict set net_paths $key $result
  return $result
}
