source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# spliced DEF of the patched layout, as a database for the finishing stage
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(ECO_DEF)
write_db $::env(BUILD_DIR)/5_5_eco.odb
