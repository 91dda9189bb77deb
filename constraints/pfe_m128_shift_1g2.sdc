# Scan shift mode of pfe_m128 for its 1.2 GHz figure, which is reported and not signed off: the clocks
# run at the tester's shift rate, and the crossing and reset bounds kept from the functional mode are
# 833 ps.
# times in ps, capacitances in fF

# compute clock, slowed to the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, likewise
create_clock -name hclk -period 10000 [get_ports hclk]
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

# shift mode
# scan_en is 1: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1: the reset ports drive the internal resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# compute ports, resets and test ports against clk; the tester drives the resets like data here
set clk_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready rst_n scan_en test_mode}]
set clk_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 4000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 4000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# fabric ports and chain 15 against hclk
set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[15]}]
set hclk_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[15]}]
set_input_delay {*}$hclk_edge -max 4000 $hclk_inputs
set_input_delay {*}$hclk_edge -min 0 $hclk_inputs
set_output_delay {*}$hclk_edge -max 4000 $hclk_outputs
set_output_delay {*}$hclk_edge -min 0 $hclk_outputs

# crossings between clk and hclk
# Functional paths between the clocks still end in synchronizers or handshake registers while
# shifting, so they keep the bound of the functional mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the fabric side samples compute data only after the synchronized acknowledge, so no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# bounded like the opposite direction
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the compute side samples fabric data only after the synchronized request, so no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
