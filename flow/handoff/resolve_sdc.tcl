# Hand-off SDC of one level, mode and corner, with the clock arrival that
# each port budget counts from written in as a number

source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUT)

# One corner in the session, as sign-off times each mode and corner, so
# that the SDC picks the same reference register. The top times its slices
# through their Liberty views of the same corner.
set corner_libs [dict create ss $lib_slow tt $lib_typical ff $lib_fast]
set libs [concat [dict get $corner_libs $corner] $macro_lib]
if {[info exists ::env(SLICE_LIB_DIR)]} {
  lappend libs $::env(SLICE_LIB_DIR)/port_slice_$corner.lib
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(DB)
read_spef -corner $corner $::env(SPEF)

# The frozen set, read as the flow and sign-off read it
set sdc_file constraints/$design.$mode.sdc
set ::clock_tree_built 1
read_sdc $sdc_file
set source [open $sdc_file]
set text [read $source]
close $source

# The register that each clock's budgets count from, as the timer holds it
set written $::env(WORK)/$design.$mode.$corner.written.sdc
write_sdc $written
set source [open $written]
set references {}
foreach line [split [read $source] \n] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line - clock pin]} {
    dict set references $clock $pin 1
  }
}
close $source

# A reference pin moves the clock edge that a port delay counts from by the
# pin's clock arrival, the late one for -max and the early one for -min. An
# input's data then arrives that much later and an output's is required that
# much later.
set arrivals {}
foreach {- variable clock} [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]} $text] {
  if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
    error "expected one reference register for $clock in $sdc_file, found [dict keys [dict get $references $clock]]"
  }
  set pin [lindex [dict keys [dict get $references $clock]] 0]
  set late [get_property [sta::find_pin $pin] arrival_max_rise]
  set early [get_property [sta::find_pin $pin] arrival_min_rise]
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $late] || ![string is double -strict $early] || $early <= 0} {
    error "no clock arrival at $pin for $clock: late $late, early $early"
  }
  dict set arrivals $variable [dict create clock $clock pin $pin max $late min $early mean $mean]
  puts [format "%s %s %s reference %s late %.1f early %.1f, mean arrival %.1f ps" $mode $corner $clock $pin $late $early $mean]
}
if {![dict size $arrivals]} {
  error "$sdc_file counts no budget from a mean clock arrival"
}

# The frozen text with each such delay resolved. The line that sourced the
# sign-off helpers gives the figures instead, and any other use of the
# helpers stops the session.
set lines {}
set first 1
foreach line [split [string trimright $text \n] \n] {
  if {$first} {
    lappend lines $line
    lappend lines "# Written by flow/handoff/resolve_sdc.tcl from $sdc_file for corner [string toupper $corner],"
    lappend lines "# on $::env(DB) and its extracted parasitics"
    set first 0
    continue
  }
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    dict for {variable figure} $arrivals {
      dict with figure {
        lappend lines [format "# %s: reference register %s (mean arrival %.1f ps), clock arrival %.1f ps late and %.1f ps early" \
          $clock $pin $mean $max $min]
        lappend lines "# at [string toupper $corner], added to the input delays and taken from the output delays on $clock"
      }
    }
    continue
  }
  if {[regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]} {
    continue
  }
  if {[regexp {^(\s*set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line - command direction variable side delay ports]} {
    if {![dict exists $arrivals $variable] || ![string is double -strict $delay]} {
      error "can't resolve '$line' in $sdc_file"
    }
    set figure [dict get $arrivals $variable]
    set shift [dict get $figure $side]
    if {$direction eq "output"} {
      set shift [expr {-$shift}]
    }
    lappend lines [format "%s -clock %s -%s %.1f %s" $command [dict get $figure clock] $side [expr {$delay + $shift}] $ports]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source |\{\*\}} $line]} {
    error "can't resolve '$line' in $sdc_file"
  }
  lappend lines $line
}
set sdc [open $output/$design.$mode.$corner.sdc w]
puts $sdc [join $lines \n]
close $sdc
