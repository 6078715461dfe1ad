foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the rails and straps would hide the cells
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 0.2 {*}$hidden $::env(PLACE_IMAGE)

# The picture tool cannot read the congestion of the layout flow, so the map
# comes from its own global route of the same placement and layer settings.
# The partitions show as full, because their abstracts block M1 to M6.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion -verbose
gui::set_heatmap Routing DisplayMin 60
gui::set_heatmap Routing ShowLegend 1
save_image -width 1800 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(CONGESTION_IMAGE)
