# Both corners, the slices by their timing views, the database and the
# functional constraints, for the stages from the clock tree on

source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

define_corners slow fast
foreach lib [concat $lib_slow $slice_lib_slow] {
  read_liberty -corner slow $lib
}
foreach lib [concat $lib_fast $slice_lib_fast] {
  read_liberty -corner fast $lib
}
read_db $results/$input_db

# With the tree built, the port budgets count from the registers' mean
# clock arrival, which the SDC finds once the clocks are propagated
# The register that the budgets count from is picked as the SDC is read,
# nearest the mean at both corners on the session's parasitics, so stages
# that have parasitics set parasitics_first, estimate or read them, and call
# read_constraints (flow/load.tcl has the case that showed it)
set ::clock_tree_built [expr {[info exists clock_tree_built] && $clock_tree_built}]
proc read_constraints {} {
  tee -variable ::sdc_messages "read_sdc $::sdc_func"
}
if {![info exists parasitics_first] || !$parasitics_first} {
  read_constraints
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Worst setup slack at SS, worst hold slack at both corners, and the area
proc report_stage_timing {file} {
  set report [open $file w]
  foreach {corner side check} {slow max setup slow min hold fast min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    puts $report [format "%s %s %.1f" $corner $check $slack]
  }
  close $report
  report_tns -digits 1 >> $file
  report_design_area >> $file
}
