# Hand-off views

source [file dirname [info script]]/settings.tcl
set views_dir [env_or VIEWS_DIR [file dirname $results_dir]/views]
set in_db [env_or IN_DB [file dirname $results_dir]/final/$design_name.odb]
set spef_file $views_dir/$design_name.spef
file mkdir $views_dir

# Pick the session's corner
# Each timing view is written in a session that loads its corner alone, since with several corners loaded the
# fast view takes the slow corner's figures. A session without a corner writes the layout views.
set corner [env_or VIEWS_CORNER ""]
set view_tags {slow ss fast ff typical tt}
if {$corner eq ""} {
  puts "views: layout views from $in_db"
} elseif {[dict exists $view_tags $corner]} {
  set flow_corners [list $corner]
  puts "views: timing view of corner $corner from $in_db"
} else {
  error "views: unknown corner $corner, expected one of [dict keys $view_tags]"
}

# Time the functional mode on the built tree
set ::env(SDC_MODE) func
set ::clock_tree_built 1

# Load the final layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_db $in_db

# Write the layout views
if {$corner eq ""} {
  # Write the abstract
  # Every layer in use is blocked over the whole die, M8 and M9 too since the grid reaches them, so the top
  # routes no wire across the block.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  puts "wrote $views_dir/$design_name.lef"

  # Write the netlist
  write_verilog $views_dir/$design_name.v
  puts "wrote $views_dir/$design_name.v"

  # Extract the routed wires
  extract_parasitics -ext_model_file $rc_rules_file
  write_spef $spef_file
  puts "wrote $spef_file"

  # Write the functional constraints
  # The port delays count from the mean clock arrival, so the wires are read first.
  foreach flow_corner $flow_corners {
    read_spef -corner $flow_corner $spef_file
  }
  read_sdc $sdc_file
  write_sdc $views_dir/$design_name.sdc
  puts "wrote $views_dir/$design_name.sdc"
  report_worst_slack -max
  report_worst_slack -min
  return
}

# Time the corner with the extracted wires
# The ports' drivers are left out, since the model would count the clock port's driver into every arc.
if {![file exists $spef_file]} {
  error "views: no $spef_file, write the layout views first"
}
read_spef -corner $corner $spef_file
set ::env(SDC_NO_DRIVERS) 1
read_sdc $sdc_file
report_worst_slack -max
report_worst_slack -min

# Write the corner's timing view
set lib_name ${design_name}_[dict get $view_tags $corner]
write_timing_model -corner $corner -library_name $lib_name -cell_name $design_name $views_dir/$lib_name.lib
puts "wrote $views_dir/$lib_name.lib"
