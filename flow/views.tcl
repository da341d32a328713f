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
  # The mean clock arrival at the slice's registers from its clock port, the
  # point that the port budgets count from. The Liberty model gives only the
  # earliest and latest register, so the top balances its slice feeds to
  # this figure.
  set clock_file [open $views/port_slice_$part.clock w]
  puts $clock_file "# Mean clock arrival (ps) at port_slice's registers from its clock port, corner $part, on its extracted parasitics; written by flow/views.tcl"
  puts $clock_file [format "mean_clock_arrival %.3f" [mean_clock_arrival clk]]
  close $clock_file
  exit
}

# Netlist and constraints as handed off
write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/port_slice.v
file copy -force constraints/port_slice.func.sdc constraints/port_slice.shift.sdc $views
