# Via resistance for extraction. The kit's technology LEF gives its cut
# layers no resistance, so extract_parasitics would count every via as a
# short; the kit's own per-cut figures stand in setRC.tcl as set_layer_rc
# -via lines (kOhm), which only the placement estimate reads. They are put
# on the database's cut layers (Ohm) before any extraction here, as sign-off
# does for its own. A line that doesn't parse, or a cut layer that is not in
# the database, stops the session.

proc set_cut_resistance {platform} {
  set tech [ord::get_db_tech]
  set file [open $platform/setRC.tcl]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {![string match "set_layer_rc -via *" [string trim $line]]} continue
    if {![regexp {^\s*set_layer_rc -via (\S+) -resistance (\S+)\s*$} $line -> name kohm]} {
      error "cut resistance: can't read '$line' in $platform/setRC.tcl"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "cut resistance: no layer $name in the database"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  close $file
  if {$count == 0} {
    error "cut resistance: no set_layer_rc -via line in $platform/setRC.tcl"
  }
  puts "cut resistance: $count cut layers set from $platform/setRC.tcl"
}
