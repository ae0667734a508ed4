# Writes a picture of a layout database: openroad -no_init -exit with LSC_DB, LSC_PNG and LSC_PNG_WIDTH set.
read_db $::env(LSC_DB)

# Cells and macros over the lower metals; the grid straps would hide them
set options {}
foreach control {Layers/Metal3 Layers/Metal4 Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(LSC_PNG_WIDTH) {*}$options $::env(LSC_PNG)
