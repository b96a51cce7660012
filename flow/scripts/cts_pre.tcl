# The tree builder gives macros a tree of their own, balanced apart from the
# registers. The SRAM clock pins are taken off the clock here and put back on
# the register tree by cts_post.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm isInputSignal] && [$net getSigType] == "CLOCK" } {
      lappend ::sram_clock_pins $iterm
      $iterm disconnect
      incr found
    }
  }
  if { $found != 1 } {
    utl::error FLW 971 "cts_pre: [$inst getName] has $found clock pins, expected one"
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
