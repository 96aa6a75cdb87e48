# the lane master back to its class before the database is written
set lane_master [[ord::get_db] findMaster fsed_lane]
if {[$lane_master getType] ne "RING"} {
  error "global_route: fsed_lane is [$lane_master getType], expected RING from the pre-route hook"
}
$lane_master setType BLOCK

# congestion map of the spine
save_image -resolution 0.7 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(REPORTS_DIR)/5_1_grt_congestion.png
