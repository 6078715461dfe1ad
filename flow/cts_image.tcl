foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# flops and logic hidden, so that buffers and clock gates stand out
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/Sequential false} \
  -display_option {Instances/StdCells/Combinational false} \
  $::env(IMAGE)
