# Layout picture

foreach lef $::env(PCC_LEFS) { read_lef $lef }
read_def $::env(PCC_DEF)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 2.5 $::env(PCC_PNG)
