foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Four pixels a micron is the coarsest scale at which the cells are still
# drawn. The rails and straps would hide them.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
