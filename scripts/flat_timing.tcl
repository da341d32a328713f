# Flat timing of the engine: the top and its four slices from their final
# netlists and extracted parasitics, in both modes, setup at SS and hold at
# SS and FF. Run by make flat-timing; exits non-zero on negative slack or on
# any input that could not be read.
#
#   sta -no_init -exit scripts/flat_timing.tcl
#
# Inputs come from the environment: TOP_NETLIST, TOP_SPEF, SLICE_NETLIST,
# SLICE_SPEF_SLOW, SLICE_SPEF_FAST, REPORTS (the output folder). Without
# MODE the script runs itself once for each mode and sums up.

set modes {func shift}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set groups {rst_n in_* tb_ns* cfg_* sts_* mac_* scan_*}
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(REPORTS)
file mkdir $reports

proc need {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "flat timing: cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    exit 1
  }
  return $::env($name)
}

# Summary over the modes, each in a session of its own
if {![info exists ::env(MODE)]} {
  set failed 0
  foreach mode $modes {
    set ::env(MODE) $mode
    if {[catch {exec sta -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  if {$failed} {
    puts "flat timing: FAILED"
    exit 1
  }
  puts "flat timing: passed in every mode"
  exit 0
}

set mode $::env(MODE)
set top_netlist [need TOP_NETLIST]
set top_spef [need TOP_SPEF]
set slice_netlist [need SLICE_NETLIST]
set slice_spef [dict create slow [need SLICE_SPEF_SLOW] fast [need SLICE_SPEF_FAST]]
set sdc constraints/cardoon_tre.$mode.sdc

# A driver without parasitics means a SPEF that does not match its netlist.
# Extraction writes no net for a driver with nothing else on its net (clock
# tree dummy loads, unused outputs), so those are counted apart.
proc count_annotation {corner} {
  global unannotated partial floating
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  array unset found
  array set listed {none 0 partial 0}
  set unannotated($corner) 0
  set floating($corner) 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line - count partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
      set found($section) $count
      continue
    }
    if {![regexp {^ (\S+)$} $line - name] || $section eq ""} {
      continue
    }
    incr listed($section)
    if {$section eq "partial"} {
      continue
    }
    set pin [sta::find_pin $name]
    set others 0
    if {$pin ne "NULL" && $pin ne ""} {
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        if {[$iterator next] ne $pin} { incr others }
      }
      $iterator finish
    }
    if {$pin ne "NULL" && $pin ne "" && !$others} {
      incr floating($corner)
    } else {
      incr unannotated($corner)
    }
  }
  foreach section {none partial} {
    if {![info exists found($section)] || $found($section) != $listed($section)} {
      error "the $corner annotation report could not be read"
    }
  }
  set partial($corner) $found(partial)
}

if {[catch {
  # Cells of every flavour that either level uses, and the SRAM's typical
  # view at both corners
  foreach {corner tag} {slow SS fast FF} {
    set liberty($corner) {}
    foreach vt {LVT RVT SLVT} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
      }
    }
    lappend liberty($corner) $platform/lib/NLDM/fakeregfile_128x64.lib
  }
  foreach file [concat $liberty(slow) $liberty(fast)] {
    if {![info exists read($file)]} {
      read_liberty $file
      set read($file) 1
    }
  }

  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design cardoon_tre

  # Every level goes into one named parasitics set per corner, which the
  # corner's scene then takes. A plain read_spef -corner replaces what the
  # earlier reads gave the corner, so only the last slice would be seen.
  # Within a set, a net that crosses a slice port is joined at the port pin.
  # Each set is counted before the next is read, because a driver missing
  # from one set is not reported while a set read after it has the driver.
  foreach corner {slow fast} {
    read_spef -name $corner $top_spef
    foreach slice $slices {
      read_spef -name $corner -path $slice [dict get $slice_spef $corner]
    }
    count_annotation $corner
    define_scene $corner -liberty $liberty($corner) -spef $corner
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  # The slice's own constraints derate the SRAM for its typical-only view,
  # which the top's do not reach
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
  set_propagated_clock [all_clocks]
} message]} {
  puts "flat timing $mode: could not read the design: $message"
  exit 1
}

proc slack_of {side corner pins} {
  set paths [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set failures {}
set out [open $reports/flat_timing_$mode.txt w]
puts $out "flat timing, mode $mode"
puts $out "top $top_netlist, $top_spef"
puts $out "slice $slice_netlist, [dict values $slice_spef]"
puts $out [format "%-9s %12s %12s %12s" parasitics "no network" "some loads" "alone"]
foreach corner {slow fast} {
  puts $out [format "%-9s %12d %12d %12d" $corner $unannotated($corner) $partial($corner) $floating($corner)]
}
puts $out ""
foreach corner {slow fast} {
  set missing [expr {$unannotated($corner) + $partial($corner)}]
  if {$missing} {
    lappend failures "$missing drivers without full parasitics at $corner"
  }
}

# Worst slack of the whole engine
foreach {side corner} {max slow min slow min fast} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $out [format "%-6s %-5s worst %8.1f ps" $check $corner $slack]
  if {$slack < 0} {
    lappend failures "$check $corner worst $slack ps"
  }
}
puts $out ""

# Slack through each slice port group of each instance
puts $out [format "%-9s %-8s %10s %10s %10s" instance group "setup SS" "hold SS" "hold FF"]
foreach slice $slices {
  foreach group $groups {
    set pins [get_pins -quiet $slice/$group]
    if {![llength $pins]} {
      lappend failures "$slice/$group matches no pin"
      continue
    }
    set row [format "%-9s %-8s" $slice $group]
    foreach {side corner} {max slow min slow min fast} {
      set slack [slack_of $side $corner $pins]
      if {$slack eq ""} {
        append row [format " %10s" unconstr]
        continue
      }
      append row [format " %10.1f" $slack]
      if {$slack < 0} {
        lappend failures "$slice/$group [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack ps"
      }
    }
    puts $out $row
  }
}
puts $out ""

# Clock insertion at each slice's registers against the top's own, slow
# corner. The port budgets of both levels count from the mean arrival at
# their own registers, so a difference between the means moves time from
# one side of every slice port to the other; it is held to the 5% of the
# period that the slice allows for skew at its port registers.
if {$mode eq "func"} {
  set arrivals [dict create top {}]
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set name [get_full_name $pin]
    set owner top
    foreach slice $slices {
      if {[string match $slice/* $name]} { set owner $slice }
    }
    dict lappend arrivals $owner $arrival
  }
  proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
  if {![llength [dict get $arrivals top]]} {
    lappend failures "no clock arrival at the top's registers"
  } else {
    set top_mean [mean [dict get $arrivals top]]
    set allowed [expr {0.05 * 853.0}]
    puts $out [format "%-9s %9s %9s %9s %9s %9s" registers count "mean ps" "min ps" "max ps" "to top ps"]
    puts $out [format "%-9s %9d %9.1f %9.1f %9.1f" top [llength [dict get $arrivals top]] $top_mean \
      [tcl::mathfunc::min {*}[dict get $arrivals top]] [tcl::mathfunc::max {*}[dict get $arrivals top]]]
    foreach slice $slices {
      if {![dict exists $arrivals $slice]} {
        lappend failures "no clock arrival at $slice's registers"
        continue
      }
      set values [dict get $arrivals $slice]
      set offset [expr {[mean $values] - $top_mean}]
      puts $out [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f" $slice [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $offset]
      if {abs($offset) > $allowed} {
        lappend failures [format "%s mean clock arrival %.1f ps from the top's (at most %.1f)" $slice $offset $allowed]
      }
    }
  }
  puts $out ""
}
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $reports/flat_timing_${mode}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/flat_timing_${mode}_paths.txt

foreach failure $failures {
  puts $out "FAIL $failure"
}
close $out
puts [exec cat $reports/flat_timing_$mode.txt]
if {[llength $failures]} {
  exit 1
}
exit 0
