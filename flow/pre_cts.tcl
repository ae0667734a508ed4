# MACRO CLOCK PINS OFF THE TREE
# The tree builder gives macro clock pins a tree of their own, which clocks the
# macros well ahead of the flops. Each functional macro clock pin is taken off
# its net here and put back on a leaf of the register tree in the POST hook.
set clock_nets [sta::find_all_clk_nets]
set ::lsc_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [lsearch -exact $clock_nets $net] < 0 || ![$iterm isInputSignal] } {
      continue
    }
    lappend ::lsc_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

# Two clock pins on each two-port macro, one on each TCM bank
if { [llength $::lsc_macro_clocks] != 20 } {
  utl::error FLW 930 "Found [llength $::lsc_macro_clocks] macro clock pins on clock nets, expected 20."
}
utl::info FLW 931 "Disconnected 20 macro clock pins for the register tree."
