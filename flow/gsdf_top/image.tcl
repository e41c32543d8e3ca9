# picture of a stage's layout, for the run notes: the floorplan view shows the
# supply straps, the placement view the cells without wires
# env: TOP_ODB, TOP_IMAGE, TOP_VIEW (floorplan or placement), TOP_RESOLUTION
# (um a pixel), TOP_AREA (empty, or -area {x0 y0 x1 y1} in um)
read_db $::env(TOP_ODB)

proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(TOP_VIEW) eq "floorplan"} {
    foreach layer {M1 M2 M8 M9} { gui::set_display_controls "Layers/$layer" visible false }
  } else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Layers/*" visible false
    # one colour a unit
    set colour 0
    foreach unit {u_pose_in u_dispatch u_csr u_op_bcast u_tile_fill u_win_bcast u_reduce u_res_out u_traj_pipe} {
      select -name "$unit/*" -type Inst -highlight [expr {$colour % 8}]
      incr colour
    }
  }
  save_image -resolution $::env(TOP_RESOLUTION) {*}$::env(TOP_AREA) $::env(TOP_IMAGE)
}

gui::show draw false
