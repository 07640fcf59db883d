# Layout picture of the placed top, from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_ENGINE_LEF)
read_lef $::env(VL_ARBITER_LEF)
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M6 M8} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.6 $::env(PICTURE_PNG)
