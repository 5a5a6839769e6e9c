# Picture of a placed or routed layout, from its DEF
# Environment: PLATFORM_DIR, PICTURE_DEF, PICTURE_PNG

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

save_image -resolution 0.5 $::env(PICTURE_PNG)
