set die_width $le_width
set die_height $le_height
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set place_density 0.62
set spare_clusters 18                  ;# 17 spares and a tie cell each, 1.2% of the synthesized cells
set scan_chains 2
