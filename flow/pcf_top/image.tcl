read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# The top is drawn 2400 pixels wide, about 4 pixels a micron. Narrower
# pictures leave out rows of 0.27 um, and with them every standard cell.
gui::show "" false
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  -display_option {Tracks/Pref false} $::env(IMAGE)
