namespace eval eco1 {
  variable snapshots
  variable access_misses {{u_timer_tree.g_slot\[40\].due_q$_DFF_P_/SE}}
  variable fill_pattern {^(FILLER|DECAP)}
  # Target density of the new cells' global placement: the released flow's PLACE_DENSITY
  variable density 0.62
  # Repair margins before routing, in ps: the released flow's SETUP_SLACK_MARGIN,
  # HOLD_SLACK_MARGIN and SLEW_MARGIN (percent)
  variable setup_margin 20
  variable hold_margin 15
  variable slew_margin 20
  # Names of the patch's cells and of the repair's, filled in by the apply script
  variable new_names [dict create]
  # Released cells that the repair resized in place: fill must not go back under their new width
  variable resized_in_place {}
  # The released extraction without the changed nets, and the changed nets, from the apply script
  variable released_spef ""
  # Names of the fill that goes in beside new cells
  variable fill_prefix ECO1_FILL_
  variable estimated_nets {}
  # Scale of the placement estimate's wire resistance and capacitance on the changed nets. On the
  # first routed ECO, its changed nets estimated at 1.0 gave a worst setup slack of -63.8 ps
  # (TNS -0.59 ns), at 1.25 -137.0 ps (-3.42 ns), at 1.5 -211.0 ps (-13.0 ns), with every other
  # net on its extraction; the extraction of all gave -155.3 ps (-3.31 ns).
  variable wire_scale 1.3
}

set_thread_count $::env(ECO1_THREADS)

proc eco1::time_step { name script } {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "ECO1 time %s: %.1f s" $name [expr { ([clock milliseconds] - $start) / 1000.0 }]]
}

proc eco1::centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco1::global_connect { } {
  ::global_connect
}

# SNAPSHOTS
# Each instance's master, place and orientation, and each signal net's wire as its length and
# shape count. A net whose wire changed in either counts as rerouted.
proc eco1::snapshot { tag } {
  variable snapshots
  set block [ord::get_db_block]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      dict set nets [$net getName] {}
    } else {
      dict set nets [$net getName] [list [$wire length] [$wire count]]
    }
  }
  set snapshots($tag) [list $instances $nets]
}

proc eco1::snapshot_save { tag path } {
  variable snapshots
  set channel [open $path w]
  puts $channel $snapshots($tag)
  close $channel
}

proc eco1::snapshot_load { tag path } {
  variable snapshots
  set channel [open $path]
  set snapshots($tag) [string trim [read $channel]]
  close $channel
}

proc eco1::compare { before after path } {
  variable snapshots
  variable fill_pattern
  lassign $snapshots($before) old_instances old_nets
  lassign $snapshots($after) new_instances new_nets
  set counts [dict create]
  set channel [open $path w]
  foreach kind {added removed moved resized fill_added fill_removed rerouted new_net removed_net} {
    dict set counts $kind 0
  }
  dict for {name entry} $old_instances {
    set fill [regexp $fill_pattern [lindex $entry 0]]
    if { ![dict exists $new_instances $name] } {
      set kind [expr { $fill ? "fill_removed" : "removed" }]
    } elseif { [lrange [dict get $new_instances $name] 1 end] ne [lrange $entry 1 end] } {
      set kind moved
    } elseif { [lindex [dict get $new_instances $name] 0] ne [lindex $entry 0] } {
      set kind resized
    } else {
      continue
    }
    dict incr counts $kind
    puts $channel "$kind $name [lindex $entry 0]"
  }
  dict for {name entry} $new_instances {
    if { ![dict exists $old_instances $name] } {
      set kind [expr { [regexp $fill_pattern [lindex $entry 0]] ? "fill_added" : "added" }]
      dict incr counts $kind
      puts $channel "$kind $name [lindex $entry 0]"
    }
  }
  dict for {name wire} $old_nets {
    if { ![dict exists $new_nets $name] } {
      dict incr counts removed_net
      puts $channel "removed_net $name"
    } elseif { [dict get $new_nets $name] ne $wire } {
      dict incr counts rerouted
      puts $channel "rerouted $name"
    }
  }
  dict for {name wire} $new_nets {
    if { ![dict exists $old_nets $name] } {
      dict incr counts new_net
      puts $channel "new_net $name"
    }
  }
  close $channel
  puts "ECO1 changes $before -> $after: [join [lmap {kind count} $counts { list $kind $count }] {, }]"
  return $counts
}

# PLACEMENT
# Every fill cell is taken out and every other instance fixed, the new cells are legalized into
# free sites, and the fill that overlaps no new cell is put back as it was. Gaps next to new
# cells get new fill.
proc eco1::place_new { new_instances } {
  set fills [eco1::take_out_fill]

  # Seeded at the mean of their neighbours, the new cells legalized into one packed cluster in
  # the nearest free area (5 um bins at 100% of their area), which the detailed router could not
  # route under the released wires (34,334 violations after four iterations). The global placer
  # spreads them first, to the released flow's placement density, with every released cell fixed
  # (FIRM) as an obstacle; the fullest 5 um bin then holds 65%.
  eco1::with_released_fixed $new_instances {
    global_placement -skip_initial_place -density $::eco1::density -skip_io
    detailed_placement
  }
  return $fills
}


# Takes every fill cell out and returns each one's name, master, place, orientation and status
proc eco1::take_out_fill { } {
  variable fill_pattern
  set fills {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [regexp $fill_pattern [$master getName]] } {
      lappend fills [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $fills
}

# Both repair corners, as the released flow's repair reads them
proc eco1::read_corners { } {
  define_corners slow fast
  foreach {corner list} [list slow $::env(ECO1_SLOW_LIBS) fast $::env(ECO1_FAST_LIBS)] {
    set channel [open $list]
    foreach file [split [string trim [read $channel]]] {
      read_liberty -corner $corner $file
    }
    close $channel
  }
}

# Runs a script with every instance but the given ones FIRM, so that the placers move only those,
# and gives the others their own status back.
proc eco1::with_released_fixed { movable script } {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $movable {
    dict set new [$inst getName] 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if { ![dict exists $new [$inst getName]] } {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus FIRM
    }
  }
  uplevel 1 $script
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# TIMING REPAIR
# The patch's cells come from a synthesis that never saw their places, and they hang new loads
# on released nets: on the first routed result, 1,536 endpoints missed setup at SS by up to
# 556 ps (released drivers with 26 new loads at 260 ps slew, long wires to the new cells). So
# before routing, with placement parasitics, the resizer repairs slew, capacitance and fanout,
# then setup and hold, with the released flow's margins before routing.
# Its reach is the change: every net without a new cell's pin is dont-touch, released buffers
# stay, and no pin swaps or gate clones. A released cell may be resized where the new cell fits in its own place beside
# its released neighbours (it keeps its origin); otherwise it gets its old master back. Instances
# dont-touch would also bar buffers in front of their inputs (RSZ-3006), so they are not.
# Returns the names of the instances that the repair added, and adds every net of a released
# cell whose master or connections changed to the touched nets.
proc eco1::repair { sdc touched_var } {
  upvar 1 $touched_var touched
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco1::connections $inst]
  }
  set held {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] } {
      continue
    }
    set free 0
    foreach iterm [$net getITerms] {
      if { [dict exists $::eco1::new_names [[$iterm getInst] getName]] } {
        set free 1
        break
      }
    }
    if { !$free } {
      $net setDoNotTouch 1
      lappend held [$net getName]
    }
  }
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  eco1::scale_wire_rc
  set_propagated_clock [all_clocks]
  set_dont_use $::env(ECO1_DONT_USE)
  # The first version estimated every net from placement: the routed result then missed setup by
  # about 100 ps more than that estimate. Now the released nets that the change leaves as they
  # are keep their released extraction, and only the changed nets (a pin gained or lost, or a
  # new cell's pin) and the repair's own nets are estimated, with the wire's resistance and
  # capacitance scaled by eco1::wire_scale. The estimator needs one whole estimate before it
  # takes single nets (without, it stopped with signal 11), and the timer its delays cleared.
  estimate_parasitics -placement
  eco1::report_timing "repair, before, every net estimated"
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco1::released_spef
  }
  est::set_parasitics_src placement
  foreach name $::eco1::estimated_nets {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if { [llength $net] != 1 } {
      utl::error FLW 949 "The timer has no net $name to estimate"
    }
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
  eco1::report_timing "repair, before, [llength $::eco1::estimated_nets] changed nets estimated"

  # Where a released cell may grow: its row's released cells, as placed before the repair
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if { ![dict exists $::eco1::new_names [$inst getName]] } {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }

  repair_design -slew_margin $::eco1::slew_margin -verbose
  # The first version gave a released cell that the repair had grown beyond its room its old
  # master back after the repair, and never timed the result: on the routed result the worst path
  # ran through three such drivers (an OR2x2 with 31 loads at 250 ps of slew). So each pass ends
  # by giving those cells their old master back and holding them (dont-touch: no sizing, while
  # their output nets may still be buffered), and the next pass repairs around them, until a
  # pass reverts none.
  set held_cells {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    # Pin swaps and gate clones connect a released cell's pins to other nets, where a held net
    # stops the resizer (ODB-0373).
    repair_timing -setup -setup_margin $::eco1::setup_margin -skip_buffer_removal -skip_pin_swap \
      -skip_gate_cloning -verbose
    repair_timing -hold -hold_margin $::eco1::hold_margin -setup_margin $::eco1::setup_margin \
      -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
    set reverted [eco1::revert_oversized $before $occupied]
    set count [llength $reverted]
    foreach inst $reverted {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
    eco1::report_timing "repair, pass $pass, $count released cells given their old master back"
    if { $count == 0 } {
      break
    }
  }
  # HOLD ON RELEASED NETS
  # New flops on released clock leaves clock those leaves' flops later, so a released path can
  # miss hold at its capture register (the first try of this version: u_timer_tree.port_data[39],
  # -4.3 ps at FF), where the repair may not go. The net at such an endpoint is freed and
  # routed again with a hold buffer.
  set freed 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set net [sta::sta_to_db_net [get_nets -of_objects [$path_end pin]]]
    if { $net ne "NULL" && [$net isDoNotTouch] && [lsearch -exact $held [$net getName]] >= 0 } {
      $net setDoNotTouch 0
      dict set touched [$net getName] 1
      incr freed
    }
  }
  if { $freed > 0 } {
    repair_timing -hold -hold_margin $::eco1::hold_margin -setup_margin $::eco1::setup_margin \
      -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  }
  eco1::report_timing "repair, hold on $freed released nets at missing endpoints"

  # LEGAL PLACES
  # The repair's cells stand where the resizer put them; legalized, some move several um and the
  # first try of this version lost 21 ps of setup to that (+1.5 ps in the repair, -19.5 ps on the
  # placed database). So the new cells are legalized here and the repair runs once more.
  set movable {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] || [dict exists $::eco1::new_names [$inst getName]] } {
      lappend movable $inst
    }
  }
  eco1::with_released_fixed $movable {
    detailed_placement
  }
  eco1::report_timing "repair, legalized"
  repair_timing -setup -setup_margin $::eco1::setup_margin -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $::eco1::hold_margin -setup_margin $::eco1::setup_margin \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  set count [llength [eco1::revert_oversized $before $occupied]]
  eco1::report_timing "repair, after ($count released cells given their old master back in the last pass)"
  foreach name $held {
    [$block findNet $name] setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  puts "ECO1 repair: [llength [lsort -unique $held_cells]] released cells held at their own master"

  # Released cells: sized in place where they fit, and their nets routed again where the
  # master's pins or the connections changed.
  set kept 0
  set reverted 0
  set rewired 0
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      lappend added $name
      continue
    }
    if { [dict exists $::eco1::new_names $name] } {
      continue
    }
    set old [dict get $before $name]
    set now [eco1::connections $inst]
    if { $now eq $old } {
      continue
    }
    set old_master [lindex $old 0]
    if { [lindex $now 0] ne $old_master } {
      if { [eco1::fits $inst $occupied] } {
        lappend ::eco1::resized_in_place $name
        incr kept
      } else {
        $inst swapMaster [eco1::master $old_master]
        incr reverted
      }
    }
    set now [eco1::connections $inst]
    if { [lrange $now 1 end] eq [lrange $old 1 end]
         && [regsub {_ASAP7_75t_[A-Z]+$} [lindex $now 0] {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $old_master {}] } {
      # A threshold-voltage twin has the same outline and pins: the wires stay.
      continue
    }
    foreach entry [concat [lrange $old 1 end] [lrange $now 1 end]] {
      if { [lindex $entry 1] ne "" } {
        dict set touched [lindex $entry 1] 1
      }
    }
    incr rewired
  }
  foreach name [dict keys $before] {
    if { ![dict exists $::eco1::new_names $name] && [$block findInst $name] eq "NULL" } {
      utl::error FLW 946 "The repair removed released cell $name"
    }
  }
  puts "ECO1 repair: [llength $added] cells added; released cells with nets to reroute: $rewired;\
    $kept resized in place, $reverted given their old master back for want of room"
  return $added
}

# The platform's signal wire resistance and capacitance for the estimate, scaled
proc eco1::scale_wire_rc { } {
  variable wire_scale
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text - resistance capacitance] } {
    utl::error FLW 950 "No signal wire RC in the platform's setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr { $resistance * $wire_scale }] -capacitance [expr { $capacitance * $wire_scale }]
  puts "ECO1 estimate: signal wire resistance and capacitance at $wire_scale of the platform's ($resistance, $capacitance)"
}

# Released cells that the repair grew beyond their room get their old master back; returns them.
proc eco1::revert_oversized { before occupied } {
  set reverted {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $::eco1::new_names $name] || ![dict exists $before $name] } {
      continue
    }
    set old_master [lindex [dict get $before $name] 0]
    if { [[$inst getMaster] getName] ne $old_master && ![eco1::fits $inst $occupied] } {
      replace_cell [eco1::sta_cell $name] [lindex [get_lib_cells */$old_master] 0]
      lappend reverted $inst
    }
  }
  return $reverted
}

# Whether a released cell, resized with its origin kept, overlaps none of its row's other released
# cells and stays in the core
proc eco1::fits { inst occupied } {
  set box [$inst getBBox]
  if { [$box xMax] > [[[ord::get_db_block] getCoreArea] xMax] } {
    return 0
  }
  foreach span [expr { [dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {} }] {
    lassign $span x0 x1 other
    if { $other ne [$inst getName] && [$box xMin] < $x1 && [$box xMax] > $x0 } {
      return 0
    }
  }
  return 1
}

# The timer's cell of a database instance
proc eco1::sta_cell { name } {
  foreach form [list $name [eco1::db_name $name]] {
    set cell [get_cells -quiet $form]
    if { [llength $cell] == 1 } {
      return $cell
    }
  }
  utl::error FLW 951 "The timer has no cell $name"
}

# Master and pin-to-net list of an instance
proc eco1::connections { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [list [[$iterm getMTerm] getName] [expr { $net eq "NULL" ? "" : [$net getName] }]]
  }
  return [list [[$inst getMaster] getName] {*}$pins]
}

proc eco1::report_timing { tag } {
  puts "ECO1 $tag: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  report_tns -digits 1
}

# Fills every empty site of every row, widest fill cell first, and returns the number of gaps.
proc eco1::fill_gaps { } {
  variable fill_pattern
  set block [ord::get_db_block]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp $fill_pattern [$master getName]] && [string match *_R [$master getName]] } {
        lappend masters [list $master [$master getWidth]]
      }
    }
  }
  set masters [lsort -integer -decreasing -index 1 $masters]
  # Rows between macros are several rows at one height, so each row is taken on its own.
  set rows {}
  set heights [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    dict set heights [$box yMin] 1
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [dict exists $heights [$box yMin]] && [$box getDY] <= 270 } {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    dict for {y -} $heights {
      if { $y >= [$box yMin] && $y < [$box yMax] } {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set gaps 0
  set added 0
  set serial 0
  foreach row $rows {
    lassign $row y x0 x1 orient
    set spans {}
    foreach span [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }] {
      if { [lindex $span 1] > $x0 && [lindex $span 0] < $x1 } {
        lappend spans $span
      }
    }
    set spans [lsort -integer -index 0 $spans]
    lappend spans [list $x1 $x1]
    set start $x0
    foreach span $spans {
      set gap_end [expr { min([lindex $span 0], $x1) }]
      if { $start < $gap_end } {
        incr gaps
      }
      while { $start < $gap_end } {
        set chosen {}
        foreach entry $masters {
          if { $start + [lindex $entry 1] <= $gap_end } {
            set chosen $entry
            break
          }
        }
        if { $chosen eq {} } {
          utl::error FLW 948 "No fill cell fits a gap of [expr { $gap_end - $start }] at $start $y"
        }
        while { [$block findInst "ECO1_GAP_FILL_$serial"] ne "NULL" } {
          incr serial
        }
        set inst [odb::dbInst_create $block [lindex $chosen 0] "ECO1_GAP_FILL_$serial"]
        $inst setOrient $orient
        $inst setLocation $start $y
        $inst setPlacementStatus PLACED
        incr added
        set start [expr { $start + [lindex $chosen 1] }]
      }
      set start [expr { max($start, [lindex $span 1]) }]
    }
  }
  puts "ECO1 fill: $gaps empty gaps in the rows, $added fill cells put in them"
  return $gaps
}

# FILL
# The fill taken out by eco1::place_new goes back with its own name and place where it overlaps
# no new cell. The placer's own fill command reads its grid from before the fill went back, so
# the gaps beside new cells are filled here, widest fill cell first.
proc eco1::refill { fills new_instances } {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst $new_instances {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set masters [lsort -unique [lmap fill $fills { lindex $fill 1 }]]
  set masters [lsort -integer -decreasing -index 1 [lmap master $masters { list $master [$master getWidth] }]]
  set kept 0
  set added 0
  foreach fill $fills {
    lassign $fill name master x y orient status
    set x1 [expr { $x + [$master getWidth] }]
    set covers {}
    if { [dict exists $spans $y] } {
      foreach span [dict get $spans $y] {
        if { $x < [lindex $span 1] && $x1 > [lindex $span 0] } {
          lappend covers $span
        }
      }
    }
    if { [llength $covers] == 0 } {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr kept
      continue
    }
    set start $x
    foreach span [concat [lsort -integer -index 0 $covers] [list [list $x1 $x1]]] {
      set gap_end [expr { min([lindex $span 0], $x1) }]
      while { $start < $gap_end } {
        foreach entry $masters {
          lassign $entry fill_master width
          if { $start + $width <= $gap_end } {
            break
          }
        }
        if { $start + $width > $gap_end } {
          utl::error FLW 945 "No fill cell fits a gap of [expr { $gap_end - $start }] at $start $y"
        }
        set inst [odb::dbInst_create $block $fill_master "${::eco1::fill_prefix}$added"]
        $inst setOrient $orient
        $inst setLocation $start $y
        $inst setPlacementStatus $status
        incr added
        set start [expr { $start + $width }]
      }
      set start [expr { max($start, [lindex $span 1]) }]
    }
  }
  puts "ECO1 fill: [llength $fills] cells, [expr { [llength $fills] - $kept }] removed under new cells,\
    $added added beside them"
  eco1::global_connect
}

# ROUTING
# Adds the signal nets of the given instances to the touched nets
proc eco1::touch_nets_of { insts touched_var } {
  upvar 1 $touched_var touched
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}

# The touched nets that still exist lose their wires and are listed in the given file; returns
# their count.
proc eco1::take_out_wires { touched_var path } {
  upvar 1 $touched_var touched
  set block [ord::get_db_block]
  set channel [open $path w]
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      dict unset touched $name
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts $channel $name
  }
  close $channel
  return [dict size $touched]
}

# An incremental route can stop on a pin of an untouched net that has no access point
# (DRT-1231). The error's text names only its number, so the pins come from the session's log:
# their nets lose their wires too and the route starts again.
proc eco1::detailed_route { report } {
  set block [ord::get_db_block]
  set done {}
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    if { ![catch { ::detailed_route -output_drc $report -verbose 1 } message] } {
      return
    }
    if { $message ne "DRT-1231" } {
      error $message
    }
    set channel [open $::env(ECO1_LOG)]
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+} [read $channel]]]
    close $channel
    set new 0
    foreach entry $pins {
      set pin [lindex $entry end]
      if { $pin in $done } {
        continue
      }
      lappend done $pin
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
      puts "ECO1 route: attempt $attempt stopped at $pin, net [$net getName] loses its wire"
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr new
    }
    if { $new == 0 } {
      error "DRT-1231 with no new pin in $::env(ECO1_LOG)"
    }
  }
  error "detailed route stopped six times"
}

# Nets whose pins lack an access point in an incremental route of the released database (seen
# in the trial and the patch alike), so they are routed again from the start
proc eco1::known_access_misses { } {
  set block [ord::get_db_block]
  set names {}
  foreach pin $::eco1::access_misses {
    lassign [split $pin /] name term
    set net [[[$block findInst $name] findITerm $term] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
  }
  return $names
}

# NAMES
# Netlists print a database name with escaped brackets as an escaped identifier, so a name read
# from one may stand for either form.
proc eco1::db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco1::find_inst { name } {
  set block [ord::get_db_block]
  foreach candidate [list [eco1::db_name $name] $name] {
    set inst [$block findInst $candidate]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  utl::error FLW 941 "No instance $name"
}

proc eco1::find_net { name } {
  set block [ord::get_db_block]
  set escaped [eco1::db_name $name]
  set candidates [list $escaped $name]
  if { [regexp {^(.*)(\[\d+\])$} $name - base index] } {
    lappend candidates "[eco1::db_name $base]$index"
  }
  foreach candidate $candidates {
    set net [$block findNet $candidate]
    if { $net ne "NULL" } {
      return $net
    }
  }
  return NULL
}

proc eco1::net_for { name } {
  set net [eco1::find_net $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [eco1::db_name $name]]
  }
  return $net
}

proc eco1::master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 942 "No master $name"
  }
  return $master
}

proc eco1::signal_iterms { inst } {
  set result {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK} } {
      lappend result $iterm
    }
  }
  return $result
}

# SEED LOCATIONS
# Each new cell starts at the mean of the cells it shares a net with, the released ones first and
# the new ones as they get a place. Nets of more than 24 pins (resets, enables) give no pull.
proc eco1::seed_locations { insts } {
  set new [dict create]
  foreach inst $insts {
    dict set new $inst 1
  }
  set places [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set next [dict create]
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [eco1::signal_iterms $inst] {
        set net [$iterm getNet]
        if { [$net getITermCount] > 24 } {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { $other_inst eq $inst } {
            continue
          }
          if { [dict exists $new $other_inst] } {
            if { ![dict exists $places $other_inst] } {
              continue
            }
            lassign [dict get $places $other_inst] x y
          } else {
            lassign [eco1::centre [$other_inst getBBox]] x y
          }
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
      }
      if { $count > 0 } {
        dict set next $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
      }
    }
    set places $next
  }
  set sum_x 0.0
  set sum_y 0.0
  dict for {inst place} $places {
    set sum_x [expr { $sum_x + [lindex $place 0] }]
    set sum_y [expr { $sum_y + [lindex $place 1] }]
  }
  set middle [list [expr { $sum_x / max(1, [dict size $places]) }] [expr { $sum_y / max(1, [dict size $places]) }]]
  foreach inst $insts {
    lassign [expr { [dict exists $places $inst] ? [dict get $places $inst] : $middle }] x y
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
  }
}

# CLOCK TREE
# Source of a clock net through buffers and inverters: {port NAME}, {gate INSTANCE} or {}
proc eco1::clock_source { net } {
  variable clock_sources
  set start [$net getName]
  if { [info exists clock_sources($start)] } {
    return $clock_sources($start)
  }
  set result {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      set result [list port [[lindex $bterms 0] getName]]
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set result [list gate [$inst getName]]
      break
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set clock_sources($start) $result
  return $result
}

# Clock port behind any number of clock gates
proc eco1::root_port { net } {
  for {set depth 0} {$depth < 8} {incr depth} {
    set source [eco1::clock_source $net]
    if { [lindex $source 0] ne "gate" } {
      return $source
    }
    set net [[[[ord::get_db_block] findInst [lindex $source 1]] findITerm CLK] getNet]
  }
  return {}
}

# Each new flop takes the clock leaf and the scan-enable net of the nearest released flop on the
# ungated clk_core tree. Leaves of the lookup port registers are left alone, since they stand
# near the port skew limit, and a leaf takes at most four new flops.
proc eco1::join_clock { new_flops } {
  set block [ord::get_db_block]
  set new [dict create]
  foreach flop $new_flops {
    dict set new $flop 1
  }
  set port_leaves [dict create]
  foreach inst [$block getInsts] {
    if { [string match {u_lookup_intake.s0_data*} [$inst getName]] } {
      dict set port_leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if { [dict exists $new $inst] || ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { [dict exists $port_leaves [$clock getName]] || [eco1::clock_source $clock] ne {port clk_core} } {
      continue
    }
    lappend candidates [list {*}[eco1::centre [$inst getBBox]] $clock [[$inst findITerm SE] getNet]]
  }
  set added [dict create]
  set touched {}
  foreach flop $new_flops {
    lassign [eco1::centre [$flop getBBox]] x y
    set best {}
    set best_distance 1e18
    foreach candidate $candidates {
      lassign $candidate cx cy clock enable
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $distance < $best_distance && ([dict exists $added [$clock getName]] ? [dict get $added [$clock getName]] : 0) < 4 } {
        set best $candidate
        set best_distance $distance
      }
    }
    lassign $best cx cy clock enable
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $enable
    dict incr added [$clock getName]
    lappend touched [$clock getName] [$enable getName]
  }
  puts "ECO1 clock: [llength $new_flops] flops on [dict size $added] leaves of clk_core"
  return [lsort -unique $touched]
}

# SCAN CHAINS
# Chain i as a list of {flop SI-pin} from scan_in[i], through any buffers of its links
proc eco1::trace_chain { index } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set output [$block findBTerm "scan_out\[$index\]"]
  set chain {}
  while { 1 } {
    set queue [list $net]
    set found {}
    while { [llength $queue] > 0 && $found eq {} } {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if { [lsearch -exact [lmap bterm [$current getBTerms] { $bterm getName }] [$output getName]] >= 0 } {
        set found end
        break
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDFH* $master] && $pin eq "SI" } {
          set found [list $inst $iterm]
          break
        }
        if { [regexp {^(BUF|HB|INV)} $master] && $pin eq "A" } {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if { $found eq {} } {
      utl::error FLW 943 "Chain $index breaks after [llength $chain] flops"
    }
    if { $found eq "end" } {
      return $chain
    }
    lappend chain $found
    set net [[[lindex $found 0] findITerm QN] getNet]
  }
}

# New flops join the clk_core chains so that the chains stay within one flop of each other, as
# the scan plan balances them. Each chain takes its share nearest to its own flop closest to
# the new flops, and the share is spliced in after that flop in nearest-neighbour order.
proc eco1::stitch { new_flops report } {
  set chains {}
  set total [llength $new_flops]
  set x_sum 0.0
  set y_sum 0.0
  foreach flop $new_flops {
    lassign [eco1::centre [$flop getBBox]] x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  set middle_x [expr { $x_sum / $total }]
  set middle_y [expr { $y_sum / $total }]
  for {set index 0} {$index < 8} {incr index} {
    set chain [eco1::trace_chain $index]
    set total [expr { $total + [llength $chain] }]
    # the splice point: the nearest ungated clk_core flop that is not the last, or in a chain of
    # gated flops only, the nearest flop
    set best -1
    set best_distance 1e18
    foreach gated {0 1} {
      for {set k 0} {$k < [llength $chain] - 1} {incr k} {
        set flop [lindex $chain $k 0]
        if { !$gated && [eco1::clock_source [[$flop findITerm CLK] getNet]] ne {port clk_core} } {
          continue
        }
        lassign [eco1::centre [$flop getBBox]] x y
        set distance [expr { abs($x - $middle_x) + abs($y - $middle_y) }]
        if { $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
      }
      if { $best >= 0 } {
        break
      }
    }
    lappend chains [list $index $chain $best]
  }

  # shares: the longest chains take the smaller ones
  set base [expr { $total / 8 }]
  set extra [expr { $total % 8 }]
  set by_length [lsort -integer -decreasing -index 1 [lmap entry $chains { list [lindex $entry 0] [llength [lindex $entry 1]] }]]
  set shares [dict create]
  foreach entry $by_length {
    lassign $entry index length
    set target [expr { $base + ($extra > 0 ? 1 : 0) }]
    if { $extra > 0 } {
      incr extra -1
    }
    if { $target < $length } {
      utl::error FLW 944 "Chain $index ($length flops) is longer than the balanced length $target"
    }
    dict set shares $index [expr { $target - $length }]
  }

  # assignment by distance to each chain's splice point
  set pairs {}
  foreach entry $chains {
    lassign $entry index chain best
    lassign [eco1::centre [[lindex $chain $best 0] getBBox]] sx sy
    foreach flop $new_flops {
      lassign [eco1::centre [$flop getBBox]] x y
      lappend pairs [list [expr { abs($x - $sx) + abs($y - $sy) }] $index $flop]
    }
  }
  set groups [dict create]
  set assigned [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index flop
    if { [dict exists $assigned $flop] || [dict get $shares $index] == 0 } {
      continue
    }
    dict set assigned $flop 1
    dict incr shares $index -1
    dict lappend groups $index $flop
  }

  set touched {}
  set channel [open $report w]
  foreach entry $chains {
    lassign $entry index chain best
    set splice [lindex $chain $best 0]
    set next_pin [lindex $chain [expr { $best + 1 }] 1]
    set link [$next_pin getNet]
    # nearest-neighbour order from the splice point
    set left [expr { [dict exists $groups $index] ? [dict get $groups $index] : {} }]
    lassign [eco1::centre [$splice getBBox]] x y
    set order {}
    while { [llength $left] > 0 } {
      set best_k 0
      set best_distance 1e18
      for {set k 0} {$k < [llength $left]} {incr k} {
        lassign [eco1::centre [[lindex $left $k] getBBox]] fx fy
        set distance [expr { abs($fx - $x) + abs($fy - $y) }]
        if { $distance < $best_distance } {
          set best_k $k
          set best_distance $distance
        }
      }
      set flop [lindex $left $best_k]
      set left [lreplace $left $best_k $best_k]
      lappend order $flop
      lassign [eco1::centre [$flop getBBox]] x y
    }
    if { [llength $order] > 0 } {
      $next_pin disconnect
      [[lindex $order 0] findITerm SI] connect $link
      for {set k 1} {$k < [llength $order]} {incr k} {
        [[lindex $order $k] findITerm SI] connect [[[lindex $order [expr { $k - 1 }]] findITerm QN] getNet]
      }
      set last_output [[[lindex $order end] findITerm QN] getNet]
      $next_pin connect $last_output
      lappend touched [$link getName] [$last_output getName]
    }
    puts "ECO1 scan: chain $index takes [llength $order] new flops after [$splice getName]"
  }

  # report in the scan stage's form, every chain traced again
  for {set index 0} {$index < 10} {incr index} {
    set chain [eco1::trace_chain $index]
    set first [lindex $chain 0 0]
    set clock [lindex [eco1::root_port [[$first findITerm CLK] getNet]] 1]
    puts $channel "chain $index $clock [llength $chain] [$first getName] [[lindex $chain end 0] getName]"
  }
  close $channel
  return $touched
}
