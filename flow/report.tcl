# Timing, area and cell counts of the placed or the routed slice, and its
# picture

set stage $::env(STAGE)
set input_db $stage.odb
if {$stage eq "3_place"} {
  source flow/load.tcl
  estimate_parasitics -placement
  set corners {}
} else {
  set corners {ss tt ff}
  set clock_tree_built 1
  set parasitics_first 1
  source flow/load.tcl

  # The DEF for the GDS is written first, because extraction drops the
  # router's patches from the database in memory
  write_def $results/$stage.def
  source flow/cut_resistance.tcl
  set_cut_resistance $platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$stage.spef
  foreach corner $corners {
    read_spef -corner $corner $results/$stage.spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
}
set report $results/${stage}_report.txt
set block [ord::get_db_block]

# Cells by kind and flavour, taps and fill left out
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 LVT 0 RVT 0 SLVT 0 taps 0 fill 0]
set dbu [$block getDbUnitsPerMicron]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  switch -glob $name {
    SDFH* - DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    BUF* { dict incr counts buffers }
  }
  switch -glob $name {
    *_SL { dict incr counts SLVT }
    *_L { dict incr counts LVT }
    *_R { dict incr counts RVT }
  }
}
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]

proc section {report title} {
  set file [open $report a]
  puts $file "\n== $title"
  close $file
}

set file [open $report w]
puts $file "== Cells"
dict for {key value} $counts {
  puts $file [format "%-12s %d" $key $value]
}
puts $file [format "%-12s %.1f" slvt_pct $slvt_pct]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $file "\n== Area, um2"
dict for {key value} $areas {
  puts $file [format "%-12s %.1f" $key $value]
}
puts $file [format "%-12s %.1f" core $core_area]
puts $file [format "%-12s %.1f" utilization_pct [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
close $file

if {![llength $corners]} {
  section $report "Setup at SS"
  report_worst_slack -max -digits 1 >> $report
  report_tns -digits 1 >> $report
  section $report "Hold at SS"
  report_worst_slack -min -digits 1 >> $report
} else {
  section $report "Setup and hold by corner"
  set file [open $report a]
  puts $file [corner_summary]
  close $file
  section $report "Clock tree"
  report_clock_skew -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
}
section $report "Design rules"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
section $report "Worst paths"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $results/${stage}_endpoints.txt

# Layout for the picture
if {$stage eq "3_place"} {
  write_def $results/$stage.def
}
set file [open $results/lef_files.txt w]
puts $file [join $lef_files " "]
close $file

if {$slvt_pct > $slvt_limit_pct} {
  error "SLVT is [format %.1f $slvt_pct]% of the cells, above $slvt_limit_pct%"
}
