# Layout picture from a DEF, drawn by OpenROAD's viewer

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(DEF)

# supply nets and fill hidden, so that memories, cells and signal wires show
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(IMAGE)
