namespace eval physchecks {
  variable root [file normalize [file join [file dirname [info script]] .. ..]]
  variable results {}
  variable final_results [file join $root build flow results asap7 cre base]
}

# ARGUMENTS
# The shell line at the top of each check passes its arguments in PHYSCHECKS_ARGS as pairs of an
# option and a value. Paths hold no spaces.
proc physchecks::arguments { defaults } {
  set options $defaults
  set words {}
  if { [info exists ::env(PHYSCHECKS_ARGS)] } {
    set words $::env(PHYSCHECKS_ARGS)
  }
  if { [llength $words] % 2 != 0 } {
    error "options come in pairs, got: $words"
  }
  foreach {option value} $words {
    set key [string trimleft $option -]
    if { ![dict exists $defaults $key] } {
      error "unknown option $option, known: [lmap name [dict keys $defaults] { string cat - $name }]"
    }
    dict set options $key $value
  }
  return $options
}

proc physchecks::need_file { path what } {
  if { $path eq "" || ![file readable $path] } {
    error "no $what at '$path'"
  }
  return $path
}

# RESULTS
proc physchecks::result { name ok detail } {
  variable results
  lappend results $ok
  puts "[expr { $ok ? "PASS" : "FAIL" }] $name: $detail"
}

# Runs the body of a check. Any error fails the check, since a check that cannot run never passes.
proc physchecks::run { name body } {
  variable results
  if { [catch { uplevel 1 $body } message] == 1 } {
    result $name 0 "could not run ($message)"
  }
  if { [llength $results] == 0 } {
    result $name 0 "could not run (the check gave no result)"
  }
  exit [expr { 0 in $results ? 1 : 0 }]
}

# LIBERTY
# One Liberty file a line, written by the make rule from the flow's own corner lists.
proc physchecks::read_liberty_list { path } {
  set channel [open [need_file $path "Liberty list"]]
  set files [split [string trim [read $channel]] "\n"]
  close $channel
  if { [llength $files] == 0 } {
    error "Liberty list $path is empty"
  }
  if { [llength [lsort -unique $files]] != [llength $files] } {
    error "Liberty list $path names a file twice"
  }
  # The kit's timing groups on output pins are ignored (STA-1212), thousands of times.
  suppress_message STA 1212
  foreach file $files {
    read_liberty [need_file $file "Liberty file"]
  }
  return [llength $files]
}
