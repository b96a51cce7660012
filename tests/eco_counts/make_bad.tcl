read_db $::env(ECO_BAD_IN)
set block [ord::get_db_block]
set change $::env(ECO_BAD_CHANGE)

# standard cells as check_eco_counts.py counts them
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend cells [$inst getName]
      break
    }
  }
}
set cells [lsort $cells]
set total [llength $cells]

# every 40th cell one site to the east, 2.5% against the 2% limit
if {$change eq "moved"} {
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set count 0
  for {set index 0} {$index < $total} {incr index 40} {
    set inst [$block findInst [lindex $cells $index]]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    incr count
  }
} elseif {$change eq "resized"} {
  # Vt swaps between R and L twins, spread over the design, until 4.5% of the
  # cells are resized against the 4% limit
  set db [ord::get_db]
  set wanted [expr {int(ceil(0.045 * $total))}]
  set count 0
  for {set start 0} {$start < 7 && $count < $wanted} {incr start} {
    for {set index $start} {$index < $total && $count < $wanted} {incr index 7} {
      set inst [$block findInst [lindex $cells $index]]
      set name [[$inst getMaster] getName]
      if {[regsub {_R$} $name _L twin] == 0 && [regsub {_L$} $name _R twin] == 0} {
        continue
      }
      set other [$db findMaster $twin]
      if {$other eq "NULL" || $other eq ""} {
        continue
      }
      $inst swapMaster $other
      incr count
    }
  }
  if {$count < $wanted} {
    error "only $count of the $wanted cells have a Vt twin"
  }
} elseif {$change eq "macro"} {
  # one macro a micron to the north, with every standard cell in place
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + [$block getDbUnitsPerMicron]}]
      $inst setPlacementStatus FIRM
      set count 1
      break
    }
  }
  if {$count == 0} {
    error "the design holds no macro"
  }
} else {
  error "ECO_BAD_CHANGE is moved, resized or macro, not $change"
}

puts "make_bad: $change $count of $total cells"
write_db $::env(ECO_BAD_OUT)
