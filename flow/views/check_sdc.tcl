source [file join [file dirname [info script]] session.tcl]

set corner $::env(VIEWS_CORNER)
set handoff_sdc $::env(VIEWS_HANDOFF_SDC)
set slack_file $::env(VIEWS_SLACKS)
set tolerance_ps 0.5

proc fail { detail } {
  puts "FAIL sdc_handoff $::corner: $detail"
  exit 1
}

if { [catch {
  set channel [open [views::need_file $slack_file "port slacks of the project's SDC"]]
  set expected {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
  close $channel

  # The hand-off SDC must read on its own.
  set channel [open [views::need_file $handoff_sdc "hand-off SDC"]]
  set text [read $channel]
  close $channel
  if { [regexp {at_mean_arrival|/signoff/|\{\*\}\$} $text] } {
    fail "$handoff_sdc still needs the sign-off helpers"
  }

  views::load_corner $handoff_sdc
  set measured [views::port_slacks]
} message] } {
  fail "could not run ($message)"
}

# COMPARISON
set worst 0.0
set worst_port ""
set differ {}
set timed 0
dict for {port values} $expected {
  if { ![dict exists $measured $port] } {
    lappend differ "$port missing"
    continue
  }
  foreach want $values have [dict get $measured $port] check {setup hold} {
    if { $want eq "none" || $have eq "none" } {
      if { $want ne $have } {
        lappend differ "$port $check $want against $have"
      }
      continue
    }
    incr timed
    set difference [expr { abs($have - $want) }]
    if { $difference > $worst } {
      set worst $difference
      set worst_port "$port $check"
    }
    if { $difference > $tolerance_ps } {
      lappend differ [format "%s %s %.2f against %.2f" $port $check $have $want]
    }
  }
}
if { [dict size $measured] != [dict size $expected] } {
  lappend differ "[dict size $measured] ports against [dict size $expected]"
}

if { $differ ne {} } {
  fail "[llength $differ] port slacks differ from the project's SDC by more than $tolerance_ps ps:\
[join [lrange $differ 0 4] {; }]"
}
puts [format "PASS sdc_handoff %s: %d setup and hold slacks at %d ports equal the project's SDC's within %.1f ps\
(largest difference %.2f ps%s)" $corner $timed [dict size $expected] $tolerance_ps $worst \
  [expr { $worst_port eq "" ? "" : ", $worst_port" }]]
