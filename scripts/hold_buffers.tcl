# Hold buffers of a database, and those that serve only the scan shift
#
#   HOLD_DB=build/port_slice/6_final.odb openroad -exit scripts/hold_buffers.tcl

if {![info exists ::env(HOLD_DB)] || ![file readable $::env(HOLD_DB)]} {
  puts "hold buffers: cannot read HOLD_DB ([expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : {unset}}])"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# A path ends at a sequential cell (any cell with a CLK pin), a macro or a
# port. Scan ends are the SI pins of scan flops, the scan_out ports and, at
# the top, the slices' scan_in pins.
proc endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc scan_end {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [string match scan_in* $pin]
  }
  return [expr {$pin eq "SI"}]
}

# Every endpoint in the fan-out of a net, as a list of kinds
proc fanout_ends {net} {
  set kinds {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      lappend kinds [expr {[string match scan_out* [$bterm getName]] ? "port" : "functional"}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[endpoint $inst]} {
        if {[scan_end $iterm]} {
          lappend kinds [expr {[[$inst getMaster] isBlock] ? "port" : "si"}]
        } else {
          lappend kinds functional
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

# Hold buffers by the ends that they reach
set hold_count 0
set classes [dict create si 0 port 0 functional 0 none 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_count
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  set kinds [expr {$net eq "NULL" ? {} : [fanout_ends $net]}]
  if {$kinds eq {}} {
    dict incr classes none
  } elseif {"functional" in $kinds} {
    dict incr classes functional
  } elseif {"si" in $kinds} {
    dict incr classes si
  } else {
    dict incr classes port
  }
}
if {$hold_count == 0} {
  puts "hold buffers: no instance named hold* in $::env(HOLD_DB)"
  exit 1
}

# Scan hops: from each SI pin back through buffers and inverters to the
# flop, port or slice pin that launches it. A hop between two flops is
# within a leaf when both clock pins sit on one net.
set hops [dict create flop 0 port 0 other 0]
set buffered [dict create flop 0 port 0 other 0]
set leaf_hops [dict create same 0 across 0]
set leaf_buffered [dict create same 0 across 0]
set scan_flops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [[$inst getMaster] isBlock]} continue
  incr scan_flops
  set net [$si getNet]
  set holds 0
  set source other
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source port
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[endpoint $cell]} {
      set source [expr {[[$cell getMaster] isBlock] ? "port" : "flop"}]
      set launch $cell
      break
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} break
    if {[string match hold* [$cell getName]]} { incr holds }
    set net [[lindex $inputs 0] getNet]
  }
  dict incr hops $source
  if {$holds} { dict incr buffered $source }
  if {$source eq "flop"} {
    set same [expr {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "same" : "across"}]
    dict incr leaf_hops $same
    if {$holds} { dict incr leaf_buffered $same }
  }
}
if {$scan_flops == 0} {
  puts "hold buffers: no scan flop in $::env(HOLD_DB)"
  exit 1
}

set shift_only [expr {[dict get $classes si] + [dict get $classes port]}]
puts "database $::env(HOLD_DB)"
puts [format "hold buffers %d" $hold_count]
puts [format "  shift only %d (%.1f%%): scan flop SI pins %d, scan ports %d" $shift_only \
  [expr {100.0 * $shift_only / $hold_count}] [dict get $classes si] [dict get $classes port]]
puts [format "  functional %d" [dict get $classes functional]]
puts [format "  no load %d" [dict get $classes none]]
puts [format "scan hops %d: from a flop %d, from a port or slice %d, other %d" $scan_flops \
  [dict get $hops flop] [dict get $hops port] [dict get $hops other]]
puts [format "  with a hold buffer %d: from a flop %d, from a port or slice %d, other %d" \
  [expr {[dict get $buffered flop] + [dict get $buffered port] + [dict get $buffered other]}] \
  [dict get $buffered flop] [dict get $buffered port] [dict get $buffered other]]
puts [format "flop to flop hops within a leaf %d, with a hold buffer %d" \
  [dict get $leaf_hops same] [dict get $leaf_buffered same]]
puts [format "flop to flop hops across leaves %d, with a hold buffer %d" \
  [dict get $leaf_hops across] [dict get $leaf_buffered across]]
