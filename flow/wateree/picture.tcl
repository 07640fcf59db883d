# Layout picture of the top, from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_ENGINE_LEF)
read_lef $::env(VL_ARBITER_LEF)
read_def $::env(PICTURE_DEF)

# Display controls and labels need the GUI, so the view is drawn in an
# offscreen GUI session that returns when its script ends.
gui::show [list source [file join [file dirname [file dirname [info script]]] common picture_view.tcl]] false
