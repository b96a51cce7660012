# Soft placement blockages under the M7 strap pairs of the north and south
# strips, for the global placer only (global_place_post.tcl removes them).

# The grid joins every rail to the M7 straps with a stack of vias, which
# leaves no M3 or M4 track under a strap pair. Logic packed under the pair
# above the classifier kept the detailed router on shorts against the stacks
# for tens of iterations (run 53). With the north strip's pairs blocked, run
# 66 still ended on M3 shorts against the VDD stacks under a south strip pair
# (x = 253 um, beside u_timestamp) from its 10th iteration to its 31st.
proc dfs_strap_blockages {} {
  set block [ord::get_db_block]
  set tech_m7 [[ord::get_db_tech] findLayer M7]
  set partitions_bottom 1e12; set partitions_top 0
  set x_lo 1e12; set x_hi 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set partitions_bottom [expr min($partitions_bottom, [$box yMin])]
      set partitions_top [expr max($partitions_top, [$box yMax])]
      set x_lo [expr min($x_lo, [$box xMin])]
      set x_hi [expr max($x_hi, [$box xMax])]
    }
  }
  set core [$block getCoreArea]
  set strips [list north $partitions_top [$core yMax] south [$core yMin] $partitions_bottom]
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $tech_m7 } continue
        if { [$box xMin] < $x_lo || [$box xMax] > $x_hi } continue
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set merged {}
  foreach span $spans {
    lassign $span lo hi
    if { [llength $merged] > 0 && $lo - [lindex $merged end 1] < 1000 } {
      lset merged end 1 [expr max($hi, [lindex $merged end 1])]
    } else {
      lappend merged [list $lo $hi]
    }
  }
  set site 54
  foreach {strip strip_bottom strip_top} $strips {
    foreach span $merged {
      lassign $span lo hi
      # soft: the global placer keeps cells out, and the strip's tap cells,
      # which stand under the straps, stay legal
      set blockage [odb::dbBlockage_create $block [expr $lo - $site] $strip_bottom [expr $hi + $site] $strip_top]
      $blockage setSoft
    }
    puts "strap_blockages: [llength $merged] strap pairs blocked in the $strip strip, y [expr $strip_bottom / 1000.0] to [expr $strip_top / 1000.0] um"
  }
}

dfs_strap_blockages
