# The kit has no tap or endcap cells; rows are only cut around the macros.
source $::env(OBJECTS_DIR)/floorplan.tcl
cut_rows -halo_width_x $::lsc_floorplan(halo) -halo_width_y $::lsc_floorplan(halo)
