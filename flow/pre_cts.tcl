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

# ENTRY CLOCK GATES OFF THE TREE BUILDER
# Each clock gate drives its registers through one buffer placed with them
# (flow/gate_split.tcl). The tree builder would give both nets a tree of two
# buffers of its own, so it skips them. The gates are then the only
# non-register sinks of clk, and the tree that feeds them is clustered like the
# register tree, eight to a leaf within about a cluster's width.
set block [ord::get_db_block]
set gate_nets {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  lappend gate_nets [get_full_name [get_nets -of_objects [sta::find_pin "[$inst getName]/GCLK"]]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_4" } {
      lappend gate_nets [get_full_name [get_nets -of_objects [sta::find_pin "[[$iterm getInst] getName]/X"]]]
    }
  }
}
set_cts_config -skip_nets $gate_nets -macro_clustering_size 8 -macro_clustering_max_diameter 150
utl::info FLW 962 "[llength $gate_nets] clock gate nets left out of the tree builder."
