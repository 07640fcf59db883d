# SRAM DERATES
# Every SRAM type has a typical view only, so its delays carry 10% either way at every corner.
# A session derates the types it has loaded: the top's own timing the attribute SRAMs, flat
# timing and the hand-off all four. The top's timing adds this file to the SDC it writes.
foreach sram_type {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set sram_cells [get_lib_cells -quiet */$sram_type]
  if {[llength $sram_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
  }
}
