read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 0.05 $::env(IMAGE_FILE)
exit
