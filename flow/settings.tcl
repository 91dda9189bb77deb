# memories
set bank_macro fakeram_256x64
set bank_halves 1
set weights_macro fakeram7_64x256
set sram_macros {fakeram_256x64 fakeram7_64x256}

# constraints by mode, constraints/PREFIX_MODE.sdc at 1.1 GHz
set sdc_prefix pfe

# floorplan
# The outline is frozen: 53% starting utilization of the netlist at RTL freeze, 4:3.
set die_width 191.970
set die_height 143.910
set core_margin 1.08
set keepout_size 18.0
# half the height of the M5 to M7 pads of the grid's via stacks on a rail, beyond the rail's centre
set keepout_stack_reach 0.027
set bank_channel 10.8
set macro_gap 3.24
set macro_halo 1.08
set west_pin_pitch 0.576
set east_pin_pitch 0.576
set north_pin_pitch 0.384
set tap_distance 25

# power grid
set rail_width 0.018
set m8_strap_width 0.12
set m8_strap_spacing 0.15
set m8_strap_offset 0.135
set m8_strap_pitch 10.8
set m9_strap_width 0.48
set m9_strap_pitch 5.4
set macro_m5_strap_width 0.216
set macro_m5_strap_pitch 4.32

# grade
# One layout serves the 1.1 GHz and the 1.2 GHz grade, and every stage closes against the faster one.
set flow_grade 1g2

# placement
set place_density 0.65
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7

# scan
set scan_chains 16
set scan_chains_hclk 1
set scan_en_fanout 32

# placed timing reports
set loop_depth_test {u_binning.update_word*}
set loop_accumulate {u_lane_array.*u_lane.acc*}

# registers that start paths into each loop, by class
# The bank read data reaches the depth test only through its capture register, compare_word.
set loop_depth_test_control {u_binning.forward_recent* u_binning.forward_older*}
set loop_depth_test_data {u_binning.compare_word* u_binning.settled_word* u_binning.compare_point*}
set loop_accumulate_control {u_lane_array.*u_group.product_clear*}
set loop_accumulate_data {u_lane_array.*u_lane.product*}
