namespace eval views {}

proc views::need_file { path what } {
  if { $path eq "" || ![file readable $path] } {
    error "no $what at '$path'"
  }
  return $path
}

# CORNER
# The routed block at one corner: its Liberty list, the database, an SDC and the corner's
# parasitics, named by the VIEWS_* variables, and a script ($after_sdc) run between the SDC and the
# parasitics. Each session loads one corner only, because with several loaded a view gets the
# slow corner's clock latency at the fast one.
proc views::load_corner { sdc { after_sdc {} } } {
  set corner $::env(VIEWS_CORNER)
  set database [views::need_file $::env(VIEWS_DB) database]
  set spef [views::need_file $::env(VIEWS_SPEF) "SPEF of $corner"]

  # LIBERTY
  set channel [open [views::need_file $::env(VIEWS_LIBERTY_LIST) "Liberty list of $corner"]]
  set libraries [split [string trim [read $channel]] \n]
  close $channel
  if { $libraries eq {} } {
    error "the Liberty list of $corner is empty"
  }
  # The kit's timing groups on output pins are ignored (STA-1212), thousands of times.
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty [views::need_file $library "Liberty file"]
  }

  # DESIGN AND CONSTRAINTS
  read_db $database
  set ::clock_tree_built 1
  read_sdc [views::need_file $sdc SDC]
  foreach clock [all_clocks] {
    if { ![$clock is_propagated] } {
      error "$sdc leaves [get_name $clock] ideal with the tree built"
    }
  }
  uplevel #0 $after_sdc

  # PARASITICS
  # They come after the SDC, because a load set after them is timed wrongly. A SPEF older than
  # the database belongs to an earlier layout.
  if { [file mtime $spef] < [file mtime $database] } {
    error "$spef is older than $database"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # A driver that loads nothing has no wire to extract (the clock tree's dummy loads). Any other
  # driver without parasitics stops the session.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] \
         || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    error "could not read the annotation report: [string trim $annotation]"
  }
  set idle 0
  # An idle driver's net lookup warns (STA-0101) once for each.
  suppress_message STA 101
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      error "could not find the listed driver $name of the annotation report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0 } {
      incr idle
    }
  }
  unsuppress_message STA 101
  if { $unannotated - $idle + $partial > 0 } {
    error "[expr { $unannotated - $idle }] drivers without parasitics and $partial partly annotated after reading $spef"
  }
  puts "Corner $corner: [llength $libraries] Liberty files, $database, $sdc, $spef\
($idle drivers that load nothing have no parasitics)"
}

# Worst setup and hold slack at each port, in ps, as {port {setup hold}}
proc views::port_slacks { } {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      # An unconstrained port reads INF.
      if { ![string is double -strict $value] || abs($value) > 1e20 } {
        set value none
      }
      lappend values $value
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}
