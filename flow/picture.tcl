set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
foreach macro $sram_macros {
  read_lef $platform/lef/$macro.lef
}
read_def $build/6_final.def

# cells, macros, pins and signal wires, without the supply grid that would cover them, at 0.3 um a
# pixel, so that pictures of pfe and of the derivatives share one scale
set die [[ord::get_db_block] getDieArea]
set width [expr {round([ord::dbu_to_microns [$die dx]] / 0.3)}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] $build/layout.png
