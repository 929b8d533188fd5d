# Writes STAGE_layout.png and STAGE_congestion.png of the database ODB into the folder IMAGES,
# where STAGE is the database's name. Run headless with QT_QPA_PLATFORM=offscreen.
foreach name {ODB IMAGES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "FAIL $::env(ODB) is missing"
  exit 1
}

read_db $::env(ODB)
file mkdir $::env(IMAGES)
set stage [file rootname [file tail $::env(ODB)]]
set ::layout_image [file join $::env(IMAGES) ${stage}_layout.png]
set ::congestion_image [file join $::env(IMAGES) ${stage}_congestion.png]
file delete -force $::layout_image $::congestion_image

# After global route the database holds each GCell's capacity and usage. Before it, the map is
# the placement's routing demand (RUDY).
if {[[ord::get_db_block] getGCellGrid] ne "NULL"} {
  set ::congestion_map "Routing Congestion"
  set ::congestion_source Routing
} else {
  set ::congestion_map "Estimated Congestion (RUDY)"
  set ::congestion_source RUDY
}

set ::image_error ""
gui::show {
  if {[catch {
    # LAYOUT
    # Macros with their keep-outs, cells as outlines, pins, and the supply straps in dark colours.
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/Metal1" visible false
    gui::set_display_controls "Layers/Metal5" color "#3c2c14"
    gui::set_display_controls "Layers/TopMetal1" color "#1c3a5c"
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Blockages/Placement" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 1200 $::layout_image

    # CONGESTION
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Blockages/Placement" visible false
    gui::set_display_controls "Heat Maps/$::congestion_map" visible true
    gui::set_heatmap $::congestion_source ShowLegend 1
    save_image -width 1200 $::congestion_image
  } message]} {
    set ::image_error $message
  }
} false

if {$::image_error ne ""} {
  puts "FAIL $::image_error"
  exit 1
}
foreach image [list $::layout_image $::congestion_image] {
  if {![file exists $image] || [file size $image] == 0} {
    puts "FAIL $image was not written"
    exit 1
  }
  puts "Wrote $image"
}
