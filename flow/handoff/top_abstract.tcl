# LEF abstract of the routed top for the chip

source $::env(FLOW_CONFIG)
source flow/abstract.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The top routes signals up to M7 and power on M8 and M9, and its supply
# pins are the M9 straps
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Pin shapes by pin and layer
set shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

write_abstract $::env(OUT) $block $shapes $obstruction_layers $reserved_layer
