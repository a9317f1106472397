# Setup slack and output fanout of every register of a saved stage
# A routed stage (SPEF given) is timed with its clock tree at both corners,
# a placed one at the slow corner on estimated wires.

source $::env(FLOW_DIR)/common/stage.tcl
if {[info exists ::env(SPEF)]} {
  source $::env(FLOW_DIR)/tile/corners.tcl
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
  read_tree_constraints
} else {
  source $::env(FLOW_DIR)/common/setup.tcl
  read_db $::env(DATABASE)
  read_constraints
  estimate_parasitics -placement
}

set registers [all_registers -cells]
if {![llength $registers]} { error "no registers in $::env(DATABASE)" }

# One line a register: name, cell, slack at D, output pin, its fanout
# and the worst slack through it
set out [open $::env(OUT) w]
foreach register $registers {
  set cell [get_full_name $register]
  set data [get_pins -quiet -of_objects $register -filter "lib_pin_name == D"]
  if {![llength $data]} continue
  set data_slack [get_property $data slack_max]
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    set fanout 0
    if {[llength $net]} {
      set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                        + [llength [get_ports -quiet -of_objects $net]]}]
    }
    puts $out [list $cell [get_property [lindex [get_lib_cells -of_objects $register] 0] name] \
      $data_slack [get_property $pin lib_pin_name] $fanout [get_property $pin slack_max]]
  }
}
close $out
puts "registers [llength $registers] written to $::env(OUT)"
