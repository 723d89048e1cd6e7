# Layout picture of a database
#
# Run as: QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl
# with DB (the .odb), PNG (an absolute path) and WIDTH (pixels) in the environment.

read_db $::env(DB)

# Hide the supply grid, which would cover the cells and signal wires
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
puts "layout picture: wrote $::env(PNG)"
