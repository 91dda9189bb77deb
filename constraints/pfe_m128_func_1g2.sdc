# Functional mode of pfe_m128 at 833 ps, for its 1.2 GHz figure, which is reported and not signed off: the
# compute clock at 833 ps and every crossing and reset bound at 833 ps; the rest as in its 1.1 GHz
# constraints.
# times in ps, capacitances in fF

# compute clock, 1.2 GHz grade
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% instead of 5%. A name that matches no
# loaded memory stops the constraints, since the halves would then be timed at 5%.
set sram_names {fakeram7_128x64 fakeram7_64x256}
set sram_cells {}
foreach name $sram_names {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    error "constraints: no library cell $name to derate"
  }
  lappend sram_cells {*}$cells
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# functional mode
# scan_en is 0: the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0: the reset synchronizers drive the internal resets
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# point input, west
set point_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$clk_edge -max 360 $point_inputs
set_input_delay {*}$clk_edge -min 0 $point_inputs
set_output_delay {*}$clk_edge -max 360 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports s_axis_tready]

# feature output, east
set_input_delay {*}$clk_edge -max 455 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports m_axis_tready]
set feature_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$clk_edge -max 455 $feature_outputs
set_output_delay {*}$clk_edge -min 0 $feature_outputs

# AHB-Lite subordinate, north
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_edge -max 1100 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$hclk_edge -max 1100 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# test ports, held or idle in this mode; chain 15 runs on hclk
set_input_delay {*}$clk_edge -max 360 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$clk_edge -max 360 $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_output_delay {*}$hclk_edge -max 360 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$hclk_edge 0 [get_ports hresetn]
# Each reset port reaches the asynchronous clears of its synchronizer, which must see it within one
# compute period. Synthesis merges the scan bypass into some clock gate enables, so the port also
# reaches them on paths that test_mode at 0 makes false but that case analysis cannot remove. The
# bound names the capturing clock, because a bound from the port alone makes synthesis leave every
# enable that the bypass reaches without a clock gate.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# rst_n is asserted at any time, so it has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks hclk]
# hresetn is asserted at any time, so it has no hold relation to hclk
set_false_path -hold -from [get_ports hresetn]

# crossings between clk and hclk
# Each crossing enters a two-flop synchronizer or is held stable by the four-phase handshake until
# the far side samples it, so one compute period bounds its skew.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the fabric side samples compute data only after the synchronized acknowledge, so no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# bounded like the opposite direction
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the compute side samples fabric data only after the synchronized request, so no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
