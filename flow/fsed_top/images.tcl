# openroad -gui -no_init flow/fsed_top/images.tcl, with QT_QPA_PLATFORM=offscreen
# Heat maps need the GUI. The congestion map needs a global route in the same
# session, so it is routed again here with the flow's own layer settings.
# An error would leave the GUI open, so the script ends either way; its exit
# status is lost in the GUI, so the caller checks the pictures.
if {[catch {
  set root $::env(FSED_ROOT)
  set kit $root/$::env(KIT_DIR)
  set prefix $::env(IMAGE_PREFIX)

  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $root/$::env(FSED_LANE_LEF)
  read_db $root/$::env(IMAGE_DATABASE)
  set box [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  # routing of a routed database, without the supply nets
  if {[info exists ::env(IMAGE_ROUTED)]} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    save_image -area $die -resolution 0.45 ${prefix}_routing.png
    gui::set_display_controls "Misc/Instances/Names" visible true
  }

  # Saving the whole die works only with an explicit area.
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -area $die -resolution 0.45 ${prefix}_placement.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  if {[info exists ::env(IMAGE_ROUTE_ITERATIONS)]} {
    set ::env(MIN_ROUTING_LAYER) M2
    set ::env(MAX_ROUTING_LAYER) M7
    set ::env(MIN_CLK_ROUTING_LAYER) M4
    source $kit/fastroute.tcl
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
      source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    global_route -allow_congestion -congestion_iterations $::env(IMAGE_ROUTE_ITERATIONS)
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $die -resolution 0.45 ${prefix}_congestion.png
    set spine [list [lindex $die 0] [expr {[lindex $die 3] * 0.3}] [lindex $die 2] [expr {[lindex $die 3] * 0.7}]]
    save_image -area $spine -resolution 0.2 ${prefix}_congestion_spine.png
  }
} message]} {
  puts "images: $message"
  exit 1
}
exit
