# Clock tree in two steps with the scan chains stitched again between them.
# STEP tree: the tree itself. STEP repair: setup repair at SS and hold
# repair at SS and FF on the restitched chains.

set step $::env(STEP)
set corners {ss ff}
if {$step eq "tree"} {
  set input_db 3_place.odb
} else {
  set input_db 4_1_scan.odb
  set clock_tree_built 1
}
source flow/load.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

if {$step eq "tree"} {
  # A macro clock pin loads its gate with 25 fF, which the smallest gate
  # drives at about 180 ps of slew against the 60 ps that sign-off allows, so
  # the gates of the macros' clocks are the larger cell of the same function
  set upsized 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        replace_cell [$inst getName] $macro_clock_gate
        incr upsized
        break
      }
    }
  }
  puts "clock gates of macros upsized: $upsized"

  repair_clock_inverters
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

  estimate_parasitics -placement
  repair_clock_nets

  # Behind a clock gate the builder gives the read-path entries no leaf
  # buffers, and each BUFx12 branch then drives a dozen flops over about 90
  # um or sits far from its flops, 115 ps at TT against the 60 ps that
  # sign-off allows. Those nets are split here into groups of at most
  # cts_group_span um, each behind a buffer at its centre. Buffering every clock net over 30 um instead cost
  # 1,270 more hold buffers and crowded the macro channel until a write-data
  # net detoured through the logic (-178.8 ps at global route).
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($cts_group_span * $dbu)}]
  set buffer_master [[ord::get_db] findMaster $cts_group_buffer]
  proc groups {sinks span} {
    set xs {}; set ys {}
    foreach sink $sinks { lappend xs [lindex $sink 1]; lappend ys [lindex $sink 2] }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || $width + $height <= $span} {
      return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $span] [groups [lrange $sorted $half end] $span]]
  }
  set added 0
  foreach net [$block getNets] {
    set matched 0
    foreach pattern $cts_rebuffer_pattern {
      if {[string match $pattern [$net getName]]} { set matched 1 }
    }
    if {!$matched} continue
    set sinks {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [list $iterm $x $y]
      } elseif {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2 || $driver eq ""} continue
    set parts [groups $sinks $span]
    if {[llength $parts] == 1 && [llength [groups [concat $sinks [list $driver]] $span]] == 1} continue
    foreach part $parts {
      set x 0; set y 0
      foreach sink $part { incr x [lindex $sink 1]; incr y [lindex $sink 2] }
      set name "clk_group_$added"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set leaf [odb::dbNet_create $block "${name}_net"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  global_connect
  puts "clock group buffers: $added"

  # Repeaters on the long nets of the tree above the leaves, when the
  # settings give cts_hop_um and cts_hop_buffer: each load of such a net
  # more than cts_hop_um from its driver gets a chain of repeaters, so that
  # no stretch is longer. A trial on the 12 um MAC-edge strip (run 35, Read
  # path record) put 34 on 504 nets; the slice's settings leave it off.
  if {[info exists cts_hop_um]} {
    source flow/split_nets.tcl
    set keep_out {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]]
      }
    }
    set ::split_buffers {}
    set ::split_repeaters 0
    set upper_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set loads {}
      set upper 1
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
          set driver $it
        } elseif {[$it isInputSignal]} {
          set m [[$it getInst] getMaster]
          if {[$m isBlock] || [string match *DFF* [$m getName]] || [string match SDF* [$m getName]]} { set upper 0 }
          lappend loads $it
        }
      }
      if {$driver eq "" || !$upper} continue
      lappend upper_nets [list $net $driver $loads]
    }
    set hops 0
    foreach item $upper_nets {
      lassign $item net driver loads
      lassign [$driver getAvgXY] - dx dy
      foreach it $loads {
        lassign [$it getAvgXY] - lx ly
        set d [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
        if {$d <= $cts_hop_um} continue
        set pin [get_pins "[[$it getInst] getName]/[[$it getMTerm] getName]"]
        repeat_hop $pin [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]] \
          [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] $cts_hop_um $cts_hop_buffer clk_hop_[incr hops]_ $keep_out
      }
    }
    foreach name $::split_buffers {
      set inst [$block findInst $name]
      foreach it [$inst getITerms] {
        set n [$it getNet]
        if {$n ne "NULL" && ![$n isSpecial]} { $n setSigType CLOCK }
      }
    }
    puts "clock hop repeaters: $::split_repeaters on [llength $upper_nets] upper nets"
  }

  if {[info exists cts_place_first] && $cts_place_first} {
    source flow/clock_place.tcl
    if {[info exists cts_relocate_um]} {
      relocate_clock_buffers $block $cts_relocate_um
    }
    set clock_buffers [place_clock_buffers_first $block $place_pad]
  }
  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement
  if {[info exists clock_buffers]} {
    release_clock_buffers $clock_buffers
  }
  check_placement -verbose
  estimate_parasitics -placement
  report_clock_skew
  write_db $results/4_1_tree.odb
  exit
}

# Port delays count from the built tree's mean arrival, which the SDC read
# with the tree-built flag finds
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "before repair:\n[corner_summary]"

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_clock_min_period
puts [corner_summary]

write_db $results/4_cts.odb
