# Floorplan and layer check

source [file dirname [info script]]/../settings.tcl
set stage [env_or CHECK_STAGE final]
set report_file [env_or CHECK_REPORT $reports_dir/floorplan_check.txt]

# Read the floorplan with its grid
# The grid stage holds the floorplan as it was made, before any cell is added, and the supply pins.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $results_dir/pdn.def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "read $results_dir/pdn.def"

# Measure cells and macros
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check utilization and outline
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [expr {100.0 * $core_utilization}]
check_item utilization [expr {abs($utilization - $target) <= 1.0}] \
  [format "%.2f%% of the core (%.1f of %.1f um2), target %.0f%%" $utilization $cell_area $core_area $target]
set core_aspect_found [expr {double([$core dx]) / [$core dy]}]
set die_aspect_found [expr {double([$die dx]) / [$die dy]}]
check_item aspect [expr {abs($die_aspect_found - $core_aspect) <= 0.01 * $core_aspect}] \
  [format "die %.3f, core %.3f (width over height), target %.2f for the die" \
    $die_aspect_found $core_aspect_found $core_aspect]

# Check that a mirrored copy keeps its pins on the tracks
# The track offset at both edges must leave a whole number of pitches across the die.
foreach {side size} [list width [expr {[$die dx] / $dbu}] height [expr {[$die dy] / $dbu}]] {
  set pitches [expr {($size - 2 * $pin_track_offset) / $pin_track_pitch}]
  check_item "mirrored pins on tracks, $side" [expr {abs($pitches - round($pitches)) < 1e-6}] \
    [format "die %s %.3f um less 2 x %.3f is %.3f pitches of %.3f um" $side $size $pin_track_offset $pitches $pin_track_pitch]
}

# Tell whether two boxes overlap, one of them grown by a margin
proc boxes_overlap {box other {margin_x 0} {margin_y 0}} {
  return [expr {[$box xMin] - $margin_x < [$other xMax] && [$other xMin] < [$box xMax] + $margin_x &&
    [$box yMin] - $margin_y < [$other yMax] && [$other yMin] < [$box yMax] + $margin_y}]
}

# Check that each macro lies in the core, on the grids, apart from the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set row_grid [expr {round($row_height * $dbu)}]
set site_grid [expr {round($site_width * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $dbu}]}]
  check_item "macro $name in core" $inside $corners
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 &&
    ([$box yMin] - [$core yMin]) % $row_grid == 0 && ([$box xMin] - [$core xMin]) % $site_grid == 0}]
  check_item "macro $name on grid" $on_grid "manufacturing grid, rows and sites"
  set status [$inst getPlacementStatus]
  check_item "macro $name fixed" [expr {$status in {FIRM FIXED LOCKED COVER}}] $status
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set apart [expr {![boxes_overlap $box [$other getBBox]]}]
      check_item "macros $name and [$other getName] apart" $apart [expr {$apart ? "apart" : "overlapping"}]
    }
  }
}

# Check the symbol RAM cluster
# Two columns face a shared channel: the west one mirrored (pins east), the east one unmirrored (pins west).
set symbol_rams [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]
check_item "symbol RAM count" [expr {[llength $symbol_rams] == 4}] "[llength $symbol_rams] fakeregfile_128x64"
set columns [lsort -integer -unique [lmap inst $symbol_rams {[$inst getBBox] xMin}]]
check_item "symbol RAM columns" [expr {[llength $columns] == 2}] "[llength $columns] columns"
if {[llength $columns] == 2} {
  foreach inst $symbol_rams {
    set west [expr {[[$inst getBBox] xMin] == [lindex $columns 0]}]
    set wanted [expr {$west ? "MY" : "R0"}]
    check_item "symbol RAM [$inst getName] orientation" [expr {[$inst getOrient] eq $wanted}] "[$inst getOrient], wanted $wanted"
  }
  set top [tcl::mathfunc::max {*}[lmap inst $symbol_rams {[$inst getBBox] yMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap inst $symbol_rams {[$inst getBBox] yMin}]]
  set offset [expr {(($top + $bottom) / 2.0 - ([$core yMin] + [$core yMax]) / 2.0) / $dbu}]
  check_item "symbol RAM cluster at mid-height" [expr {abs($offset) <= $macro_grid}] [format "centre %.2f um from the core's middle" $offset]
  set west_edge [expr {([lindex $columns 0] - [$core xMin]) / $dbu}]
  check_item "symbol RAM cluster in the west" [expr {$west_edge < [$core dx] / $dbu / 3.0}] [format "%.2f um from the west edge" $west_edge]
}

# Check the tap and record RAM stack in the north-east corner
set tap_ram ""
set record_ram ""
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {set tap_ram $inst}
    fakeram7_128x64 {set record_ram $inst}
  }
}
check_item "tap and record RAMs present" [expr {$tap_ram ne "" && $record_ram ne ""}] "fakeram_256x64 and fakeram7_128x64"
set stack_bottom [$core yMin]
if {$tap_ram ne "" && $record_ram ne ""} {
  set tap_box [$tap_ram getBBox]
  set record_box [$record_ram getBBox]
  foreach inst [list $tap_ram $record_ram] {
    check_item "[$inst getName] orientation" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], pins face west in R0"
    set gap [expr {([$core xMax] - [[$inst getBBox] xMax]) / $dbu}]
    check_item "[$inst getName] at the east edge" [expr {$gap >= 0 && $gap < $site_width}] [format "%.3f um from the core's east edge" $gap]
  }
  set top_gap [expr {([$core yMax] - [$tap_box yMax]) / $dbu}]
  check_item "tap RAM at the north edge" [expr {$top_gap >= 0 && $top_gap < $macro_grid}] [format "%.3f um below the core's top" $top_gap]
  set stack_gap [expr {([$tap_box yMin] - [$record_box yMax]) / $dbu}]
  check_item "record RAM below the tap RAM" [expr {$stack_gap >= $macro_grid && $stack_gap < 2 * $macro_grid}] [format "%.3f um between them" $stack_gap]
  set stack_bottom [$record_box yMin]
}

# Check that no row enters a macro's halo
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    if {[boxes_overlap $box [$row getBBox] $halo_x $halo_y]} {
      incr intruders
    }
  }
  set halo_text "[lindex $macro_halo 0] x [lindex $macro_halo 1] um"
  check_item "halo of [$inst getName]" [expr {$intruders == 0}] "$intruders rows within $halo_text"
}

# Find the edge of a pin
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set distances [list left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set edge ""
  set best 1e30
  foreach {side distance} $distances {
    if {$distance < $best} {
      set best $distance
      set edge $side
    }
  }
  return $edge
}

# Check pin sides and layers
# East pins sit below the tap and record RAM stack; signal pins use M1 to M7, supply pins lie above M7.
set misplaced {}
set high {}
set unplaced {}
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set edge [pin_edge $bterm]
  if {$edge ne $wanted || ($edge eq "right" && [[$bterm getBBox] yMax] > $stack_bottom)} {
    lappend misplaced "$name ($edge, wanted $wanted)"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high $name
      }
    }
  }
  incr matched
}
check_item "pin sides" [expr {[llength $misplaced] == 0 && [llength $unplaced] == 0}] \
  "$matched pins; misplaced: [lrange $misplaced 0 9]; unplaced: [lrange $unplaced 0 9]"
check_item "signal pin layers" [expr {[llength $high] == 0}] "above M7: [lrange [lsort -unique $high] 0 9]"
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set levels {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  set levels [lsort -unique -integer $levels]
  check_item "$supply pins above M7" [expr {[llength $levels] > 0 && [lindex $levels 0] > 7}] "on levels $levels"
}

# Check signal wires of the checked stage for layers above M7
# The DEF's regular nets are read as text, so that any stage can be checked without loading it.
if {[stage_reached $stage global_route]} {
  set def_file [expr {$stage eq "final" ? "[file dirname $results_dir]/final/$design_name.def" : "$results_dir/$stage.def"}]
  set text [open $def_file]
  set in_nets 0
  set high_wires 0
  while {[gets $text line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {\m(M8|M9|Pad)\M} $line]} {
      incr high_wires
    }
  }
  close $text
  check_item "signal wire layers" [expr {$high_wires == 0}] "$high_wires wire segments above M7 in $def_file"
} else {
  check_skipped "signal wire layers" $stage global_route
}

check_end "floorplan check" $report_file
