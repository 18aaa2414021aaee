#!/bin/sh
# Runs itself in OpenROAD, with its options in the environment. \
exec env PHYSCHECKS_ARGS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] .. common.tcl]

# Copy of a database whose core is its bounding rectangle, with the notch filled in
physchecks::run rectangle_core {
  set options [physchecks::arguments {db "" out ""}]
  read_db [physchecks::need_file [dict get $options db] database]
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  $block setCoreArea [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  write_db [dict get $options out]
  physchecks::result rectangle_core 1 "core set to its bounding box, written to [dict get $options out]"
}
