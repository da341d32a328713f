# Netlist and Liberty views of the routed top. Each corner's Liberty comes
# from a session of its own, because with several corners loaded every
# model gets the slow corner's delays.

source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
set part $::env(VIEW)
set output $::env(OUT)
set model_sdc $::env(WORK)/cardoon_tre.model.sdc

# Netlist, and the constraints for the timing models. A model counts the
# driving cell of the clock port into every arc, so the functional SDC is
# taken without its driving cells.
if {$part eq "netlist"} {
  read_db $::env(DB)
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $output/cardoon_tre.v
  set source [open $sdc_func]
  set text [read $source]
  close $source
  set count [regsub -all -line {^set_driving_cell .*$} $text {# driving cells left out for the timing models} text]
  if {$count == 0} {
    error "no set_driving_cell in $sdc_func"
  }
  set sdc [open $model_sdc w]
  puts -nonewline $sdc $text
  close $sdc
  exit
}

# One corner: the kit's libraries and the slices' own view of that corner
set corner_libs [dict create ss $lib_slow tt $lib_typical ff $lib_fast]
define_corners $part
foreach lib [concat [dict get $corner_libs $part] $::env(SLICE_LIB_DIR)/port_slice_$part.lib] {
  read_liberty -corner $part $lib
}
read_db $::env(DB)
read_spef -corner $part $::env(SPEF)

# Constraints after the parasitics, so that the port budgets count from the
# register nearest the mean arrival on the routed clock tree
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name cardoon_tre_$part -cell_name cardoon_tre $output/cardoon_tre_$part.lib
