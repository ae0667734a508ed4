# Wire parasitics for the flow's estimates, one set for each corner.
#
# Sign-off extracts with the kit's nominal rules and takes the slow corner's
# wires at 1.12 times their capacitance and the fast corner's at 0.88 times
# (the note of its corners check). The platform's layer values are nominal, so
# in run r13 the flow's final report read setup -0.16 ns where sign-off read
# -0.654 ns on the same layout, and its repairs stopped short. The platform's
# set_layer_rc and set_wire_rc lines are read here and applied to each corner
# of CORNERS with the capacitance scaled; resistance is left as it is. Lines
# of any other form stop the flow, so a changed platform file is not misread.
set lsc_rc_file $::env(PLATFORM_DIR)/setRC.tcl
set lsc_rc_scale [dict create slow 1.12 fast 0.88]

set lsc_rc_channel [open $lsc_rc_file]
set lsc_rc_lines [split [read $lsc_rc_channel] "\n"]
close $lsc_rc_channel

if { ![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] == 0 } {
  utl::error FLW 960 "layer_rc.tcl needs CORNERS."
}

set lsc_rc_commands 0
foreach lsc_rc_line $lsc_rc_lines {
  set lsc_rc_line [string trim $lsc_rc_line]
  if { $lsc_rc_line eq "" || [string index $lsc_rc_line 0] eq "#" } {
    continue
  }
  set lsc_rc_words [regexp -all -inline {\S+} $lsc_rc_line]
  set lsc_rc_command [lindex $lsc_rc_words 0]
  if { $lsc_rc_command ni {set_layer_rc set_wire_rc} } {
    utl::error FLW 961 "layer_rc.tcl cannot read this line of $lsc_rc_file: $lsc_rc_line"
  }
  foreach lsc_rc_corner $::env(CORNERS) {
    set lsc_rc_factor 1.0
    if { [dict exists $lsc_rc_scale $lsc_rc_corner] } {
      set lsc_rc_factor [dict get $lsc_rc_scale $lsc_rc_corner]
    }
    set lsc_rc_args {}
    set lsc_rc_index 1
    while { $lsc_rc_index < [llength $lsc_rc_words] } {
      set lsc_rc_word [lindex $lsc_rc_words $lsc_rc_index]
      if { $lsc_rc_word eq "-capacitance" } {
        incr lsc_rc_index
        lappend lsc_rc_args -capacitance [expr { [lindex $lsc_rc_words $lsc_rc_index] * $lsc_rc_factor }]
      } else {
        lappend lsc_rc_args $lsc_rc_word
      }
      incr lsc_rc_index
    }
    $lsc_rc_command {*}$lsc_rc_args -corner $lsc_rc_corner
  }
  incr lsc_rc_commands
}
if { $lsc_rc_commands == 0 } {
  utl::error FLW 962 "layer_rc.tcl read no layer values from $lsc_rc_file."
}
utl::info FLW 963 "Wire parasitics from $lsc_rc_commands lines of the platform, capacitance scaled per corner: $lsc_rc_scale."
