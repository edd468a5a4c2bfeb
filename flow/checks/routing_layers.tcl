# Routing layer check

source [file dirname [info script]]/../settings.tcl
set stage [env_or CHECK_STAGE final]
set report_file [env_or CHECK_REPORT $reports_dir/routing_layers_check.txt]

# Skip stages before global placement
# The layers are first set for the congestion estimate of global placement and are saved with each stage after it.
if {![stage_reached $stage global_place]} {
  check_skipped "routing layers" $stage global_place
  check_end "routing layer check" $report_file
  exit 0
}

# Read the stage's database
# A DEF holds no layer range, so the database itself is read.
set db_file [expr {$stage eq "final" ? "[file dirname $results_dir]/final/$design_name.odb" : "$results_dir/$stage.odb"}]
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "read $db_file"

# Name a routing level
proc level_name {level} {
  set layer [$::tech findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "level $level" : [$layer getName]}]
}

# Find the routing levels of a range such as M2-M7
proc range_levels {range} {
  set levels {}
  foreach name [split $range -] {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      error "$name in range $range is no routing layer"
    }
    lappend levels [$layer getRoutingLevel]
  }
  if {[llength $levels] != 2} {
    error "range $range does not name two layers"
  }
  return $levels
}

# Compare the saved ranges with the settings
foreach {kind range found} [list \
    signal $signal_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] \
    clock $clock_layers [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]] {
  set wanted [range_levels $range]
  set found_text [join [lmap level $found {level_name $level}] -]
  check_item "$kind routing layers" [expr {$found eq $wanted}] "$found_text in $db_file, $range in the settings"
}

# Hold the top layer to M7
# The specification keeps signal routing on M1 to M7, below the supply straps.
set top [tcl::mathfunc::max [$block getMaxRoutingLayer] [$block getMaxLayerForClock]]
check_item "top routing layer" [expr {$top >= 1 && $top <= 7}] "[level_name $top], at most M7"

check_end "routing layer check" $report_file
