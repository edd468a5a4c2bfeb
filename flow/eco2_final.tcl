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

# Write the clock arrival at the new flops and at the interrupt registers
# The arrival is the clock path's time at the flop's clock pin, read from the report of a path that it starts.
proc clock_arrival {inst corner} {
  set name [string map {\\ {}} [$inst getName]]
  with_output_to_variable text {
    report_checks -from [get_pins [$inst getName]/CLK] -corner $corner -path_delay max -format full_clock_expanded
  }
  foreach line [split $text \n] {
    if {[string first "$name/CLK (" $line] >= 0} {
      return [lindex $line 1]
    }
  }
  error "eco: no clock arrival for $name at $corner"
}
set flops {}
foreach spare $spares {
  set inst [$block findInst $spare]
  if {[[$inst getMaster] isSequential]} {
    lappend flops $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_regs.irq_status*} [$inst getName]] || [string match {u_regs.irq_enable*} [$inst getName]]} {
    lappend flops $inst
  }
}
set record [open $reports_dir/${eco_name}_clock_arrivals.csv w]
puts $record "flop,clock_net,[join [lmap corner $flow_corners {expr {"${corner}_ps"}}] ,]"
foreach inst $flops {
  set arrivals [lmap corner $flow_corners {clock_arrival $inst $corner}]
  puts $record "[string map {\\ {}} [$inst getName]],[[[$inst findITerm CLK] getNet] getName],[join $arrivals ,]"
}
close $record
puts "eco: wrote $reports_dir/${eco_name}_clock_arrivals.csv"
