# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
