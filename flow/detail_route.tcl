# Detailed route

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
load_stage global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# Fill the rows before routing
# Decaps go in first, where they fit, and fillers close the rest; decaps placed after routing can break
# spacing to the wires next to them.
filler_placement $fill_masters
global_connect
check_placement -verbose

# Route
detailed_route -output_drc $reports_dir/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# Report and save
# The database is written before extraction, which drops the router's patches.
set_thread_count $thread_count
save_stage detail_route
time_extracted detail_route
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
