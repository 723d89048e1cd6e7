# Layout picture of a database
#
# Run as: QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl
# with DB (the .odb), PNG (an absolute path) and WIDTH (pixels) in the environment, and DENSITY=1 for the
# placement density map.

read_db $::env(DB)

# Hide the supply grid, which would cover the cells and signal wires
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Show the placement density where asked, since at a whole block's width no cell is drawn
if {[info exists ::env(DENSITY)] && $::env(DENSITY)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(WIDTH) {*}$options $::env(PNG)
puts "layout picture: wrote $::env(PNG)"
