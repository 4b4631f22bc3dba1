set kit $::env(PLATFORM_DIR)
set stage $::env(STAGE)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef build/bdc_tile/views/bdc_tile.lef
read_def build/bdc_top/$stage.def
# the supply grid covers every cell: leave it out
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/bdc_top/reports/$stage.png
