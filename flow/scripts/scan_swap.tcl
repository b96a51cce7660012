set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_term [$block findBTerm scan_en]
if { $scan_en_term == "NULL" } {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]

lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie_inst findITerm $tie_pin] connect $tie_net

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge size suffix] } {
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_$suffix] $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    if { $output_net != "NULL" } {
      [$scan_inst findITerm QN] connect $output_net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend plain "[$inst getName] ($master)"
  }
}

puts "scan_swap: $swapped flops swapped to SDFH/SDFL"
if { [llength $plain] > 0 } {
  puts "scan_swap: [llength $plain] registers have no scan twin"
  foreach entry [lrange $plain 0 19] {
    puts "  $entry"
  }
}
