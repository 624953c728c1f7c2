# ============================================================================
# image.tcl    Picture of the placed or routed block
# ============================================================================

# Run without the GUI, with QT_QPA_PLATFORM=offscreen: the GUI itself fails
# to write the file on this machine. save_image takes one display option a
# call and keeps it for the next, so the first, coarse picture only hides
# the VDD grid and the second hides VSS too and overwrites it.
set database build/flow/6_detail_place.odb
set picture  build/flow/placement.png
if {[info exists ::env(IMAGE_DATABASE)]} {
    set database $::env(IMAGE_DATABASE)
    set picture  $::env(IMAGE_FILE)
}

read_db $database
save_image -resolution 20 -display_option {Nets/Power false} $picture
save_image -resolution 2.5 -display_option {Nets/Ground false} $picture
