# ============================================================================
# layout_image.tcl  --  PNG picture of a layout DEF
# ============================================================================

# openroad -exit scripts/layout_image.tcl with LAYOUT_DEF, LAYOUT_PNG and,
# for a top, LAYOUT_LEFS (the abstracts of its blocks).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(LAYOUT_LEFS)]} {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
}
read_def $::env(LAYOUT_DEF)
save_image -resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.05}] $::env(LAYOUT_PNG)
