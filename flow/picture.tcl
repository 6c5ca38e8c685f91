# Layout picture of a level from its DEF: openroad -exit flow/picture.tcl, with DEF, PNG and LEFS set
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 900 $::env(PNG)
