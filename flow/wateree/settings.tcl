# PARTITION PLAN
# Outlines, the engine gap, the arbiter's offset and the M5 track offset come
# from the partitions' own plan, so that facing pins meet exactly.
set settings_dir [file dirname [file normalize [info script]]]
source [file join $settings_dir .. common plan.tcl]

# GRID QUANTA
set site_width 0.054
set row_height 0.270
set x_quantum 0.432                    ;# site, M3 and M5 pitch in one
set y_quantum 2.16                     ;# 8 rows, M4 pitch

# CHANNELS AND MARGINS
# A row channel of 6.48 um (an odd multiple of 2.16 um) puts every partition's
# vertical origin on the same phase of the 4.32 um supply pattern.
set row_channel 6.48
set edge_margin 2.16
set east_margin 2.16

# WEST COLUMN
set attr_sram_master fakeram_256x128
set attr_sram_x 0.54
set attr_sram_gap 2.16
set le_west_x 21.6                     ;# multiple of 4.32 um

# DIE AND ROWS
set south_row_y $edge_margin
set middle_row_y [expr {$south_row_y + $le_height + $row_channel}]
set north_row_y [expr {$middle_row_y + $va_height + $row_channel}]
set die_height [expr {$north_row_y + $le_height + $edge_margin}]
set le_east_x [expr {$le_west_x + $le_width + $le_gap}]
set die_width [expr {$le_east_x + $le_width + $east_margin}]
set centre_x [expr {$le_west_x + $le_width + $le_gap / 2.0}]
set va_x [expr {$le_west_x + $va_offset}]

# PARTITION PLACEMENT
# Engine n is the one that drives the arbiter's le<n>_cand bus.
set engine_slot {
  0 {north west R0}
  1 {south west MX}
  2 {north east MY}
  3 {south east R180}
}
set va_orient R0

# KEEP-OUTS
set sram_halo 1.08
set partition_halo 0.54                ;# two rows of the top's cells clear of a partition edge

# SPARE CELLS
set spare_clusters 10                   ;# 17 spares and a tie cell each, 1.8% of the synthesized cells

# ROUTING LAYERS
set top_max_layer M7
set partition_max_layer M6

# POWER GRID
# Partitions: M6 VDD centred on 1.08 + 4.32k and VSS on 3.24 + 4.32k from
# their own lower edge, the same in all four orientations.
set m6_strap_pitch 4.32
set m6_vdd_offset 1.08
set m6_width 0.288
set m8_width 2.0
set m8_pitch 12.96                     ;# same net; VSS 6.48 above VDD
set m9_width 2.0
set m9_pitch 8.64                      ;# same net; VSS 4.32 east of VDD
set m9_first 4.32                      ;# centre of the first VDD strap
set m7_width 0.544
set m7_pitch 10.8
set m5_pair_pitch 8.64

# POWER ESTIMATES
# Per partition for the planning abstracts, in mW: macros at the
# specification's figures plus cells from the top's own placed power per
# cell (2.3 uW a flop, 0.7 uW any other cell, at typical with 10% input
# activity), with a third more for the clock tree on the flops.
set le_power_mw 42.0                   ;# 11.0 macros, 4,226 flops, 26,371 other cells
set va_power_mw 32.0                   ;# 1.5 macros, 5,299 flops, 22,026 other cells
set supply_volts 0.70

# PARTITION CLOCK INSERTION
# Stand-in figures, min and max in ps, from the partitions' first clock trees
# (lane engine 300 to 370 ps, arbiter 260 to 320 ps at the slow corner)
set le_insertion_ps {300 370}
set va_insertion_ps {260 320}

# BUMPS
# VDD and VSS bumps in a checkerboard of 21.6 um, so each rail's bumps are
# 43.2 um apart. Every bump is centred on an M9 strap of its own rail.
set bump_pitch 43.2
set bump_size 16.0
set bump_first_x 12.96                 ;# a VDD strap
set bump_point_step 3.6                ;# feed points along the strap under a bump
