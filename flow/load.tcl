# Libraries, database and constraints for an OpenROAD stage

source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Up to placement the stages time SS alone. Later stages name their corners,
# SS for setup and FF for hold in one session. The SRAM has only its typical
# view, so every corner reads that one.
set corner_libs [dict create ss $lib_slow tt $lib_typical ff $lib_fast]
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $corner_libs $corner] $macro_lib] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $lib_slow $macro_lib] {
    read_liberty $lib
  }
}
read_db $results/$input_db

# Once the tree is built, the port delays count from the registers' mean
# arrival, which the SDC finds when this flag is set
if {[info exists clock_tree_built]} {
  set ::clock_tree_built $clock_tree_built
}
if {![info exists sdc_file]} {
  set sdc_file $sdc_func
}

# The port budgets count from the register nearest the mean clock arrival
# at every corner, which the SDC picks as it is read. On a routed database
# that is only right once the parasitics are in: read without them, the
# register picked at SS sat 73 ps after the mean at FF, and the flow read
# +65 ps of hold at an input where sign-off read -4.4 ps. Stages that read
# a SPEF set parasitics_first, read it, and then call read_constraints.
proc read_constraints {} {
  tee -variable ::sdc_messages "read_sdc $::sdc_file"
}
if {![info exists parasitics_first] || !$parasitics_first} {
  read_constraints
}

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Worst setup slack, setup TNS and worst hold slack at each corner (ps)
proc corner_summary {} {
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend lines [format "%s setup %.1f tns %.1f hold %.1f" [string toupper $corner] $setup $tns $hold]
  }
  return [join $lines "\n"]
}
