# Global placement

source [file dirname [info script]]/settings.tcl
load_stage scan_swap

# Set routing layers for the congestion estimate
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place
global_placement -timing_driven -routability_driven -density $place_density

# Time the placement
estimate_parasitics -placement
report_tns
report_wns
report_design_area

# Save
save_stage global_place
