# A repair round on the routed, extracted ECO. The repair before routing times the changed nets on
# an estimate; this round times every net on the ECO's own extraction, repairs with the same reach
# and margins, and leaves the nets that it changes without wires for the route stage. Cells that
# it adds or changes join the ECO's; no released cell moves.
source [file join [file dirname [info script]] common.tcl]

eco1::read_corners
read_db $::env(ECO1_IN)
set block [ord::get_db_block]
eco1::snapshot_load start $::env(ECO1_REPORTS)/start.snapshot
set released [lindex $::eco1::snapshots(start) 0]

# The ECO's cells so far: every instance that release 1.0 does not have, fill aside
set fills [eco1::take_out_fill]
set ecos {}
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] } {
    dict set ::eco1::new_names [$inst getName] 1
    lappend ecos $inst
  }
}
set ::eco1::fill_prefix ECO1_ROUND2_FILL_
set before [dict create]
foreach inst $ecos {
  dict set before [$inst getName] [list [eco1::connections $inst] [$inst getLocation]]
}

# Every net on the ECO's extraction; only the repair's own nets are estimated.
set ::eco1::released_spef $::env(ECO1_SPEF)
set ::eco1::estimated_nets {}
set touched [dict create]
eco1::time_step "repair" {
  set added [eco1::repair $::env(ECO1_SDC) touched]
  set movable $ecos
  foreach name $added {
    dict set ::eco1::new_names $name 1
    lappend movable [$block findInst $name]
  }
  eco1::with_released_fixed $movable {
    detailed_placement
  }
  eco1::refill $fills [concat $movable [lmap name $::eco1::resized_in_place { $block findInst $name }]]
  check_placement -verbose
}

# ROUTING
# Nets of the repair's cells, and of ECO cells that it resized, reconnected or moved, lose their
# wires; so do the nets that the repair changed on released cells (eco1::repair adds them).
set changed 0
foreach inst $movable {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [eco1::connections $inst] [$inst getLocation]] } {
    continue
  }
  incr changed
  eco1::touch_nets_of [list $inst] touched
}
eco1::take_out_wires touched $::env(ECO1_REPORTS)/round2_changed_nets.txt
puts "ECO1 round 2: [llength $added] cells added, $changed ECO cells changed, [dict size $touched] nets changed"
write_db $::env(ECO1_OUT)
