# One line for each pin on a clock net: the pin, its clocks, whether it is a
# register or macro clock pin, its worst slew and its latest rising arrival.
foreach lib $::env(LSC_CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(LSC_CLOCK_DB)

set ::clock_tree_built 1
foreach sdc $::env(LSC_CLOCK_SDCS) {
  read_sdc $sdc
}

# Without extracted parasitics, wires are estimated from the global routes, or
# from the placement before routing.
if { $::env(LSC_CLOCK_SPEF) ne "" } {
  read_spef $::env(LSC_CLOCK_SPEF)
} else {
  source $::env(LSC_SET_RC)
  estimate_parasitics [expr { [grt::have_routes] ? "-global_routing" : "-placement" }]
}

proc clock_names { names } {
  return [expr { [llength $names] ? [join [lsort $names] ,] : "-" }]
}

set out [open $::env(LSC_CLOCK_OUT) w]
set nets [sta::find_all_clk_nets]
foreach net $nets {
  foreach bterm [$net getBTerms] {
    set port [get_ports [$bterm getName]]
    set names {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if { [get_full_name $source] eq [$bterm getName] } {
          lappend names [get_name $clock]
        }
      }
    }
    puts $out [format "PIN %s %s port %.4f 0" [$bterm getName] [clock_names $names] [get_property $port slew_max]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      puts $out "MISSING $name"
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      set kind macro
    } elseif { [get_property $pin is_register_clock] } {
      set kind register
    } else {
      set kind tree
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      set arrival nan
    }
    puts $out [format "PIN %s %s %s %.4f %s" $name [clock_names [lmap clock [get_property $pin clocks] { get_name $clock }]] $kind [get_property $pin slew_max] $arrival]
  }
}
puts $out "NETS [llength $nets]"
close $out
