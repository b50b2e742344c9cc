read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
set stage $::env(IMAGE_STAGE)
read_def $::env(RESULTS_DIR)/$stage.def

# supply wires would hide the cells
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(RESULTS_DIR)/$stage.png]
