set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# x on the site grid, y on the M4 grid so that the SRAM pins sit on tracks
proc place_sram { inst x y orient } {
  set site 0.054
  set track 0.048
  set x [expr { $::core_lx + round(($x - $::core_lx) / $site) * $site }]
  set y [expr { round($y / $track) * $track }]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    $orient [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc srams_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc width_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# rounding to the track grid must never push a macro out of the core
set snap 0.06

# Stacked SRAMs keep a gap: abutted, the upper one's bottom M4 pins lie 48 nm
# from the lower one's M4 obstruction, a spacing marker after routing.
set stack_gap 0.96

# slice banks in two columns from the north edge down
set banks [srams_of fakeram7_256x32]
if { [llength $banks] > 0 } {
  if { [llength $banks] != 4 } {
    utl::error FLW 911 "macros: expected 4 fakeram7_256x32 banks, found [llength $banks]"
  }
  foreach { inst column row } [list \
    [lindex $banks 0] west 0 [lindex $banks 1] west 1 \
    [lindex $banks 2] east 0 [lindex $banks 3] east 1] {
    set y [expr { $core_uy - $snap - ($row + 1) * [height_of $inst] - $row * $stack_gap }]
    if { $column == "west" } {
      place_sram $inst $::core_lx $y MY
    } else {
      place_sram $inst [expr { $core_ux - $snap - [width_of $inst] }] $y R0
    }
  }
}

# slice queue in the south-west corner
foreach inst [srams_of fakeram_256x64] {
  place_sram $inst $::core_lx [expr { $core_ly + $snap }] MY
}

# classifier SRAMs against the east edge at mid height
set stack [srams_of fakeram7_128x64]
if { [llength $stack] > 0 } {
  set y [expr { ($core_ly + $core_uy) / 2 + ([llength $stack] - 1) * $stack_gap / 2 }]
  foreach inst $stack {
    set y [expr { $y + [height_of $inst] / 2 }]
  }
  foreach inst $stack {
    set y [expr { $y - [height_of $inst] }]
    place_sram $inst [expr { $core_ux - $snap - [width_of $inst] }] $y R0
    set y [expr { $y - $stack_gap }]
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isFixed] } {
    utl::error FLW 912 "macros: [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}
