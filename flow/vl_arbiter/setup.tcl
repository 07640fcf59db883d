set die_width $va_width
set die_height $va_height
set macro_masters {fakeregfile_64x64}
set place_density 0.65
set spare_clusters 13                  ;# 17 spares and a tie cell each, 1.3% of the synthesized cells
set scan_chains 2
