# ----------------------------------------------------------------------------
# image.tcl  Picture of the placed or routed layout
# ----------------------------------------------------------------------------
set stage $::env(IMAGE_STAGE)
read_db $::env(BUILD)/$stage.odb

# Cells and pins, without supply and signal wiring
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
if {$stage eq "4_place"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Spare cells in the first highlight colour
set spares [select -type Inst -name $::env(SPARE_PREFIX)* -highlight 0]
if {!$spares} {
    error "image: no instance matches $::env(SPARE_PREFIX)*"
}

# Offscreen, the picture needs its area and width given
set image [file join $::env(REPORTS) $::env(IMAGE_NAME)]
set die   [[ord::get_db_block] getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
file delete $image
save_image -area $area -width 1200 $image
if {![file exists $image]} {
    error "image: $image was not written"
}

# ----------------------------------------------------------------------------
# Spare groups of the routed layout
# ----------------------------------------------------------------------------
# On the routed layout the wiring hides the highlight, so a second picture
# leaves the wiring out
if {$stage ne "4_place"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    set image [file join $::env(REPORTS) [file rootname $::env(IMAGE_NAME)]_spares.png]
    file delete $image
    save_image -area $area -width 1200 $image
    if {![file exists $image]} {
        error "image: $image was not written"
    }
}
