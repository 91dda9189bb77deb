source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# scratch copy, in which only the changed nets are ordinary nets
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(ECO_SCRATCH)

# The patch stays on M2 to M5, the layers of the north pins, so that M6 and above keep the
# base's wires and fill exactly.
set eco_top_layer M5
set_routing_layers -signal $min_signal_layer-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $eco_top_layer \
  -output_drc $::env(ECO_ROUTED_DRC) -verbose 1
write_def $::env(ECO_ROUTED)
