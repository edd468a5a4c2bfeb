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

  # Write the pin order
  # Each edge lists its pins in order, west and east from south to north, north and south from west to east.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pin_lines {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      set along [expr {$edge in {W E} ? $y : $x}]
      set layer [[lindex [[lindex [$pin getBoxes] 0] getTechLayer] 0] getName]
      lappend pin_lines [list $edge $along [$term getName] $layer]
    }
  }
  set pin_file [open $views_dir/${design_name}_pins.csv w]
  puts $pin_file "edge,order,pin,layer,position_um"
  set units [$block getDbUnitsPerMicron]
  foreach edge {W E N S} {
    set order 0
    foreach line [lsort -integer -index 1 [lsearch -all -inline -index 0 $pin_lines $edge]] {
      lassign $line side along name layer
      puts $pin_file [format "%s,%d,%s,%s,%.3f" $edge $order $name $layer [expr {double($along) / $units}]]
      incr order
    }
  }
  close $pin_file
  puts "wrote $views_dir/${design_name}_pins.csv with [llength $pin_lines] pins"

  # Write the netlist
  write_verilog $views_dir/$design_name.v
  puts "wrote $views_dir/$design_name.v"

  # Extract the routed wires
  extract_parasitics -ext_model_file $rc_rules_file
  write_spef $spef_file
  puts "wrote $spef_file"

  # Write the functional constraints
  # The port delays count from the mean clock arrival, so the wires are read first. Drivers are left
  # out, since write_sdc names the slow library in each set_driving_cell, which no other corner loads.
  foreach flow_corner $flow_corners {
    read_spef -corner $flow_corner $spef_file
  }
  set ::env(SDC_NO_DRIVERS) 1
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
