# Clock insertion delay of a routed level at one corner, in ps

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_2*.lib.gz]
  }
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
}

read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The figures are nominal, so the on-chip variation derates come off.
unset_timing_derate

proc summary {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  format "%d pins, mean %.1f, %.1f to %.1f" [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Macros are the instances of block masters, the tiles and the SRAM.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict lappend macros [$master getName] [$inst getName] }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $macros $master]} { lappend flops $pin }
  }
  if {![llength $flops]} { error "clock $name reaches no register" }
  puts "insertion $corner $name registers: [summary $flops]"
}

dict for {master names} $macros {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  }
  if {![llength $pins]} { error "no clock pin on $master" }
  set pin_name [get_property [lindex $pins 0] lib_pin_name]
  puts "insertion $corner $master/$pin_name: [summary $pins]"
}
