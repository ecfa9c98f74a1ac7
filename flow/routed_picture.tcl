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

# Take the size and file from the caller, for the README's small copy
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set picture [file normalize 11_final.png]
if {[info exists ::env(PICTURE_FILE)]} {
  set picture $::env(PICTURE_FILE)
}

# Show the signal wiring over the cells, without the supply straps, taps and
# fillers that would cover it
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*Tap* false} \
  -display_option {Instances/Physical/Fill* false} \
  $picture
