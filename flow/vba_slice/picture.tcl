# ============================================================================
# picture.tcl : PNG of one layout stage
# ============================================================================

set stage    $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $stage/vba_slice.def

# Cells, macros and pins over the M5 and M6 straps; rails and signal wires
# would hide the cells.
set options {}
foreach {control value} {
    Layers/*            false
    Layers/M5           true
    Layers/M6           true
    Nets/Signal         false
    Nets/Clock          false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.2 {*}$options [file normalize $stage/vba_slice.png]
