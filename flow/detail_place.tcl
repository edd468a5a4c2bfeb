# Repair and detailed placement

source [file dirname [info script]]/settings.tcl
load_stage stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer unread inputs
# Sign-off wants a buffer at every port that switches, also at an input that the logic leaves unread (ahb_htrans[0]).
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] != "INPUT" || [llength [$net getITerms]] > 0} {
    continue
  }
  set name "unread_[regsub -all {[^A-Za-z0-9]} [$term getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_out]
  set box [$term getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "detail_place: buffer $name on unread input [$term getName]"
}
global_connect

# Keep the input buffers
# Repair removes a buffer that has no load, which would leave a port without its buffer.
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getIoType] != "INPUT" || [$term getSigType] != "SIGNAL"} {
    continue
  }
  set pins [[$term getNet] getITerms]
  if {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] getName] == $port_buffer} {
    [[lindex $pins 0] getInst] setDoNotTouch 1
  }
}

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
