# Edges at the slices' inputs, for the top's ECO passes.
#
# The slice's timing views hold one setup and one hold value for each
# input, taken with a sharp edge at the pin, so the top's timing against
# them cannot see the edge that the top gives the pin; flat timing does. On
# run 44, scan_in[8] reached u_slice2's scan_in[0] with a 209 ps edge at SS
# after 194 um of wire from its port buffer, the slice's first delay cell
# then took 171 ps where it takes 104 ps in the slice's own sign-off, and
# flat setup missed by 48.4 ps where the top's sign-off had passed. On that
# run 548 slice inputs were over 60 ps at SS, most of them driven by an
# INVx1 or a BUFx2 across 70 to 170 um of the spine.
#
# Each slice input over the limit at SS first gets its driver sized up,
# read on the routed wire, which stays as it is; where the largest size is
# still over, a buffer goes outside the slice beside the pin, to drive that
# pin alone, with repeaters back towards the driver every hop.

# Settings, read by the ECO passes only: the limit at SS (ps), the buffer
# beside a pin and on the way back, and the longest stretch of wire between
# two of them (um), half the length at which a BUFx12 gave the 209 ps edge
set slice_input_slew_ps 60
set slice_input_buffer BUFx8_ASAP7_75t_R
set slice_input_hop_um 60

# Slice input pins over limit (ps) at SS, as timer pins
proc slow_slice_inputs {limit} {
  global slices
  set block [ord::get_db_block]
  set pins {}
  foreach name $slices {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      if {[pin_slew $pin] > $limit} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The slower edge at a pin, in ps, over the corners loaded (the slow one)
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Inverters and buffers of the driver's function and flavour that drive
# harder, weakest first, leaving out the ones that synthesis may not use
proc stronger_cells {master dont_use} {
  if {![regexp {^(INV|BUF)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast flavour]} {
    return {}
  }
  set sizes [dict create INV {1 2 3 4 5 6 8 11 13} BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}]
  set found {}
  set past 0
  foreach candidate [dict get $sizes $kind] {
    set name ${kind}x${candidate}_ASAP7_75t_$flavour
    if {$name eq $master} {
      set past 1
      continue
    }
    if {!$past} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred && [llength [get_lib_cells -quiet */$name]]} {
      lappend found $name
    }
  }
  return $found
}

# Sizes up the drivers of the slow pins and buffers the ones that stay
# over the limit. Returns {resized buffers repeaters still_over}.
proc sharpen_slice_inputs {pins limit dont_use buffer hop keep_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set left {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
      set inst [$driver getInst]
      set original [[$inst getMaster] getName]
      foreach name [stronger_cells $original $dont_use] {
        if {[pin_slew $pin] <= $limit} break
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$name] 0]
      }
      # A driver that the largest size does not bring under the limit
      # keeps its size, and the pin gets a buffer, so that no oversized
      # cell loads the logic before it
      if {[pin_slew $pin] > $limit} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$original] 0]
      } elseif {[[$inst getMaster] getName] ne $original} {
        incr resized
      }
    }
    if {[pin_slew $pin] > $limit} {
      lappend left $pin
    }
  }
  # A buffer beside each pin still over, outside the slice's halo, and
  # repeaters back to the driver
  set buffers 0
  set ::split_repeaters 0
  foreach pin $left {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok px py
    set from [keep_outside [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] $keep_out]
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver ne ""} {
      lassign [$driver getAvgXY] ok dx dy
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name [string map {/ _ [ _ ] _} [get_full_name $pin]]_edge
    set inst [insert_buffer -buffer_cell $buffer -load_pins [list $pin] -buffer_name $name -location $from]
    incr buffers
    repeat_hop [$inst find_pin A] $from [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
      $hop $buffer ${name}_hop $keep_out
  }
  set over 0
  foreach pin $pins {
    if {[pin_slew $pin] > $limit} { incr over }
  }
  return [list $resized $buffers $::split_repeaters $over]
}
