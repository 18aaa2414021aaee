#!/bin/sh
# Runs itself in OpenROAD, with its options in the environment. \
exec env PHYSCHECKS_ARGS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] common.tcl]

# Largest clk_axi minus clk_core latency at the registers that exchange data, from the CRE design
# review, R8
set difference_limit_ps 30.0
set difference_source "CRE design review, R8"

# A built tree leaves at most a few clock pins on the port's own net.
set root_sink_limit 16

# Clock latency of a register clock pin in ps: the rise arrival midway between early and late,
# less the clock's rise time, with the SDC's derates.
proc latency { pin } {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    error "[get_full_name $pin] carries [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]

  # A rise that arrives after the fall comes from the source's fall, so the tree inverts here.
  if { $late > [get_property $pin arrival_max_fall] } {
    error "the clock is inverted at [get_full_name $pin]"
  }
  set edge_ps [expr { [$clock time rise] * 1e12 }]
  return [list [get_name $clock] [expr { ($early + $late) / 2.0 - $edge_ps }]]
}

# Adds each register clock pin to the set of its clock, {clock {pin latency}}, or only those of
# one clock.
proc collect { sets pins { only "" } } {
  foreach pin $pins {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    lassign [latency $pin] clock value
    if { $only eq "" || $clock eq $only } {
      dict set sets $clock [get_full_name $pin] $value
    }
  }
  return $sets
}

proc statistics { latencies } {
  set values [dict values $latencies]
  if { [llength $values] == 0 } {
    error "empty set"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] }]
  return [list [llength $values] $low $high $mean [expr { $high - $low }]]
}

# Capture clock pins of every path between two clocks, and the launch clock pins in their fan-in
proc exchange { from to } {
  set capture {}
  set endpoints {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    lappend capture [[$end target_clk_path] pin]
    lappend endpoints [$end pin]
  }
  if { [llength $endpoints] == 0 } {
    error "no path from $from to $to"
  }
  # The fan-in also holds registers of the capturing clock, which are no part of the exchange.
  set launch [get_fanin -to $endpoints -startpoints_only -flat -trace_arcs enabled]
  return [collect [collect {} $capture $to] $launch $from]
}

physchecks::run clock_latency {
  set options [physchecks::arguments [list \
    corner SS \
    db $physchecks::final_results/6_final.odb \
    sdc [file join $physchecks::root constraints cre_func.sdc] \
    libs "" \
    spef "" \
    rc [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] platforms asap7 setRC.tcl]]]
  set corner [dict get $options corner]
  set libs [dict get $options libs]
  if { $libs eq "" } {
    set libs [file join $physchecks::root build physchecks liberty $corner.txt]
  }
  set database [physchecks::need_file [dict get $options db] database]
  set sdc [physchecks::need_file [dict get $options sdc] SDC]
  set spef [dict get $options spef]

  # DESIGN AND CONSTRAINTS
  # One corner in this session, so that no clock latency mixes corners.
  set library_count [physchecks::read_liberty_list $libs]
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc

  foreach clock {clk_core clk_axi} {
    if { ![[sta::find_clock $clock] is_propagated] } {
      error "$sdc leaves $clock ideal with the tree built"
    }
  }

  # The clock ports must drive a tree. On a placed database without one, propagated latencies
  # mean nothing.
  set block [ord::get_db_block]
  foreach port {clk_core clk_axi} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" \
             && [[[$iterm getInst] getMaster] isSequential] } {
        incr sinks
      }
    }
    if { $sinks > $root_sink_limit } {
      error "no clock tree under $port: $sinks register clock pins hang on the port's own net"
    }
  }

  # PARASITICS
  # Parasitics come after the SDC, because a load set after them is timed wrongly.
  if { $spef ne "" } {
    physchecks::need_file $spef SPEF
    if { [file mtime $spef] < [file mtime $database] } {
      error "$spef is older than the database"
    }

    # The SPEF's own hierarchy divider applies while it is read.
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] \
           || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
      error "could not read the annotation report: [string trim $annotation]"
    }
    # A driver that loads nothing has no wire to extract: the tree builder's dummy loads end on
    # an output with no sink. Those are counted apart; any other driver without parasitics stops
    # the check.
    set idle 0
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
    set unannotated [expr { $unannotated - $idle }]
    if { $unannotated + $partial > 0 } {
      set listed [string range [string trim [lindex [split $annotation \n] end-1]] 0 200]
      error "$unannotated drivers without parasitics and $partial partly annotated after reading $spef (last listed: $listed)"
    }
    set parasitics "extracted, $spef ($idle drivers that load nothing have none)"
  } else {
    # Clock wires are estimated on M5, as in the flow's clock stage.
    source [physchecks::need_file [dict get $options rc] "platform RC settings"]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement (estimate_parasitics -placement)"
    puts "NOTE: no SPEF given. Parasitics are estimated from placement, so every latency below is an ESTIMATE."
  }

  # PORT REGISTERS
  # Capture registers of the input ports and launch registers of the output ports. The resets
  # are left out, since they are bounded without clock latency, and so are inputs held constant.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if { [string match rst_* $name] || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} } {
      continue
    }
    lappend inputs $port
  }
  set captures {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    lappend captures [[$end target_clk_path] pin]
  }
  set launches [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]
  set port_sets [collect [collect {} $captures] $launches]

  # EXCHANGE REGISTERS
  set exchange_sets {}
  foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    dict for {clock pins} [exchange $from $to] {
      dict for {pin value} $pins {
        dict set exchange_sets $clock $pin $value
      }
    }
  }

  # MACRO CLOCK PINS
  # Each SRAM's clock pin against the registers that launch its inputs or capture its outputs,
  # the plan of the clock stage (flow/clock_procs.tcl, cre::plan_macro_clocks). Reported, not
  # judged: the sign-off slack judges the paths.
  set macro_rows {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set clock_pins {}
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set direction [get_property $pin direction]
      if { [llength [get_property $pin clocks]] > 0 && $direction eq "input" } {
        lappend clock_pins $pin
      } elseif { $direction eq "input" } {
        lappend inputs $pin
      } elseif { $direction eq "output" } {
        lappend outputs $pin
      }
    }
    if { [llength $clock_pins] == 0 } {
      error "macro $name has no clock pin"
    }
    set ends {}
    if { $inputs ne {} } {
      set ends [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled]
    }
    if { $outputs ne {} } {
      set ends [concat $ends [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled]]
    }
    set register_pins {}
    foreach end $ends {
      if { [$end is_top_level_port] } {
        continue
      }
      foreach pin [get_pins -of_objects [$end instance]] {
        if { [get_property $pin is_register_clock] } {
          lappend register_pins $pin
        }
      }
    }
    set register_sets [collect {} [lsort -unique $register_pins]]
    foreach clock_pin $clock_pins {
      lassign [latency $clock_pin] macro_clock macro_latency
      if { ![dict exists $register_sets $macro_clock] } {
        error "no register on $macro_clock around macro $name"
      }
      lassign [statistics [dict get $register_sets $macro_clock]] count low high mean skew
      lappend macro_rows [list [get_full_name $clock_pin] $macro_clock $macro_latency $count $low $high $mean]
    }
  }
  if { [llength $macro_rows] == 0 } {
    error "no macro in $database"
  }

  # TABLE
  puts ""
  puts "Clock latency at $corner, database $database"
  puts "  Liberty: $library_count files from $libs"
  puts "  Parasitics: $parasitics"
  puts "  Latency: rise arrival midway between early and late, with the SDC's derates, in ps"
  puts "  Port registers are reported only. Sign-off's clock check judges their spread."
  puts ""
  puts [format "  %-20s %-9s %6s %8s %8s %8s %8s" registers clock pins min max mean skew]
  set means {}
  foreach {title sets} [list port $port_sets exchange $exchange_sets] {
    foreach clock {clk_core clk_axi} {
      if { ![dict exists $sets $clock] } {
        error "no $title register on $clock"
      }
      lassign [statistics [dict get $sets $clock]] count low high mean skew
      dict set means $title $clock $mean
      puts [format "  %-20s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $title $clock $count $low $high $mean $skew]
    }
  }
  puts ""
  puts "  Macro clock pins against the registers around each macro (same clock), in ps"
  puts [format "  %-56s %-9s %8s %6s %8s %8s %8s %8s" "macro clock pin" clock latency regs min max mean "macro-mean"]
  foreach row $macro_rows {
    lassign $row name clock value count low high mean
    puts [format "  %-56s %-9s %8.1f %6d %8.1f %8.1f %8.1f %+8.1f" $name $clock $value $count $low $high $mean \
      [expr { $value - $mean }]]
  }
  puts ""
  set difference [expr { [dict get $means exchange clk_axi] - [dict get $means exchange clk_core] }]
  set ok [expr { abs($difference) <= $difference_limit_ps }]
  physchecks::result "clock_latency_difference $corner" $ok [format \
    "clk_axi minus clk_core, mean latency at the exchange registers: %+.1f ps, limit +-%.0f ps (%s)%s" \
    $difference $difference_limit_ps $difference_source [expr { $spef eq "" ? ", ESTIMATE" : "" }]]
}
