# Constraints of one mode as they stand on a routed database

source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
read_db $::env(DATABASE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# The port budgets count from the mean clock arrival at the registers,
# which the SDC resolves to a reference register on the built tree. The
# written file keeps that register as -reference_pin.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)

# write_sdc names the slow library of the port's driving cell, which no
# session at another corner has loaded, so the library is left out.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(SDC_OUT) w]
puts $file "# [[ord::get_db_block] getName], mode $::env(MODE), written on [file tail $::env(DATABASE)] (times in ps, loads in fF)"
puts -nonewline $file $text
close $file
puts "wrote $::env(SDC_OUT)"
