# LEF abstract of the port slice from its floorplan or placed database
source $::env(FLOW_CONFIG)
source flow/abstract.tcl
read_db $::env(SLICE_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Pin shapes, signal pins from the block terminals and supply pins from the
# straps on the reserved layer, which the top reaches from M7
set shapes {}
set supply_layer [$tech findLayer $reserved_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $supply_layer} continue
        dict lappend shapes $name [list $reserved_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Obstructions on every layer that the slice routes on, and on the reserved
# layer between its tracks
write_abstract $::env(OUT) $block $shapes [concat $abstract_obs_layers $reserved_layer] $reserved_layer
