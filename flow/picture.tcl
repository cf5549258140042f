# a picture of a layout from its DEF: QT_QPA_PLATFORM=offscreen openroad -exit picture.tcl
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# views: the whole layout, placement without wires, or clock nets and cells
proc draw {} {
  set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "layout"}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  switch $view {
    placement {
      gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    clocks {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Nets/Clock" visible true
      gui::set_display_controls "Instances/*" visible false
      gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
      gui::set_display_controls "Instances/Macro" visible true
    }
  }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
  save_image -resolution [expr {$width / $pixels}] $::env(PICTURE_PNG)
}
gui::show draw false
