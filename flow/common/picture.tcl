# Picture of a saved layout

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Routing/Pin Shapes" visible true
gui::set_display_controls "Shape Types/Special Nets" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $::env(IMAGE)
