source $::env(DFS_SCRIPTS)/timing_summary.tcl

# The stock step repairs slew before its setup repair, which then resizes and
# swaps loads. A slice net left at 143 ps by that read 153 ps after routing,
# so slew is repaired again here on the global routes.
repair_design -slew_margin $::env(DFS_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing

write_timing_summary $::env(DFS_BUILD)/reports/global_route_timing.txt "after global route and its repair"
