# ============================================================================
# grid.tcl    Power strap pitch shared by macro placement and grid
# ============================================================================

set strap_pitch  27.995
set strap_offset 5.63
set strap_gap    1.8

# A turned SRAM has its supply strips horizontal, parallel to met5. It is
# placed this far above a multiple of the strap pitch from the core's lower
# edge, where three of its strips lie under straps of their own net. The
# 512-word macro's vccd1 strips lie 671.84 um apart, 24 pitches, and its
# upper vssd1 strip 3.4 um above the upper one, the spacing of a strap
# pair. The 256-word macro's strips lie 468.52 um apart, off the pitch, and
# at 7.395 um its upper vccd1 and vssd1 strips and its lower vssd1 strip
# lie under straps.
set strap_offsets {
    sky130_sram_2kbyte_1rw1r_32x512_8 0.0
    sky130_sram_1kbyte_1rw1r_32x256_8 7.395
}
