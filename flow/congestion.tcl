# Congestion map

set platform $::env(PLATFORM_DIR)
set stage $::env(PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $stage.def

# Route globally and dump the usage of each gcell. The heat map fills only
# in a GUI session, which draws no picture offscreen, so the picture is made
# from the dump.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
gui::dump_heatmap Routing [file normalize ${stage}_congestion.csv]
