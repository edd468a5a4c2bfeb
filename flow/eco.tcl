# Timing ECO on the routed layout

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
load_stage finish
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Read parasitics
# Sign-off's own extraction is read where the flow names its files, one for each corner.
set spef_files [list slow [env_or ECO_SPEF_SLOW ""] fast [env_or ECO_SPEF_FAST ""]]
if {[dict get $spef_files slow] ne "" && [dict get $spef_files fast] ne ""} {
  foreach corner $flow_corners {
    read_spef -corner $corner [dict get $spef_files $corner]
    puts "read [dict get $spef_files $corner] for $corner"
  }
} else {
  time_extracted eco_start
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Note every cell's place, master and pins
set before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    lappend pins [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

# Legalize new and resized cells only
# Unchanged cells are locked, so that their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    lappend pins [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  set now [list [$inst getLocation] [[$inst getMaster] getName] $pins]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "rerouting [dict size $touched] nets"

# Route the changes
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $reports_dir/eco_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
set_thread_count $thread_count

# Fill, connect and save
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage eco

# Stream the GDS
set python [env_or PYTHON_EXE python3]
exec $python [file dirname [info script]]/stream_gds.py \
  --def $results_dir/eco.def --gds $results_dir/eco.gds --tech $layer_map_file \
  --lef $tech_lef {*}[concat {*}[lmap lef $cell_lefs {list --lef $lef}]] \
  {*}[concat {*}[lmap gds $cell_gds {list --cells $gds}]] >@ stdout 2>@ stderr
puts "wrote $results_dir/eco.gds"

# Report
time_extracted eco
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
