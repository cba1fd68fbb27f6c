# ===========================================================================
# picture.tcl : top layout picture from a stage's DEF
# ===========================================================================

# Drawn without a window, where the layer switches of the display take no
# effect, so each is given to save_image. The cells show by their M1 and
# M2 shapes once the supply nets are hidden; at a coarser scale than
# 0.2 um a pixel they are dropped.
source flow/lib/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set shown {M1 M2 M7}
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  lappend options -display_option [list "Layers/$name" [expr {$name in $shown}]]
}
foreach hidden {Nets/Power Nets/Ground} {
  lappend options -display_option [list $hidden false]
}
set resolution 0.2
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image {*}$options -resolution $resolution $::env(IMAGE)
