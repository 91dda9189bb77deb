source flow/common.tcl
load_design
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# first placement, which the scan chains follow
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_place
