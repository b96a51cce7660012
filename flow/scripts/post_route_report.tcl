source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DFS_SCRIPTS)/post_route_figures.tcl

# final database with its own extraction at every corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
post_route_constraints

set report [open $::env(POST_ROUTE_REPORT) a]
write_figures $report [timing_figures after]
close $report
