foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the scale of the partition pictures, with the rails and straps hidden
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PLACE_IMAGE)
