foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros without the grid's straps, which would hide them
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1800 $::env(IMAGE)
}
gui::show $view false

if {![file exists $::env(IMAGE)]} {
  error "layout_image: no image written to $::env(IMAGE)"
}
