# Worst input slews on clock nets at SS of a routed database with an
# extraction (for the run record, the sign-off run's SS parasitics), read at
# every loaded corner: DFS_SLEW_ODB, DFS_SLEW_SDC and DFS_SLEW_SPEF name the
# database, its SDC and the SPEF; DFS_SLEW_OUT the report. Run it
# through the flow's own command ('run RUN_SCRIPT=...'), which reads the
# level's libraries (and, at the top, the partitions' views of DFS_VIEWS).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DFS_SLEW_ODB)
read_sdc $::env(DFS_SLEW_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(DFS_SLEW_SPEF)
}
source [file join [file dirname [info script]] timing_summary.tcl]
set out [open $::env(DFS_SLEW_OUT) w]
puts $out "worst input slews on clock nets at SS (ps), $::env(DFS_SLEW_ODB)"
foreach pair [lrange [clock_pin_slews] 0 4] {
  puts $out [format "%6.1f %s" {*}$pair]
}
close $out
