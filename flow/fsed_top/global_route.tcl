# congestion map of the spine
save_image -resolution 0.7 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(REPORTS_DIR)/5_1_grt_congestion.png
