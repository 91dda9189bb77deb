source flow/common.tcl
load_design
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# port buffers
# Every port that switches meets a buffer of its own. buffer_ports leaves out the inputs that the
# constraints hold by case analysis (scan_en, test_mode) and the resets, whose loads include the
# dont_touch bypass legs, so these four get theirs by hand, kept from the repairs. The legs are
# released only while their input is moved to the buffer.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set bypass_legs [get_cells {u_reset_*.u_bypass_leg}]
unset_dont_touch $bypass_legs
foreach port {scan_en test_mode rst_n hresetn} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] - 2.0}]
  set buffer [insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port]
  set_dont_touch $buffer
}
set_dont_touch $bypass_legs

# Later repairs may take out a buffer that they did not insert, and with it a port's own buffer
# that synthesis or an earlier repair had put there, so every buffer that alone meets a port is kept.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# electrical repair
repair_design

# place the repair buffers and the chain wiring
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

save_stage 3_3_place
write_verilog $build/3_3_place.v
source flow/checks.tcl
source flow/report_placed.tcl
