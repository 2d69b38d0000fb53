# Picture of a placed or routed level, without the power grid
set database 3_place.odb
if { [info exists ::env(IMAGE_DATABASE)] } {
  set database $::env(IMAGE_DATABASE)
}
read_db $::env(RESULTS_DIR)/$database
save_image -width 900 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
