#!/bin/sh
# Runs itself in OpenROAD, with its options in the environment. \
exec env PHYSCHECKS_ARGS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] .. common.tcl]

# Copy of a database with a chain of buffers between the clk_axi port and its tree, so that the
# whole clk_axi tree comes late
physchecks::run delayed_clk_axi {
  set options [physchecks::arguments {db "" out "" stages 12}]
  read_db [physchecks::need_file [dict get $options db] database]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set port [$block findBTerm clk_axi]
  set root [$port getNet]
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]

  # The tree moves to a new net behind the chain.
  set tree [odb::dbNet_create $block clk_axi_delayed]
  $tree setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }

  set input $root
  for {set stage 0} {$stage < [dict get $options stages]} {incr stage} {
    set inst [odb::dbInst_create $block $master clk_axi_delay_$stage]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    if { $stage == [dict get $options stages] - 1 } {
      set output $tree
    } else {
      set output [odb::dbNet_create $block clk_axi_delay_net_$stage]
      $output setSigType CLOCK
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set input $output
  }
  write_db [dict get $options out]
  physchecks::result delayed_clk_axi 1 "[dict get $options stages] buffers inserted at clk_axi, written to [dict get $options out]"
}
