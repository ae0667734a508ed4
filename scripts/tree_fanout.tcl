foreach lib $::env(LSC_FANOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LSC_FANOUT_DB)

set ::clock_tree_built 1
foreach sdc $::env(LSC_FANOUT_SDCS) {
  read_sdc $sdc
}

proc clock_names { names } {
  return [expr { [llength $names] ? [join [lsort -unique $names] ,] : "-" }]
}

set block [ord::get_db_block]
set out [open $::env(LSC_FANOUT_OUT) w]
set nets [sta::find_all_clk_nets]
set tree_nets [dict create]
foreach net $nets {
  dict set tree_nets [$net getName] 1
}

# LOADS OF EACH CLOCK NET
# Antenna diodes are left out, as the routed repair leaves them out of its
# fanout limit.
set on_tree [dict create]
foreach net $nets {
  set driver -
  set loads 0
  set clocks {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set driver [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set on_tree [$inst getName] $inst
    if { [$iterm isOutputSignal] } {
      set driver [$inst getName]
    } elseif { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[$inst getMaster] getName]] } {
      incr loads
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin ne "NULL" && $pin ne "" } {
        lappend clocks {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
      }
    }
  }
  puts $out "NET [$net getName] $driver [clock_names $clocks] $loads"
}

# COPIES FROM THE ROUTED REPAIR
# flow/route_repair.tcl names the copy of a clock buffer after the buffer with
# _copy appended, gives it the same master and ties its input to the same net.
# A name alone is not taken as proof, so every input pin is compared as well.
dict for {name inst} $on_tree {
  if { ![regexp {^(.+)_copy$} $name found original_name] } {
    continue
  }
  set original [$block findInst $original_name]
  set same 0
  if { $original ne "NULL" && [[$original getMaster] getName] eq [[$inst getMaster] getName] } {
    set same 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set twin [$original findITerm [[$iterm getMTerm] getName]]
      if { [$iterm getNet] eq "NULL" || [$twin getNet] eq "NULL" || [[$iterm getNet] getName] ne [[$twin getNet] getName] } {
        set same 0
      }
    }
  }
  set drives -
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $tree_nets [[$iterm getNet] getName]] } {
      set drives [[$iterm getNet] getName]
    }
  }
  puts $out "[expr { $same ? "COPY" : "NAMED" }] $name $original_name $drives"
}
puts $out "NETS [llength $nets]"
close $out
