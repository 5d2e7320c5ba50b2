# =============================================================================
# layout_picture.tcl : PNG picture of a placed or routed DEF
# =============================================================================
# Environment: TECH_LEF, SC_LEF, MACRO_LEFS, PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros; the supply straps would hide them
set hidden {}
foreach layer {Metal5 TopMetal1 Via4 TopVia1} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Nets/Power false} -display_option {Nets/Ground false}

save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
