# Hand-off views of the routed slice. The netlist and constraints come from
# one session, and each corner's Liberty and SPEF from a session of their
# own, because with several corners loaded every model gets the slow
# corner's clock-to-output.

set part $::env(VIEW)
set views $::env(RESULTS)/views
file mkdir $views

# Timing models count the driving cell of the clock port into every arc, so
# they are written from the functional SDC without its driving cells
if {$part eq "netlist"} {
  set source [open constraints/port_slice.func.sdc]
  set text [read $source]
  close $source
  regsub -all -line {^set_driving_cell .*$} $text {# driving cells left out for the timing models} text
  set model_sdc [open $views/port_slice.model.sdc w]
  puts -nonewline $model_sdc $text
  close $model_sdc
} else {
  set corners [list $part]
  set sdc_file $views/port_slice.model.sdc
  set clock_tree_built 1
  set parasitics_first 1
}

set input_db 6_final.odb
source flow/load.tcl

if {$part ne "netlist"} {
  # The kit's via resistance, and the constraints once the parasitics are
  # in, as in every other extraction of the flow
  source flow/cut_resistance.tcl
  set_cut_resistance $platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/port_slice_$part.spef
  read_spef -corner $part $views/port_slice_$part.spef
  read_constraints
  set_propagated_clock [all_clocks]
  write_timing_model -library_name port_slice_$part -cell_name port_slice $views/port_slice_$part.lib
  exit
}

# Netlist and constraints as handed off
write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/port_slice.v
file copy -force constraints/port_slice.func.sdc constraints/port_slice.shift.sdc $views
