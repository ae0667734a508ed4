read_db $::env(LSC_DB)

# Colors, highlights and labels need the GUI. In batch mode save_image only
# switches controls on and off, and the calls below would be dropped quietly.
if { ![gui::enabled] } {
  error "layout_picture.tcl must run under openroad -gui"
}

# SIGNAL ROUTING OFF
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

# GRID STRAPS
# Metal1 followpins are hidden: at a few microns a pixel they would cover the
# cell rows.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/Metal5" color "#c8c8c8"
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal1" color "#9a7428"
gui::set_display_controls "Shape Types/Special Routing/Vias" visible false
gui::set_display_controls "Shape Types/Pins" visible false

# CELLS
# Fillers are hidden so that the gray shows where the logic is placed.
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# MACROS
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  gui::highlight_inst [$inst getName] 7
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  add_label -position [list $x $y] -anchor center -color white -size 10 \
    [regsub {/[^/]+$} [$inst getName] {}]
}

# IMAGE
# The area must be given: the offscreen viewer has no size of its own, and
# save_image without -area writes nothing.
set die [$block getDieArea]
set margin 25
set area [list \
  [expr { [ord::dbu_to_microns [$die xMin]] - $margin }] \
  [expr { [ord::dbu_to_microns [$die yMin]] - $margin }] \
  [expr { [ord::dbu_to_microns [$die xMax]] + $margin }] \
  [expr { [ord::dbu_to_microns [$die yMax]] + $margin }]]
save_image -area $area -width $::env(LSC_PNG_WIDTH) $::env(LSC_PNG)
