#!/bin/sh
# Runs itself in OpenROAD, with its options in the environment. \
exec env PHYSCHECKS_ARGS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] common.tcl]

# KINDS
# Each instance falls in the first kind whose name pattern it matches. The flow's own insertions
# carry the prefix of the step that made them. Synthesis names its cells _N_ or after the RTL
# path, and the scan swap keeps those names.
set kinds {
  hold         {^hold[0-9]*$}
  port         {^(input|output)[0-9]+$}
  scan_in      {^cre_scan_in_buf_[0-9]+$}
  place_repair {^place[0-9]+$}
  clock_tree   {^(clkbuf_|clkload[0-9]+$|delaybuf_[0-9]+_|cre_clk_axi_pad_[0-9]+$|cre_clksplit_[0-9]+$|cre_macro_clkbuf_[0-9]+$|cre_macro_clkdelay_[0-9]+$)}
  repair       {^(rebuffer|wire|load_slew|max_cap|fanout|clone|split)[0-9]*$}
  logic        {^_[0-9]+_$|[.$]}
}

set titles {
  logic        "logic from synthesis (gates and flops)"
  clock_gate   "clock gates from synthesis"
  place_repair "placement repair buffers (place*)"
  clock_tree   "clock tree buffers, dummy loads, delay and pad buffers"
  hold         "hold buffers (hold*)"
  repair       "setup, slew and capacitance repair buffers"
  port         "port buffers (input*, output*)"
  scan_in      "scan-in port buffers"
  tie          "tie cells"
  tap          "taps inside the rows"
  row_end      "taps at the row ends"
  macro        "macros"
  filler       "not counted: fillers and decaps"
}

physchecks::run count_by_kind {
  set options [physchecks::arguments [list db $physchecks::final_results/6_final.odb]]
  set database [physchecks::need_file [dict get $options db] database]
  read_db $database
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    error "$database holds no block"
  }

  dict for {kind title} $titles {
    set count($kind) 0
  }
  set flops 0
  set unknown {}
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$inst getName]
    set kind ""
    if { [$master isBlock] } {
      set kind macro
    } elseif { $type eq "CORE_WELLTAP" } {
      if { [string match PHY_EDGE_ROW_* $name] } {
        set kind row_end
      } elseif { [string match TAP_TAPCELL_ROW_* $name] } {
        set kind tap
      }
    } elseif { $type eq "CORE_SPACER" || [string match {DECAP*} [$master getName]] } {
      set kind filler
    } elseif { $type in {CORE_TIEHIGH CORE_TIELOW} } {
      set kind tie
    } elseif { $type eq "CORE" } {
      foreach {candidate pattern} $kinds {
        if { [regexp $pattern $name] } {
          set kind $candidate
          break
        }
      }
      if { $kind eq "logic" && [string match ICG* [$master getName]] } {
        set kind clock_gate
      } elseif { $kind eq "logic" && [$master isSequential] } {
        incr flops
      }
    }
    if { $kind eq "" } {
      lappend unknown "$name ([$master getName], $type)"
      continue
    }
    if { $kind ne "filler" && ![$inst isPlaced] } {
      lappend unplaced $name
    }
    incr count($kind)
  }
  if { [llength $unknown] > 0 } {
    error "[llength $unknown] instances of no known kind, first: [join [lrange $unknown 0 4] {, }]"
  }
  if { [llength $unplaced] > 0 } {
    error "[llength $unplaced] instances are not placed (first: [lindex $unplaced 0])"
  }
  if { $count(logic) == 0 || $count(macro) == 0 } {
    error "the database holds $count(logic) synthesized cells and $count(macro) macros"
  }

  # CORE ROWS
  # Interior taps follow the row area, end taps the number of row segments.
  set row_area 0.0
  set rows [$block getRows]
  set micron [$block getDbUnitsPerMicron]
  foreach row $rows {
    set box [$row getBBox]
    set row_area [expr { $row_area + double([$box dx]) * [$box dy] / $micron / $micron }]
  }

  set placed 0
  puts "Instances by kind in $database"
  dict for {kind title} $titles {
    puts [format "  %-58s %7d" $title $count($kind)]
    if { $kind ne "filler" } {
      incr placed $count($kind)
    }
    if { $kind eq "logic" } {
      puts [format "  %-58s %7d" "  of which flops" $flops]
    }
  }
  puts [format "  %-58s %7d" "placed instances" $placed]
  puts [format "  %-58s %7d" "row segments" [llength $rows]]
  puts [format "  %-58s %9.1f" "row area (um2)" $row_area]
  physchecks::result count_by_kind 1 "$placed placed instances, each of a known kind"
}
