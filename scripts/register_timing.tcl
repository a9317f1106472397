# Setup slack and fanout of every register of a saved stage, and the setup
# slack at the enable of every clock gate, in the functional mode at the
# slow corner. A routed stage (SPEF given) is timed with its clock tree, a
# placed one on estimated wires.

if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "top"} {
  source $::env(FLOW_DIR)/top/setup.tcl
} else {
  source $::env(FLOW_DIR)/common/setup.tcl
}
source $::env(FLOW_DIR)/common/stage.tcl
read_db $::env(DATABASE)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  read_constraints
  estimate_parasitics -placement
}

set registers [all_registers -cells]
if {![llength $registers]} { error "no registers in $::env(DATABASE)" }

# Loads behind a net, counted through buffers and inverters
proc loads {net} {
  global load_count
  set name [get_full_name $net]
  if {[info exists load_count($name)]} { return $load_count($name) }
  set count [llength [get_ports -quiet -of_objects $net]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [lindex [get_lib_cells -of_objects $cell] 0] name]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      incr count
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} { incr count [loads $next] }
    }
  }
  set load_count($name) $count
  return $count
}

# One line a register output: name, cell, slack at D, output pin, the
# pins on its net, the worst slack through it, and its loads
set out [open $::env(OUT) w]
foreach register $registers {
  set cell [get_full_name $register]
  set data [get_pins -quiet -of_objects $register -filter "lib_pin_name == D"]
  if {![llength $data]} continue
  set data_slack [get_property $data slack_max]
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    set fanout 0
    set load_total 0
    if {[llength $net]} {
      set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                        + [llength [get_ports -quiet -of_objects $net]]}]
      set load_total [loads $net]
    }
    puts $out [list $cell [get_property [lindex [get_lib_cells -of_objects $register] 0] name] \
      $data_slack [get_property $pin lib_pin_name] $fanout [get_property $pin slack_max] $load_total]
  }
}
close $out
puts "registers [llength $registers] written to $::env(OUT)"

# Clock gates, when GATES is set: the count of ICG instances in the
# database, a line a gate with its slack at ENA, and a line for each
# register, gate or other pin that its gated clock reaches through buffers
# and inverters. The count comes from the database and the gates from the
# timer, so that a gate the timer misses shows as a mismatch.
if {[info exists ::env(GATES)]} {
  set gate_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { incr gate_count }
  }
  foreach pin [all_registers -clock_pins] { set clock_pin([get_full_name $pin]) 1 }

  proc gate_master {cell} {
    return [get_property [lindex [get_lib_cells -of_objects $cell] 0] name]
  }

  proc clock_loads {net} {
    global clock_pin
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [gate_master $cell]
      if {[regexp {^ICG} $master]} {
        lappend found [list gate [get_full_name $cell] [get_property $pin lib_pin_name]]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} { lappend found {*}[clock_loads $next] }
        }
      } elseif {[info exists clock_pin([get_full_name $pin])]} {
        lappend found [list register [get_full_name $cell] [get_property $pin lib_pin_name]]
      } else {
        lappend found [list other [get_full_name $pin] $master]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend found [list other [get_full_name $port] port]
    }
    return $found
  }

  set out [open $::env(GATES) w]
  puts $out "clock gates $gate_count"
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
  foreach gate $gates {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set gated [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    puts $out "gate [get_full_name $gate] [gate_master $gate] [get_property $enable slack_max]"
    if {![llength $gated]} continue
    foreach load [clock_loads $gated] {
      puts $out "load [get_full_name $gate] [join $load { }]"
    }
  }
  close $out
  puts "clock gates [llength $gates] of $gate_count written to $::env(GATES)"
}

# Start, end and slack of the worst setup paths, one a path group and endpoint
if {[info exists ::env(PATHS)]} {
  set out [open $::env(PATHS) w]
  foreach path [find_timing_paths -path_delay max -group_path_count 50] {
    puts $out [list [get_full_name [$path startpoint]] [get_full_name [$path pin]] \
      [sta::time_sta_ui [$path slack]]]
  }
  close $out
  puts "worst paths written to $::env(PATHS)"
}
