set database $::env(VIEWS_DB)
set lef_file $::env(VIEWS_LEF)

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

proc microns { dbu } {
  return [format %.3f [expr { double($dbu) / $::units }]]
}

proc rect_line { x0 y0 x1 y1 } {
  return "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# OUTLINE
# The die is an L, the bounding rectangle less its north-east notch, given as six corners.
set xs {}
set ys {}
set points [[$block getDieAreaPolygon] getPoints]
for { set index 0 } { $index < [$points size] } { incr index } {
  lappend xs [[$points get $index] getX]
  lappend ys [[$points get $index] getY]
}
set corners [lsort -unique [lmap x $xs y $ys { list $x $y }]]
if { [llength $corners] != 6 } {
  error "the die has [llength $corners] corners, not the six of an L"
}
set x0 [tcl::mathfunc::min {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set x1 [tcl::mathfunc::max {*}$xs]
set y1 [tcl::mathfunc::max {*}$ys]
if { $x0 != 0 || $y0 != 0 } {
  error "the die does not start at the origin"
}
set notch_x $x0
set notch_y $y0
foreach x $xs y $ys {
  if { $y == $y1 && $x > $notch_x } {
    set notch_x $x
  }
  if { $x == $x1 && $y > $notch_y } {
    set notch_y $y
  }
}
if { $notch_x <= $x0 || $notch_x >= $x1 || $notch_y <= $y0 || $notch_y >= $y1 } {
  error "the die is not an L with its notch at the north-east"
}

# The south arm spans the full width, the west leg the rest of the height.
set leg_rects [list [list $x0 $y0 $x1 $notch_y] [list $x0 $notch_y $notch_x $y1]]

# LAYERS IN USE
# Routing layers that carry the block's own metal: cell and macro geometry, the supply grid and
# the signal wires. The notch obstructions of the floorplan do not count.
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [info exists seen([$master getName])] } {
    continue
  }
  set seen([$master getName]) 1
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach box [$master getObstructions] {
    dict set used [[$box getTechLayer] getName] 1
  }
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers [$layer getName]
  }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        dict set used [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set obstructed {}
foreach layer $routing_layers {
  if { [dict exists $used $layer] } {
    lappend obstructed $layer
  }
}
if { $obstructed eq {} } {
  error "no routing layer carries metal of the block"
}

# SIGNAL PINS
set signal_pins {}
set supply_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    dict set supply_nets [$net getName] [$net getSigType]
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [llength $boxes] != 1 } {
    error "port [$bterm getName] has [llength $boxes] pin shapes, not one"
  }
  set use [expr { [$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL" }]
  lappend signal_pins [list [$bterm getName] [$bterm getIoType] $use [lindex $boxes 0]]
}

# SUPPLY PINS
# The straps on the grid's top layer (M9). The grid's stubs on lower layers at the die edge are
# no pins.
set top_level 0
foreach name [dict keys $supply_nets] {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        set top_level [expr { max($top_level, [[$box getTechLayer] getRoutingLevel]) }]
      }
    }
  }
}
if { $top_level == 0 } {
  error "the block has no supply grid"
}
set top_layer [[$tech findRoutingLayer $top_level] getName]
set supply_pins {}
foreach name [lsort [dict keys $supply_nets]] {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $top_layer } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { $straps eq {} } {
    error "supply net $name has no strap on $top_layer"
  }
  set use [expr { [dict get $supply_nets $name] eq "POWER" ? "POWER" : "GROUND" }]
  lappend supply_pins [list $name $use [lsort -integer -index 0 [lsort -integer -index 1 $straps]]]
}

# LEF
set lines {}
lappend lines "# Generated by flow/views/write_lef.tcl from the routed database ([file tail $database]); do not edit"
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" ""
lappend lines "MACRO [$block getName]"
lappend lines "  CLASS BLOCK ;"
lappend lines "  ORIGIN 0 0 ;"
lappend lines "  FOREIGN [$block getName] 0 0 ;"
lappend lines "  SIZE [microns [expr { $x1 - $x0 }]] BY [microns [expr { $y1 - $y0 }]] ;"

foreach pin [lsort -dictionary -index 0 $signal_pins] {
  lassign $pin name direction use box
  lassign $box layer bx0 by0 bx1 by1
  lappend lines "  PIN $name"
  lappend lines "    DIRECTION $direction ;"
  lappend lines "    USE $use ;"
  lappend lines "    PORT"
  lappend lines "      LAYER $layer ;"
  lappend lines [rect_line $bx0 $by0 $bx1 $by1]
  lappend lines "    END"
  lappend lines "  END $name"
}

foreach pin $supply_pins {
  lassign $pin name use straps
  lappend lines "  PIN $name"
  lappend lines "    DIRECTION INOUT ;"
  lappend lines "    USE $use ;"
  lappend lines "    PORT"
  lappend lines "      LAYER $top_layer ;"
  foreach strap $straps {
    lappend lines [rect_line {*}$strap]
  }
  lappend lines "    END"
  lappend lines "  END $name"
}

# Pins on the L's edges are reached from outside, so the obstruction can cover them. The notch
# stays free for the context data banks.
lappend lines "  OBS"
foreach layer $obstructed {
  lappend lines "    LAYER $layer ;"
  foreach rect $leg_rects {
    lappend lines [rect_line {*}$rect]
  }
}
lappend lines "  END"
lappend lines "END [$block getName]" "" "END LIBRARY"

file mkdir [file dirname $lef_file]
set channel [open $lef_file.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $lef_file.tmp $lef_file

puts "LEF $lef_file: [llength $signal_pins] signal pins, [llength $supply_pins] supply pins, outline\
[microns $x1] x [microns $y1] um less a notch from ([microns $notch_x], [microns $notch_y]),\
obstructions on $obstructed"
