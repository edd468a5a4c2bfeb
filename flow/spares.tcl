# Spare cells

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Name the function of a kit cell
# The function is the master name less its drive and flavour, so that INVx2_ASAP7_75t_SL counts as INV.
proc cell_function {master_name} {
  if {[regexp {^([A-Z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_(L|R|SL)$} $master_name -> function]} {
    return $function
  }
  return $master_name
}

# Count the functions of the placed logic
set functions [dict create]
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  dict incr functions [cell_function [$master getName]]
  incr logic_count
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $functions]
puts "spares: $logic_count placed logic cells in [dict size $functions] functions; the most used:"
foreach {function count} [lrange $ranked 0 29] {
  puts [format "  %-8s %6d  %5.1f%%" $function $count [expr {100.0 * $count / $logic_count}]]
}

# Size the groups
set group_cells 0
set group_inputs 0
foreach {kind count masters} $spare_mix {
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is not in the libraries"
    }
    incr group_cells $count
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr group_inputs $count
      }
    }
  }
}
set group_count [expr {max(1, round($spare_share * $logic_count / $group_cells))}]
set ties_per_group [expr {int(ceil(double($group_inputs) / $clone_fanout_limit))}]
puts "spares: $group_count groups of $group_cells cells with $group_inputs inputs on $ties_per_group tie cells each"
foreach {kind count masters} $spare_mix {
  set used [expr {[dict exists $functions [cell_function [lindex $masters 0]]] ? [dict get $functions [cell_function [lindex $masters 0]]] : 0}]
  puts [format "  %-6s %2d a group (%s), %.1f%% of the spares; the netlist has %d %s" $kind $count [join $masters " + "] \
    [expr {100.0 * $count * [llength $masters] / $group_cells}] $used [cell_function [lindex $masters 0]]]
}

# Sample the standard-cell area
# The rows leave out the SRAMs and their halos, so a point counts where it lies on a row.
set row_spans [dict create]
set core [$block getCoreArea]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - [$core yMin]) / $row_pitch}] [list [$box xMin] [$box xMax]]
}
proc on_rows {x y} {
  set index [expr {int(floor(($y - [$::core yMin]) / $::row_pitch))}]
  if {![dict exists $::row_spans $index]} {
    return 0
  }
  foreach span [dict get $::row_spans $index] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set pitch [expr {round($spare_sample_pitch * $dbu)}]
set samples {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[on_rows $x $y]} {
      lappend samples [expr {$x / $dbu}] [expr {$y / $dbu}]
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}
puts [format "spares: standard-cell area %.0f um2 in %d rows, %d points on a %.1f um grid" $row_area \
  [llength [$block getRows]] [expr {[llength $samples] / 2}] $spare_sample_pitch]

# Find the nearest of a set of points
proc nearest {x y points} {
  set best 1e30
  set best_index -1
  set index 0
  foreach {px py} $points {
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best} {
      set best $distance
      set best_index $index
    }
    incr index
  }
  return [list $best_index $best]
}

# Spread the group centres over the area
# The first centres are picked farthest apart. Each round then moves every centre, first to the mean of the
# points nearest to it and later to the middle of their farthest spread. The round kept has the smallest
# largest distance, and of those the smallest mean distance.
lassign [nearest [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}] $samples] first
set centres [lrange $samples [expr {2 * $first}] [expr {2 * $first + 1}]]
set gaps {}
foreach {x y} $samples {
  lappend gaps [expr {abs($x - [lindex $centres 0]) + abs($y - [lindex $centres 1])}]
}
while {[llength $centres] < 2 * $group_count} {
  set far 0
  set index 0
  foreach gap $gaps {
    if {$gap > [lindex $gaps $far]} {
      set far $index
    }
    incr index
  }
  set cx [lindex $samples [expr {2 * $far}]]
  set cy [lindex $samples [expr {2 * $far + 1}]]
  lappend centres $cx $cy
  set index 0
  foreach {x y} $samples {
    lset gaps $index [expr {min([lindex $gaps $index], abs($x - $cx) + abs($y - $cy))}]
    incr index
  }
}
set best_radius 1e30
set best_mean 1e30
for {set round 0} {$round <= $spare_spread_rounds} {incr round} {
  set sums [lrepeat $group_count {0.0 0.0 0 1e30 -1e30 1e30 -1e30}]
  set radius 0.0
  set total 0.0
  foreach {x y} $samples {
    lassign [nearest $x $y $centres] group distance
    set radius [expr {max($radius, $distance)}]
    set total [expr {$total + $distance}]
    lassign [lindex $sums $group] sx sy n u_low u_high v_low v_high
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    lset sums $group [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n] [expr {min($u_low, $u)}] \
      [expr {max($u_high, $u)}] [expr {min($v_low, $v)}] [expr {max($v_high, $v)}]]
  }
  set mean [expr {$total / ([llength $samples] / 2)}]
  if {$radius < $best_radius - 1e-6 || ($radius < $best_radius + 1e-6 && $mean < $best_mean)} {
    set best_radius $radius
    set best_mean $mean
    set best_centres $centres
  }
  set moved {}
  foreach sum $sums {
    lassign $sum sx sy n u_low u_high v_low v_high
    if {$round < $spare_spread_rounds / 2} {
      lassign [nearest [expr {$sx / $n}] [expr {$sy / $n}] $samples] index
    } else {
      set u [expr {($u_low + $u_high) / 2.0}]
      set v [expr {($v_low + $v_high) / 2.0}]
      lassign [nearest [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}] $samples] index
    }
    lappend moved {*}[lrange $samples [expr {2 * $index}] [expr {2 * $index + 1}]]
  }
  set centres $moved
}
set centres $best_centres
puts [format "spares: every point lies within %.1f um of a group centre, %.1f um on average" $best_radius $best_mean]

# Number the groups from the south-west
set ordered {}
foreach {x y} $centres {
  lappend ordered [list $x $y]
}
set ordered [lsort -real -index 1 [lsort -real -index 0 $ordered]]

# Note the cells placed so far
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

# Create each group beside its centre, tied low
# The cells start in a block of three rows on the centre; detailed placement moves them to free sites nearby.
# Each tie cell drives at most the flow's fanout bound. A kind of several cells is measured at its first.
set spares {}
set tie_master [[ord::get_db] findMaster $spare_tie_master]
set group 0
foreach centre $ordered {
  lassign $centre cx cy
  set prefix "spare_g$group"
  set left [expr {round(($cx - $spare_block_width / 2.0) * $dbu)}]
  set right [expr {$left + round($spare_block_width * $dbu)}]
  set x $left
  set y [expr {[$core yMin] + (int(floor(($cy * $dbu - [$core yMin]) / $row_pitch)) - 1) * $row_pitch}]
  set inputs {}
  set members {}
  foreach {kind count masters} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      foreach master_name $masters {
        set name "${prefix}_${kind}_$index"
        if {[llength $masters] > 1} {
          append name _[string tolower [cell_function $master_name]]
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        lappend members $inst $kind [expr {$master_name eq [lindex $masters 0]}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
  }
  for {set tie 0} {$tie < $ties_per_group} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master "${prefix}_tielo_$tie"]
    set net [odb::dbNet_create $block "${prefix}_tie_$tie"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$tie * $clone_fanout_limit}] [expr {($tie + 1) * $clone_fanout_limit - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members $inst tielo 0
  }
  foreach {inst kind measured} $members {
    if {$x > $left && $x + [[$inst getMaster] getWidth] > $right} {
      set x $left
      incr y $row_pitch
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    lappend spares $inst $kind $group $measured
  }
  incr group
}
global_connect
puts "spares: created [expr {[llength $spares] / 4}] cells in $group_count groups"

# Keep the spare logic from repair
# Repair would remove the unloaded gates and split the ties. Spare flops stay free, since a dont_touch flop
# stops the tree builder (ODB-0370) where a later run builds the tree again.
foreach {inst kind group measured} $spares {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# Legalize the spares alone
# Every other cell is locked, so that the tree and the placement stay as they are.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# List the spares
set list_file $reports_dir/spare_cells.csv
set list [open $list_file w]
puts $list "name,cell,kind,group,x_um,y_um"
set points [dict create]
foreach {inst kind group measured} $spares {
  lassign [$inst getLocation] x y
  puts $list [format "%s,%s,%s,%d,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] $kind $group \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set box [$inst getBBox]
  if {$measured} {
    dict lappend points $kind [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
close $list
puts "wrote $list_file"

# Measure how far each point of the area lies from a spare of each kind
# The distance is Manhattan, from the grid's points to the spares' centres.
set coverage_file $reports_dir/spare_coverage.csv
set coverage [open $coverage_file w]
puts $coverage "kind,spares,largest_distance_um,farthest_x_um,farthest_y_um"
dict for {kind kind_points} $points {
  set largest 0.0
  set farthest {0 0}
  foreach {x y} $samples {
    set distance [lindex [nearest $x $y $kind_points] 1]
    if {$distance > $largest} {
      set largest $distance
      set farthest [list $x $y]
    }
  }
  puts $coverage [format "%s,%d,%.1f,%.1f,%.1f" $kind [expr {[llength $kind_points] / 2}] $largest {*}$farthest]
  puts [format "spares: %-6s %4d spares, largest distance %5.1f um (at %.1f, %.1f)" $kind [expr {[llength $kind_points] / 2}] \
    $largest {*}$farthest]
}
close $coverage
puts "wrote $coverage_file"

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage spares
