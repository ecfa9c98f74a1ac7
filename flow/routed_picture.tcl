# Routed layout picture

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def 11_final.def

# Show the signal wiring over the cells, without the supply straps, taps and
# fillers that would cover it
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*Tap* false} \
  -display_option {Instances/Physical/Fill* false} \
  [file normalize 11_final.png]
