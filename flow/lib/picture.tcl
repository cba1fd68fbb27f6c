# ===========================================================================
# picture.tcl : layout picture from a stage's DEF
# ===========================================================================

source flow/lib/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# Supply wires hidden, so that the cells show
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
