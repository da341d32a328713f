# Reads one hand-off SDC in plain OpenSTA on the hand-off netlist, without
# the sign-off helpers, and fails on any warning or error that it gives

source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set corner $::env(CORNER)
set sdc_file $::env(SDC)

set corner_libs [dict create ss $lib_slow tt $lib_typical ff $lib_fast]
set libs [concat [dict get $corner_libs $corner] $macro_lib]
if {[info exists ::env(SLICE_LIB_DIR)]} {
  lappend libs $::env(SLICE_LIB_DIR)/port_slice_$corner.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} {
  puts $message
}
if {$failed || [regexp -line {^(Warning|Error)} $report]} {
  puts "hand-off SDC: $sdc_file does not read cleanly"
  exit 1
}
puts "hand-off SDC: $sdc_file reads cleanly"
