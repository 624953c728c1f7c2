# ============================================================================
# grid.tcl    Power strap pitch shared by macro placement and grid
# ============================================================================

# A turned SRAM has its supply strips horizontal, parallel to met5. Its two
# vccd1 strips lie 671.84 um apart, 24 times this pitch, and its upper vssd1
# strip 3.4 um above the upper vccd1 strip. A turned macro placed on this
# pitch therefore has met5 straps of the right net on three of its strips.
set strap_pitch  27.995
set strap_offset 5.63
set strap_gap    1.8
