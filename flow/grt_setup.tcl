# Upper layers need fewer tracks for pin access, so they are held back less
# than the platform's quarter. The first routed run left a few M6 edges over
# the quarter at the banks' pin edges, all with free tracks, and the
# detailed router cleared them.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

# Hold after global routing is judged on estimated wires. Extraction moved a
# fabric input's port budget 12 ps closer to its flop than this estimate
# showed, so the stage repairs hold to a wider margin than the tree stage.
set ::env(HOLD_SLACK_MARGIN) 25
