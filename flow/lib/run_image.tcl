read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# The picture is drawn headless, so the view is set through save_image.
gui::show "" false
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  -display_option {Tracks/Pref false} $::env(IMAGE)
