# Checks for CI on the globally placed database, once the chains are stitched

set input_db 3_2_scan.odb
source flow/load.tcl
set failures {}

# Constraints that match nothing
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-\d+.*not found} $line]} {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints, missing clocks and loops
tee -quiet -variable setup_messages {check_setup -verbose}
foreach line [split [string trim $setup_messages] "\n"] {
  if {$line ne ""} {
    lappend failures "check_setup: $line"
  }
}

# Macros: fixed, inside the core, on the grid and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % $site_width} {
    lappend failures "macro $name is off the grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != $macro_count} {
  lappend failures "[llength $macros] macros, expected $macro_count"
}

# Supplies: every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Cells are not yet legal, so only the grid's own shapes are traced
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

set report [open $results/3_2_scan_check.txt w]
foreach failure $failures {
  puts $failure
  puts $report $failure
}
close $report
if {[llength $failures]} {
  file rename -force $results/3_2_scan_check.txt $results/3_2_scan_check.failed
  error "[llength $failures] check(s) failed"
}
puts "all checks passed"
