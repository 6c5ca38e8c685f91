# Layout picture of a level from its DEF (make pictures); DEF, PNG and LEFS come from the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 600 $::env(PNG)
