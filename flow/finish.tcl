# Finishing

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
load_stage detail_route

# Fill any gap left and connect supplies
# The rows were filled before routing; this closes gaps that an edit since then has opened.
filler_placement $fill_masters
global_connect
check_placement -verbose

# Save the final database, DEF and netlist
save_stage finish

# Stream the GDS
# KLayout merges the cells' GDS into the DEF with the kit's layer map.
set python [env_or PYTHON_EXE python3]
set gds_file $results_dir/finish.gds
exec $python [file dirname [info script]]/stream_gds.py \
  --def $results_dir/finish.def --gds $gds_file --tech $layer_map_file \
  --lef $tech_lef {*}[concat {*}[lmap lef $cell_lefs {list --lef $lef}]] \
  {*}[concat {*}[lmap gds $cell_gds {list --cells $gds}]] >@ stdout 2>@ stderr
puts "wrote $gds_file"

# Report timing and area
time_extracted finish
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_cell_usage

# Estimate the static drop of each rail
# The platform gives M8 and M9 no resistance; the extraction rules' values stand in, and the rails are fed
# from their pins on M9 as the block's pins will be.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.2
report_power -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}
