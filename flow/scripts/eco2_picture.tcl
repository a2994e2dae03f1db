# Picture of ECO 2's wiring in the east strip

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Show the routing of the area with the new nets highlighted over it. The
# view takes display settings only inside the viewer, so run it there.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopVia1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Layers/TopVia2" visible false
  gui::set_display_controls "Layers/Metal4" visible false
  gui::set_display_controls "Layers/Metal5" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Net -name "eco2_*" -highlight 0
  save_image -area $::env(AREA) -width $::env(WIDTH) $::env(IMAGE)
}
gui::show $view false
