# Repair and detailed placement

source [file dirname [info script]]/settings.tcl
load_stage stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
repair_design -max_utilization $max_utilization

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

# Save
save_stage detail_place
