# Spoils a placed database three ways for check_floorplan.py: one macro mirrored about the
# x axis, one cell in the notch and one lookup pin moved to the west edge.
read_db $::env(FLOORPLAN_GOOD)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    $inst setLocation [expr { [[$block getBBox] xMax] - 20000 }] [expr { [[$block getBBox] yMax] - 20000 }]
    break
  }
}

place_pin -pin_name lookup_valid -layer M4 -location {0.096 60.012} -pin_size {0.192 0.024}

write_db $::env(FLOORPLAN_BAD)
