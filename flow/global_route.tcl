source [file join [file dirname [info script]] tie_padding.tcl]

# Signals keep to met1 to met4, clocks to met3 and met4. The lower layers
# lose more of their capacity to pin access, which the router otherwise finds
# only in detailed routing. The placer never sees these values, since it would
# inflate cells by them. With 0.45, 0.30, 0.10 and 0.10 single horizontal gcell
# edges overflowed, at the band accumulator and above the lower column banks'
# read ports, so met1 and met3 keep a little more. At 0.40 on met1, one edge
# at the east side pins of the middle upper bank went one track over, with its
# tracks free for detailed routing, so met1 keeps 0.35.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.10
