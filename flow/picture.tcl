set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins; the supply straps would hide them.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
