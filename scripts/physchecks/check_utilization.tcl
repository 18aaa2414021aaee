#!/bin/sh
# Runs itself in OpenROAD, with its options in the environment. \
exec env PHYSCHECKS_ARGS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] common.tcl]

# Starting utilization, from the specification's targets
set requirement_pct 53.0
set requirement_source "the specification's starting utilization"

# Corners of a rectilinear polygon, without repeated or collinear points
proc corners { polygon } {
  set points {}
  set vector [$polygon getPoints]
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    set xy [list [$point getX] [$point getY]]
    if { [llength $points] == 0 || $xy ne [lindex $points end] } {
      lappend points $xy
    }
  }
  if { [llength $points] > 1 && [lindex $points 0] eq [lindex $points end] } {
    set points [lrange $points 0 end-1]
  }
  set kept {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points [expr { ($index + $count - 1) % $count }]] xa ya
    lassign [lindex $points $index] x y
    lassign [lindex $points [expr { ($index + 1) % $count }]] xb yb
    if { !(($xa == $x && $x == $xb) || ($ya == $y && $y == $yb)) } {
      lappend kept [list $x $y]
    }
  }
  return $kept
}

# Shoelace area, in database units squared
proc polygon_area { points } {
  set twice 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] xa ya
    lassign [lindex $points [expr { ($index + 1) % $count }]] xb yb
    set twice [expr { $twice + wide($xa) * $yb - wide($xb) * $ya }]
  }
  return [expr { abs($twice) / 2.0 }]
}

# AREAS BY KIND
# Taps, fillers and decaps (LEF class CORE SPACER) are physical cells and are left out. Returns
# each kind's instance count or its area in um2.
proc kind_counts { block what } {
  set micron2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  foreach kind {cells macros taps fillers} {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { [$master isBlock] } {
      set kind macros
    } elseif { $type eq "CORE_WELLTAP" } {
      set kind taps
    } elseif { $type eq "CORE_SPACER" || [string match ENDCAP* $type] } {
      set kind fillers
    } elseif { [string match CORE* $type] } {
      set kind cells
    } else {
      error "instance [$inst getName] has a master of class $type"
    }
    incr count($kind)
    set area($kind) [expr { $area($kind) + [$master getWidth] * double([$master getHeight]) / $micron2 }]
  }
  return [array get $what]
}

# Cells and macros of another database, read beside the checked one
proc used_area { path } {
  set database [odb::dbDatabase_create]
  odb::read_db $database [physchecks::need_file $path database]
  array set area [kind_counts [[$database getChip] getBlock] area]
  odb::dbDatabase_destroy $database
  return [expr { $area(cells) + $area(macros) }]
}

physchecks::run utilization {
  # An ECO's database has no placed stage of its own: -released_placed and -released_final name
  # the released placed and final databases, and the figure is the released placed one with the
  # change's cell area (the ECO's final cells less the released final ones) added.
  set options [physchecks::arguments [list db $physchecks::final_results/6_final.odb limit "" \
    released_placed "" released_final ""]]
  set database [physchecks::need_file [dict get $options db] database]
  if { [dict get $options limit] eq "" } {
    set limit_pct $requirement_pct
    set limit_source $requirement_source
  } else {
    set limit_pct [expr { double([dict get $options limit]) }]
    set limit_source "given on the command line in place of the [format %.1f $requirement_pct]% of the $requirement_source"
  }

  read_db $database
  set block [ord::get_db_block]
  set micron2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]

  # CORE OUTLINE
  # The core must be the L: six corners, the notch at the north-east. A rectangle or any other
  # outline is not the floorplan this figure is defined on.
  set points [corners [$block getCoreAreaPolygon]]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
             [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set box_area [expr { ([lindex $box 2] - [lindex $box 0]) * double([lindex $box 3] - [lindex $box 1]) / $micron2 }]
  set core_area [expr { [polygon_area $points] / $micron2 }]
  set outer_corner [list [lindex $box 2] [lindex $box 3]]
  set is_l [expr { [llength $points] == 6 && $outer_corner ni $points }]

  # AREAS BY KIND
  array set count [kind_counts $block count]
  array set area [kind_counts $block area]
  set used [expr { $area(cells) + $area(macros) }]
  set eco [expr { [dict get $options released_placed] ne "" || [dict get $options released_final] ne "" }]
  if { $eco } {
    set placed [used_area [dict get $options released_placed]]
    set released [used_area [dict get $options released_final]]
    set change [expr { $used - $released }]
    set utilization_pct [expr { 100.0 * ($placed + $change) / $core_area }]
    puts [format "ECO form: released placed %.1f um2, change %+.1f um2 (final %.1f um2 against the released final %.1f um2)" \
      $placed $change $used $released]
  } else {
    set utilization_pct [expr { 100.0 * $used / $core_area }]
  }
  puts "Utilization of the L in $database"
  puts [format "  %-34s %10.1f um2 (bounding box %.1f um2)" "core outline, [llength $points] corners" $core_area $box_area]
  puts [format "  %-34s %10.1f um2 (%d instances)" "standard cells" $area(cells) $count(cells)]
  puts [format "  %-34s %10.1f um2 (%d instances)" "macros" $area(macros) $count(macros)]
  puts [format "  %-34s %10.1f um2 (%d instances)" "left out: taps" $area(taps) $count(taps)]
  puts [format "  %-34s %10.1f um2 (%d instances)" "left out: fillers, decaps, end caps" $area(fillers) $count(fillers)]
  puts [format "  %-34s %9.1f%%" "cells, taps, macros over the L" [expr { 100.0 * ($used + $area(taps)) / $core_area }]]
  puts [format "  %-34s %9.1f%%" "cells, taps, macros over the box" [expr { 100.0 * ($used + $area(taps)) / $box_area }]]
  if { $count(cells) == 0 || $count(macros) == 0 } {
    error "the database holds $count(cells) standard cells and $count(macros) macros"
  }

  if { !$is_l } {
    set shape [expr { [llength $points] == 4 ? "a rectangle" : "a polygon of [llength $points] corners" }]
    physchecks::result utilization 0 [format "the core is %s, not the L with its notch at the north-east, so %.1f%% over it is not the utilization of the L" \
      $shape $utilization_pct]
    return
  }
  set ok [expr { $utilization_pct <= $limit_pct }]
  set form [expr { $eco ? "the released placed figure with the change's cells, " : "" }]
  physchecks::result utilization $ok [format "%.1f%% of the core L (%sstandard cells without taps and fillers, and macros), limit %.1f%% (%s)" \
    $utilization_pct $form $limit_pct $limit_source]
}
