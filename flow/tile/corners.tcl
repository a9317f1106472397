# Technology and cells at the slow and fast corners, and the reports of
# the stages after placement

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Setup is repaired at SS, hold at SS and FF, so every stage after
# placement loads both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${tag}_nldm_2*.lib.gz]
    }
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The constraints behind a built tree. The port budgets are taken again
# from the mean clock arrival, and scan_en stays free as in placement.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Slack at each corner, clock skew and latency, in ps
proc report_corners {stage} {
  set report [open $::env(REPORT_DIR)/${stage}_corners.txt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    set line [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
      $stage $corner $setup $tns $hold $hold_tns]
    puts $line
    puts $report $line
    with_output_to_variable skew { report_clock_skew -corner $corner -digits 1 }
    with_output_to_variable latency { report_clock_latency -corner $corner -digits 1 }
    puts $report "$skew\n$latency"
    if {[regexp {([-0-9.]+) setup skew} $skew -> value]} {
      puts "$stage $corner: setup skew $value"
    }
    if {[regexp {rise -> rise\s+min\s+max.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency -> early late]} {
      puts "$stage $corner: clock latency $early to $late"
    }
    with_output_to_variable paths {
      report_checks -corner $corner -path_delay max -group_path_count 5 -format end
      report_checks -corner $corner -path_delay min -group_path_count 5 -format end
      report_checks -corner $corner -path_delay max -fields {slew capacitance fanout} -digits 1
      report_checks -corner $corner -path_delay min -fields {slew capacitance fanout} -digits 1
    }
    puts $report $paths
  }
  close $report
}

# Markers in a rule check report of the router
proc count_markers {report} {
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*violation type:} $line]} { incr markers }
  }
  close $file
  return $markers
}
