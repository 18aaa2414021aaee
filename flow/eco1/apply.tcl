# The functional patch on the released database: dead cells out, the new synthesis's cells in,
# new flops as scan flops on nearby clock leaves and in the chains, and new cells in free sites
# with every released instance fixed. The changed nets lose their wires for the route stage.
source [file join [file dirname [info script]] common.tcl]
package require json

eco1::read_corners
read_db $::env(ECO1_START)
set block [ord::get_db_block]
set channel [open $::env(ECO1_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
eco1::snapshot start
eco1::snapshot_save start $::env(ECO1_REPORTS)/start.snapshot

# REMOVED CELLS
# Nets that lose a pin here or below are rerouted; nets left with no pin go.
set touched [dict create]
foreach name [dict get $patch removed] {
  set inst [eco1::find_inst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# NEW CELLS
set new_insts {}
dict for {name cell} [dict get $patch cells] {
  set inst [odb::dbInst_create $block [eco1::master [dict get $cell master]] [eco1::db_name $name]]
  lappend new_insts $inst
  dict for {pin net} [dict get $cell pins] {
    [$inst findITerm $pin] connect [eco1::net_for $net]
  }
}

# NEW FLOPS
# Each becomes the scan flop of its drive and flavour. Clock, scan enable and scan input are
# joined after placement.
set new_flops {}
foreach flop [dict get $patch flops] {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [dict get $flop master] - drive flavour
  set inst [odb::dbInst_create $block [eco1::master SDFHx${drive}_ASAP7_75t_$flavour] \
    [eco1::db_name [dict get $flop name]]]
  lappend new_insts $inst
  lappend new_flops $inst
  foreach pin {D QN} {
    [$inst findITerm $pin] connect [eco1::net_for [dict get $flop pins $pin]]
  }
}

# RECONNECTED ENDPOINTS
foreach item [dict get $patch reconnect] {
  set iterm [[eco1::find_inst [dict get $item instance]] findITerm [dict get $item pin]]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [eco1::net_for [dict get $item net]]
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "ECO1 netlist: [llength [dict get $patch removed]] cells removed,\
  [dict size [dict get $patch cells]] gates and [llength $new_flops] flops added,\
  [llength [dict get $patch reconnect]] endpoints reconnected"

# PLACEMENT
foreach inst $new_insts {
  dict set ::eco1::new_names [$inst getName] 1
}
eco1::time_step "placement" {
  eco1::seed_locations $new_insts
  set fills [eco1::place_new $new_insts]
}

# CLOCK AND SCAN
eco1::time_step "clock and scan" {
  foreach name [eco1::join_clock $new_flops] {
    dict set touched $name 1
  }
  # A patch without flops (the one-buffer trial) leaves the chains as they are.
  if { [llength $new_flops] > 0 } {
    foreach name [eco1::stitch $new_flops $::env(ECO1_REPORTS)/scan_chains.txt] {
      dict set touched $name 1
    }
  }
}
eco1::global_connect

# TIMING REPAIR
# The released nets that the change leaves as they are keep their wires, so the repair times them
# on the released extraction; the others (a pin gained or lost, or a new cell's pin) are
# estimated from placement.
set estimated [dict create]
dict for {name -} $touched {
  dict set estimated $name 1
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set estimated [[$iterm getNet] getName] 1
    }
  }
}
set ::eco1::estimated_nets [lsort [dict keys $estimated]]
set channel [open $::env(ECO1_REPORTS)/estimated_nets.txt w]
puts $channel [join $::eco1::estimated_nets "\n"]
close $channel
set ::eco1::released_spef $::env(ECO1_REPORTS)/released_nets.spef
puts [exec $::env(ECO1_PYTHON) [file join [file dirname [info script]] .. .. scripts spef_drop_nets.py] \
  --spef $::env(ECO1_SPEF) --drop $::env(ECO1_REPORTS)/estimated_nets.txt --out $::eco1::released_spef]

# Patch cells that the repair removed are gone; its buffers join the new cells.
eco1::time_step "repair" {
  foreach name [eco1::repair $::env(ECO1_SDC) touched] {
    dict set ::eco1::new_names $name 1
  }
  set new_insts {}
  dict for {name -} $::eco1::new_names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      lappend new_insts $inst
    }
  }
  eco1::with_released_fixed $new_insts {
    detailed_placement
  }
  # Fill goes back beside the new cells and the released cells resized in place (the first
  # version left out the latter, and fill overlapped 38 grown cells: M1 spacing in the route).
  eco1::refill $fills [concat $new_insts [lmap name $::eco1::resized_in_place { $block findInst $name }]]
  check_placement -verbose
}

# ROUTING
# Only the nets that gained or lost a pin lose their wires.
eco1::touch_nets_of $new_insts touched
eco1::take_out_wires touched $::env(ECO1_REPORTS)/changed_nets.txt
puts "ECO1 routing: [dict size $touched] nets changed"
write_db $::env(ECO1_OUT)
