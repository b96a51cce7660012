source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement

# the resize step strings the scan_en buffers in series (1.35 ns), which this undoes
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# The unbuffering leaves a few scan_en branches over the slew limit. Once they
# are buffered again, the second setup pass must not remove those buffers.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
