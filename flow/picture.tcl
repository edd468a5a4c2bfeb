# Layout picture

source [file dirname [info script]]/settings.tcl

# Read a saved stage as DEF
# The picture is drawn from the DEF, which every place-and-route tool writes alike.
set stage [env_or PICTURE_STAGE final]
set def_file [env_or PICTURE_DEF $results_dir/$stage.def]
set picture_file [env_or PICTURE_FILE $reports_dir/$stage.png]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
puts "read $def_file"

# Save the picture without the supply mesh
# Display settings go with save_image, since the other display commands need the GUI.
save_image -width [env_or PICTURE_WIDTH 1600] -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $picture_file
puts "wrote $picture_file"
