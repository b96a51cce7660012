source $::env(DFS_SCRIPTS)/timing_summary.tcl

# The stock report reads the SPEF once, which leaves the fast corner off by a
# few ps of hold. The same extraction is read again for each corner.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
write_timing_summary $::env(DFS_BUILD)/reports/final_timing.txt "final, extracted"
