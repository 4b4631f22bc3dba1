set level $::env(LEVEL)
set stage $::env(STAGE)
set kit $::env(PLATFORM_DIR)
source flow/$level/setup.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
read_def build/$level/$stage.def

# the supply grid covers every cell: leave it out
save_image -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/$level/reports/$stage.png
