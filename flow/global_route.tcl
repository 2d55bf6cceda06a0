source [file join [file dirname [info script]] tie_padding.tcl]

# Signals keep to met1 to met4, clocks to met3 and met4. The lower layers
# lose more of their capacity to pin access, which the router otherwise finds
# only in detailed routing. The placer never sees these values, since it would
# inflate cells by them. With 0.45, 0.30, 0.10 and 0.10 single horizontal gcell
# edges overflowed, at the band accumulator and above the lower column banks'
# read ports, so met1 and met3 keep a little more. The SRAM port clock gates
# brought gated clock nets, which keep to met3 and met4, to the macros' corners.
# There single edges went one track over (met1 at 0.40, east of the middle upper
# bank, and met3 at 0.05, at the mouth of the channel between the first two lower
# banks), each with its tracks free for detailed routing. met1 keeps 0.35, and
# met3, which holds no standard-cell pins and only the SRAMs' side address pins,
# keeps nothing. The netlist timed with the SRAMs' corner derates left one met2
# edge at 0.30 a track over, near (1,085, 1,400) um among 17 signal nets and a
# scan enable branch, again with its tracks free, so met2 kept 0.25. With the
# 32x512 macros' late derate at 1.59 one vertical edge went a track over at
# 0.25, near (24 to 48, 1,290) um between the west edge and the estimate
# memory, among the channel input's nets, a scan enable branch and the
# estimate memory's gated clock, its tracks free once more, so met2 keeps 0.20.
# A region adjustment of that strip alone overflowed 66 edges along the die's
# edge. With the delayed SRAM read captures and their hold buffers, single
# horizontal edges went one track over near (1,065, 600) um, among the lanes' output
# nets and the column banks' clocks, up to a met1 adjustment of 0.25, so met1
# keeps 0.20. With the read captures' scan paths kept together one vertical edge
# then went a track over near (1,585, 1,010) um at a met2 adjustment of 0.20, its
# tracks free, so met2 keeps 0.15.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.10
