read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists CLOCK_ROUTING_LAYERS]} {
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
}
