set lef_file $::env(VIEWS_LEF)
set tech_lef $::env(VIEWS_TECH_LEF)
set tracks $::env(VIEWS_TRACKS)
set cell_name cre

# The block is placed alone in a scratch top, every signal pin on a net of its own, and the
# detailed router's pin access must find a way in for each.
proc fail { detail } {
  puts "FAIL lef_pin_access: $detail"
  exit 1
}

if { [catch {
  read_lef $tech_lef
  read_lef $lef_file
  set db [ord::get_db]
  set master [$db findMaster $cell_name]
  if { $master eq "NULL" } {
    fail "no macro $cell_name in $lef_file"
  }

  # SCRATCH TOP
  # The block sits a whole number of track pitches (36, 48, 64 and 80 nm) from the origin, so its
  # pins stay on the tracks.
  set chip [odb::dbChip_create $db [$db getTech]]
  set block [odb::dbBlock_create $chip scratch_top]
  set margin 28800
  set width [expr { [$master getWidth] + 2 * $margin }]
  set height [expr { [$master getHeight] + 2 * $margin }]
  $block setDieArea [odb::Rect x 0 0 $width $height]
  set inst [odb::dbInst_create $block $master u_$cell_name]
  $inst setLocation $margin $margin
  $inst setPlacementStatus FIRM
  set pins 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [odb::dbNet_create $block net_[$mterm getName]]
    [$inst findITerm [$mterm getName]] connect $net
    incr pins
  }
  source $tracks
  set_routing_layers -signal M2-M7

  # PIN ACCESS
  pin_access

  set missing {}
  set total 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set points 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      set by_pattern [$mpin getPinAccess]
      incr points [llength [lindex $by_pattern [$inst getPinAccessIdx]]]
    }
    incr total $points
    if { $points == 0 } {
      lappend missing [[$iterm getMTerm] getName]
    }
  }
} message] } {
  fail "could not run ($message)"
}

if { $missing ne {} } {
  fail "[llength $missing] of $pins signal pins have no access point: [lrange $missing 0 4]"
}
puts "PASS lef_pin_access: the detailed router reaches each of the $pins signal pins of $lef_file\
($total access points)"
