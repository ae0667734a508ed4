# The floorplan stores the layer adjustment in the database, so it is set again
# here for global routing. Run r09 left 2 gcells over at 0.3 (GRT-0704 proposed
# 0.25). Run r38 left 7 gcells over at 0.25 on every layer, each by one track,
# 5 on Metal3 and 2 on Metal5, all horizontal and all in the channels at the
# two edges of the TCM column (GRT-0704 proposed 0.20), while Metal4 and Metal5
# carried 22% and 24% of their resources. Metal2, where r37's detailed routing
# left its violations, keeps 0.25, and Metal3 to Metal5 get 0.15, since Metal4
# and Metal5 hold few pins and wires across the column's edges can move up to
# Metal5. With 0.20 on Metal3, 2 gcells were still one track over on Metal3,
# both in the channel below bank 0 at the column's west edge (x = 1,101.6 to
# 1,108.8 um, y = 1,504.8 to 1,555.2 um), with Metal3 at 58% overall.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3-Metal5 0.15

# The tree builder gives some clock nets non-default rules (wider spacing). In
# run r37 the entry clock gate nets of the coalescing buffers that carried them
# left 79 of the last 102 Metal2 violations in detailed routing, all in lane B's
# buffer, where those nets run between densely placed entry registers. Each of
# these nets is short (one gate buffer to its entry group), so the wider spacing
# buys little coupling margin there and costs Metal2 tracks. The rules are taken
# off every clock net inside a coalescing buffer; the other clock nets keep them.
set lsc_ndr_cleared 0
set lsc_ndr_kept 0
foreach lsc_net [[ord::get_db_block] getNets] {
  if {[$lsc_net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[string match "*u_coal_buf/*" [$lsc_net getName]]} {
    $lsc_net setNonDefaultRule NULL
    incr lsc_ndr_cleared
  } else {
    incr lsc_ndr_kept
  }
}
puts "LSC non-default rules taken off $lsc_ndr_cleared coalescing-buffer clock nets, kept on $lsc_ndr_kept other nets"
