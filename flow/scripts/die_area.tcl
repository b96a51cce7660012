read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# core width is kept on a 0.432 um grid, the common multiple of the site and the M5 pitch
set utilization [expr { $::env(DFS_UTILIZATION) / 100.0 }]
set margin $::env(DFS_CORE_MARGIN)
set die_height $::env(DFS_DIE_HEIGHT)
set row_height 0.27
set grid 0.432
set core_height [expr { floor(($die_height - 2 * $margin) / $row_height) * $row_height }]
set core_width [expr { ($cell_area + $macro_area) / ($utilization * $core_height) }]
set core_width [expr { ceil($core_width / $grid) * $grid }]

# the outline is fixed once it is a goal of the level, so a netlist change keeps it
if { [info exists ::env(DFS_CORE_WIDTH)] && $::env(DFS_CORE_WIDTH) != "" } {
  set core_width $::env(DFS_CORE_WIDTH)
}
set die_width [expr { $core_width + 2 * $margin }]

set die [format "0 0 %.3f %.3f" $die_width $die_height]
set core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set out [open $::env(DFS_BUILD)/die_area.mk w]
puts $out "export DIE_AREA = $die"
puts $out "export CORE_AREA = $core"
close $out

file mkdir $::env(DFS_BUILD)/reports
set out [open $::env(DFS_BUILD)/reports/die_area.txt w]
puts $out [format "standard cells  %10.1f um2" $cell_area]
puts $out [format "macros          %10.1f um2" $macro_area]
puts $out [format "core            %10.3f x %.3f um" $core_width $core_height]
puts $out [format "die             %10.3f x %.3f um" $die_width $die_height]
puts $out [format "utilization     %10.1f %%" [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
close $out
puts "die_area: die $die, core $core"
