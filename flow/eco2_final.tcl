# Final database of a metal-only ECO

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
set eco_name [env_or ECO_NAME eco]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_def $results_dir/${eco_name}_spliced.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Save and stream the GDS
save_stage $eco_name
set python [env_or PYTHON_EXE python3]
exec $python [file dirname [info script]]/stream_gds.py \
  --def $results_dir/$eco_name.def --gds $results_dir/$eco_name.gds --tech $layer_map_file \
  --lef $tech_lef {*}[concat {*}[lmap lef $cell_lefs {list --lef $lef}]] \
  {*}[concat {*}[lmap gds $cell_gds {list --cells $gds}]] >@ stdout 2>@ stderr
puts "wrote $results_dir/$eco_name.gds"

# Time the layout on extracted wires
time_extracted $eco_name
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Report the paths through the patch and the new flops' clocks
# The spares that the patch took are listed in the binding record.
set channel [open $reports_dir/${eco_name}_binding.csv]
gets $channel
set spares {}
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    lappend spares [lindex [split $line ,] 2]
  }
}
close $channel
set endpoints {}
foreach spare $spares {
  set inst [$block findInst $spare]
  if {[[$inst getMaster] isSequential]} {
    lappend endpoints [get_pins $spare/D]
  }
}
foreach corner $flow_corners {
  foreach delay {max min} {
    puts "eco: worst $delay path into the new flops at $corner"
    report_checks -corner $corner -path_delay $delay -to $endpoints -format full_clock_expanded -fields {slew cap fanout}
    puts "eco: worst $delay path through the patch at $corner"
    report_checks -corner $corner -path_delay $delay -through [get_pins [lmap spare $spares {expr {"$spare/*"}}]] \
      -format full_clock_expanded
  }
}
