# Layout picture of one stage, from its DEF
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Display controls and labels need the GUI, so the view is drawn in an
# offscreen GUI session that returns when its script ends.
gui::show [list source [file join [file dirname [info script]] picture_view.tcl]] false
