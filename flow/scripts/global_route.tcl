# The platform's clock layers are set in the floorplan session only, so the clock
# nets of run p2 were routed mostly on M2 and M3, where a leaf net of 30 registers
# showed 138 ps of clock slew. The tree is estimated on M5, and routed from M4 up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# clock wires at twice the minimum spacing
# Wider clock wires must take the deck's next legal widths (0.12 um on M4 and M5,
# 0.16 um on M6 and M7, no width between those and the minimum). On the placement of
# runs p6 and p7 they overflowed the global route, which then took the rule off one
# net at a time with 30 extra iterations for each, and neither run left global
# routing. Twice the minimum spacing alone routed without overflow on p7's tree.
create_ndr -name clock_space -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
assign_ndr -ndr clock_space -all_clocks

# capacity margin of the global route
# At the platform's 25% the final incremental route after hold repair leaves five
# gcells one track over at the macro edges of the SRAM sets, where the router itself
# suggests 18%. 20% is kept on every layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
