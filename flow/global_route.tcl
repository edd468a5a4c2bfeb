# Global route

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
load_stage spares
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reserve room on the lower layers
# Dense cell pins crowd M2 and M3, so the router is told to leave part of them free.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/congestion.rpt -verbose

# Repair on routed wires
estimate_parasitics -global_routing
report_tns
report_wns
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Route the changes
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repaired.rpt

# Report and save
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
save_stage global_route
