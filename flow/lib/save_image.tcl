# Picture of a placed level, without the power grid
read_db $::env(RESULTS_DIR)/3_place.odb
save_image -width 900 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
