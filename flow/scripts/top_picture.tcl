# Picture of the top level

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Draw cells, partitions and pins without the supply straps, in a window that is never shown
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set ::picture_resolution [expr {$height / 1200}]
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::picture_resolution $::env(TOP_PNG)
  gui::hide
} false
puts "picture: wrote $::env(TOP_PNG)"
