#!/bin/sh
# Runs itself in OpenROAD, with its options in the environment. \
exec env PHYSCHECKS_ARGS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] .. common.tcl]

# Copy of a database with extra placed buffers, unconnected, as a runaway repair would leave
physchecks::run extra_instances {
  set options [physchecks::arguments {db "" out "" count 5000}]
  read_db [physchecks::need_file [dict get $options db] database]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set box [$block getCoreArea]
  for {set index 0} {$index < [dict get $options count]} {incr index} {
    set inst [odb::dbInst_create $block $master extra_buffer_$index]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  write_db [dict get $options out]
  physchecks::result extra_instances 1 "[dict get $options count] buffers added, written to [dict get $options out]"
}
