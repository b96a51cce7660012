source $::env(DFS_SCRIPTS)/global_route_post.tcl

# The second slew repair buffers the long nets from the west column with small
# buffers, which took up to 130 ps from the lane paths to the slices, so setup
# and hold are repaired once more on the new global routes.
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt
estimate_parasitics -global_routing
write_timing_summary $::env(DFS_BUILD)/reports/global_route_timing.txt "after global route and its repair"
