set database $::env(VIEWS_DB)
set logic_file $::env(VIEWS_NETLIST)
set physical_file $::env(VIEWS_NETLIST_PHYSICAL)

read_db $database
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fillers, decaps and end caps have no function, so the logic netlist leaves them out.
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [string match CORE_SPACER* $type] || $type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    dict incr counts [$master getName]
    dict set physical [$master getName] 1
  }
}
set removed [tcl::mathop::+ 0 {*}[dict values $counts]]

# NETLISTS
write_verilog -remove_cells [dict keys $physical] $logic_file
write_verilog -include_pwr_gnd $physical_file

set total [llength [$block getInsts]]
puts "Netlist $logic_file: [expr { $total - $removed }] instances, without $removed physical cells of\
[dict size $physical] masters"
puts "Netlist $physical_file: $total instances with supply connections"
