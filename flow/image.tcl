foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the rails and straps would hide the cells at this size
save_image -width 500 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
