# Layout picture of the placed top, from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_ENGINE_LEF)
read_lef $::env(VL_ARBITER_LEF)
read_def $::env(PICTURE_DEF)

# The supply mesh is left out of the picture, since it would hide the cells.
# Display controls need the GUI, so its wiring is removed from this session.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}

# Cells are under a pixel at this scale, so the placement density map shows them
save_image -resolution 0.5 -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_PNG)
