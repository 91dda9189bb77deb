source flow/common.tcl
load_design
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# electrical repair
repair_design

# place the repair buffers and the chain wiring
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

save_stage 3_3_place
write_verilog $build/3_3_place.v
source flow/checks.tcl
source flow/report_placed.tcl
