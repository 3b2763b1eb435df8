# Picture of a placed layout

foreach lef $::env(BANK_LEFS) {
  read_lef $lef
}
read_def $::env(BANK_DEF)

# Draw cells, macros and pins without the supply straps, in a window that is
# never shown, with the spare cells and revision cells highlighted
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set ::picture_resolution [expr {$height / 1200}]
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_CELLS_ONLY)]} {
    gui::set_display_controls "Nets/*" visible false
  }
  select -type Inst -name spare_* -highlight 0
  select -type Inst -name u_csr.g_rev* -highlight 1
  gui::fit
  save_image -resolution $::picture_resolution $::env(BANK_PNG)
  gui::hide
} false
puts "picture: wrote $::env(BANK_PNG)"
