set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set south_strip $::env(DFS_SOUTH_STRIP)
set channel $::env(DFS_CHANNEL)

# partitions west to east
set row {u_slice0 u_slice1 u_classifier u_slice2 u_slice3}
set mirrored {u_slice2 u_slice3}

set found {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend found [$inst getName]
  }
}
if { [lsort $found] != [lsort $row] } {
  utl::error FLW 941 "partitions: found {$found}, expected {$row}"
}

set row_width [expr { ([llength $row] - 1) * $channel }]
foreach name $row {
  set master [[$block findInst $name] getMaster]
  set row_width [expr { $row_width + [ord::dbu_to_microns [$master getWidth]] }]
}

# place_macro puts mirrored copies with their pins on the top's tracks, so each
# partition starts from the real east edge of the one before it
set x [expr { ($die_width - $row_width) / 2 }]
set report {}
set previous_edge 0.0
foreach name $row {
  set inst [$block findInst $name]
  set orient [expr { [lsearch $mirrored $name] >= 0 ? "MY" : "R0" }]
  place_macro -macro_name $name -location [list $x $south_strip] -orientation $orient
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ly [ord::dbu_to_microns [$box yMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  set uy [ord::dbu_to_microns [$box yMax]]

  lappend report [format "%-13s %-15s %-3s x %8.3f to %8.3f  y %7.3f to %7.3f  gap to the west %6.3f" \
    $name [[$inst getMaster] getName] $orient $lx $ux $ly $uy [expr { $lx - $previous_edge }]]
  set previous_edge $ux
  set x [expr { $ux + $channel }]
}
lappend report [format "east margin %.3f, south strip %.3f, north strip %.3f" \
  [expr { $die_width - $previous_edge }] $ly [expr { $die_height - $uy }]]

file mkdir $::env(DFS_BUILD)/reports
set out [open $::env(DFS_BUILD)/reports/partitions.txt w]
puts $out [join $report "\n"]
close $out
puts [join $report "\n"]
