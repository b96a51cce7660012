# Run 32 named each tap buffer like the net it drives, which Verilog readers
# reject (one scope for both), so its final database is renamed here: names
# only, no cell, pin or wire changes. The database is written before the new
# extraction, because OpenRCX rewrites the stored wires it extracts.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^clk_(south|west)_(tap_\d+|\d+_\d+)$} $name] && [$block findNet $name] != "NULL" } {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "rename_tap_buffers: $renamed buffers renamed"

write_db $::env(RENAME_ODB)
write_verilog $::env(RENAME_VERILOG) -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RENAME_SPEF)
