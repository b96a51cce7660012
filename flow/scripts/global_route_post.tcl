source $::env(DFS_SCRIPTS)/timing_summary.tcl
write_timing_summary $::env(DFS_BUILD)/reports/global_route_timing.txt "after global route and its repair"
