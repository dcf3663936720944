set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeram7_256x32.lef
read_def $::env(DEF)

# VIEW
# Cells, memories and pins over the keep-outs; the supply mesh would hide the cells.
# The picture is about 600 pixels across.
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 600.0}]
gui::show [string map [list @RESOLUTION@ $resolution @PICTURE@ $::env(PICTURE)] {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # Without the detailed view a large design is drawn without its cells.
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution @RESOLUTION@ @PICTURE@
}] false
