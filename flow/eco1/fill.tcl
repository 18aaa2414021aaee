# Fill for every empty site of the ECO's database. The patch's 2,809 removed cells leave holes
# where no new cell lands, and an n-well that a hole cuts off reaches no tap (sign-off's LVS,
# wells: 128 such wells on the first routed ECO). Fill carries only the rails that the rows
# already have, so it goes in after the detailed route, as the flow's own fill stage does.
source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO1_IN)
set count [eco1::fill_gaps]
eco1::global_connect
check_placement -verbose
if { [info exists ::env(ECO1_FILL_EXPECT_NONE)] && $count > 0 } {
  utl::error FLW 947 "$count gaps filled where none was expected"
}
write_db $::env(ECO1_OUT)
