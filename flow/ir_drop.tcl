# Static IR drop of the final layout

source [file dirname [info script]]/settings.tcl
set power_file [env_or IR_POWER_FILE ""]
set report_file [env_or IR_REPORT $reports_dir/ir_drop.txt]
set drop_limit [env_or IR_DROP_LIMIT_PCT ""]
if {![string is double -strict $drop_limit]} {
  error "ir drop: no limit given (IR_DROP_LIMIT_PCT)"
}
set supply_volts 0.7
if {$power_file eq "" || ![file exists $power_file]} {
  error "ir drop: no instance power file (IR_POWER_FILE=$power_file)"
}

# Load the final layout at the typical corner
set flow_corners {typical}
load_stage final -no_constraints

# Give M8 and M9 their resistance
# The platform leaves them without one, which stops the grid analysis; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Set each instance's power from the sign-off run
# The SRAMs take the figures of the specification on top of their views' power, as the sign-off run does.
array set macro_watts {fakeregfile_128x64 1.5e-3 fakeram_256x64 2.0e-3 fakeram7_128x64 1.0e-3}
set total 0.0
set count 0
set source [open $power_file]
gets $source header
if {[lindex [split $header \t] 5] ne "total_w"} {
  error "ir drop: $power_file has no total_w column: $header"
}
while {[gets $source line] >= 0} {
  lassign [split $line \t] name master internal switching leakage watts
  if {![string is double -strict $watts]} {
    error "ir drop: cannot read the line '$line' of $power_file"
  }
  if {[info exists macro_watts($master)]} {
    set watts [expr {$watts + $macro_watts($master)}]
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst $name -power $watts -corner typical
  }
  set total [expr {$total + $watts}]
  incr count
}
close $source
puts [format "ir drop: %d instances, %.3f mW" $count [expr {$total * 1e3}]]
set instances [llength [[ord::get_db_block] getInsts]]
check_item "instance power" [expr {$count == $instances && $total > 0}] \
  [format "%d of %d instances, %.3f mW" $count $instances [expr {$total * 1e3}]]

# Solve each rail, fed over the whole top layer of its block pins
set report [open $report_file w]
foreach net {VDD VSS} {
  set voltage_file $reports_dir/ir_${net}.csv
  analyze_power_grid -net $net -corner typical -source_type FULL -voltage_file $voltage_file
  set worst 0.0
  set nodes 0
  set voltages [open $voltage_file]
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $voltages
  set share [expr {100.0 * $worst / $supply_volts}]
  puts $report [format "%s: worst drop %.3f mV, %.3f%% of %.2f V over %d nodes" $net [expr {$worst * 1e3}] $share $supply_volts $nodes]
  check_item "drop $net" [expr {$nodes > 0 && $share <= $drop_limit}] \
    [format "%.3f%% (at most %.1f%%) over %d nodes" $share $drop_limit $nodes]
}
close $report
check_end "ir drop" [string map {.txt _check.txt} $report_file]
