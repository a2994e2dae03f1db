# Routed layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Show the macros' outlines with the routing and the supply straps over them,
# without standard cells, fill and the Metal1 rails, which would cover the
# strips at this scale. Each routing layer gets a colour of its own, and the
# two top metals are drawn translucent so that the signal routing below them
# stays visible. The view takes display settings only inside the viewer, so
# run it there.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/Via1" visible false
  gui::set_display_controls "Layers/Metal2" color "#4f7fbf"
  gui::set_display_controls "Layers/Metal3" color "#3f9f5f"
  gui::set_display_controls "Layers/Metal4" color "#bfaf3f"
  gui::set_display_controls "Layers/Metal5" color "#bf5f3f"
  gui::set_display_controls "Layers/TopMetal1" color "#9f9f9f70"
  gui::set_display_controls "Layers/TopMetal2" color "#ff40ff70"
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(WIDTH) $::env(IMAGE)
}
gui::show $view false
