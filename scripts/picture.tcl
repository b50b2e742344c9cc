read_lef $::env(TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply wires would hide the cells
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE_FILE)]
