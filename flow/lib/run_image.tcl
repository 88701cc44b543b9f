read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# The picture is drawn headless, so the view is set through save_image. A wide
# block is drawn at about 4 pixels a micron, since narrower pictures leave out
# rows of 0.27 um and with them every standard cell.
gui::show "" false
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} -display_option {Tracks/Pref false} $::env(IMAGE)
