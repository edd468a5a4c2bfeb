# Clock tree

source [file dirname [info script]]/settings.tcl
load_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Find the clock gate of each SRAM clock pin
# Each SRAM clock pin is driven by a gate of its own, which the RTL enables on the port's accesses.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] {
    if {![get_property $lib_pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $lib_pin name]]
    set gated_net [$iterm getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set gate NULL
    foreach driver [$gated_net getITerms] {
      if {[$driver isOutputSignal] && [string match $clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL" || [llength [$gated_net getITerms]] != 2} {
      error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend sram_clocks $iterm $gate $gate_clock [$gate_clock getNet]
  }
}

# Take the SRAM clock gates off the clock nets
# The tree builder would give the SRAMs a macro tree of their own, clocked far from their flops.
foreach {iterm gate gate_clock net} $sram_clocks {
  $gate_clock disconnect
}
puts "took [expr {[llength $sram_clocks] / 4}] SRAM clock gates off the clock nets"

# Build the tree
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter -balance_levels -apply_ndr none]
run_hook cts_options
clock_tree_synthesis {*}$cts_options

# Collect the tree below a clock net
# The walk passes buffers only, so that a gated branch is not taken for the free one.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $::buffer_pattern [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the leaf buffers of each SRAM's clock with the arrival at their inputs
# Leaves drive registers or gates and no SRAM; the arrival is the slow corner's, on the estimated wires.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
foreach {iterm gate gate_clock root_net} $sram_clocks {
  if {[dict exists $leaves $root_net]} {
    continue
  }
  set found {}
  foreach leaf [tree_nets $root_net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match $::buffer_pattern [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    set drives_sram 0
    foreach load [$leaf getITerms] {
      if {![$load isOutputSignal] && ![string match $::buffer_pattern [[[$load getInst] getMaster] getName]]} {
        incr sinks
        set drives_sram [expr {$drives_sram || [[[$load getInst] getMaster] isBlock]}]
      }
    }
    if {$sinks == 0 || $drives_sram} {
      continue
    }
    set buffer [$driver getInst]
    set arrival [get_property [get_pins "[get_full_name [get_cells [$buffer getName]]]/A"] arrival_max_rise]
    lappend found [list $buffer $arrival]
  }
  dict set leaves $root_net $found
}

# Hang each SRAM clock gate on the register tree
# The gate, sized up and moved beside its pin, takes the input of a leaf buffer, so that the SRAM is
# clocked with the flops of that leaf and its clock pin (25 fF) does not slow the leaf. The gate is slower
# than a leaf buffer, so the leaf is the nearest one whose input sees the usual arrival less the gate's
# lead; a shallow branch near the SRAM would clock it early.
set dbu [$block getDbUnitsPerMicron]
set hung {}
foreach {iterm gate gate_clock root_net} $sram_clocks {
  set found [dict get $leaves $root_net]
  set arrivals [lsort -real [lmap item $found {lindex $item 1}]]
  set usual [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set target [expr {$usual - $sram_clock_gate_lead}]
  puts [format "leaf inputs of %s: %d, arrival %.1f to %.1f ps, median %.1f, target %.1f" [$root_net getName] \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $usual $target]
  lassign [load_point $iterm] pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach item $found {
    lassign $item buffer arrival
    if {abs($arrival - $target) > $clock_leaf_tolerance} {
      continue
    }
    lassign [load_point [$buffer findITerm Y]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    error "no leaf input within $clock_leaf_tolerance ps of $target ps for $name"
  }
  set parent_net [[$best findITerm A] getNet]
  $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
  $gate_clock connect $parent_net
  [$iterm getNet] setSigType CLOCK
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {abs($pin_x * $dbu - [$macro_box xMin]) < abs($pin_x * $dbu - [$macro_box xMax]) ? -1 : 1}]
  set x [expr {round($pin_x * $dbu) + $side * round(([lindex $macro_halo 0] + 1.0) * $dbu)}]
  $gate setLocation $x [expr {round($pin_y * $dbu)}]
  $gate setPlacementStatus PLACED
  puts [format "hung the gate %s of %s on %s beside the leaf buffer %s, %.1f um away" [$gate getName] $name \
    [$parent_net getName] [$best getName] $best_distance]
  set nearest [lsort -real -index 0 [lmap item $found {
    lassign [load_point [[lindex $item 0] findITerm Y]] x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [lindex $item 0]
  }]]
  lappend hung [list $name $gate $gate_clock $iterm [lrange $nearest 0 [expr {$sram_clock_gate_tries - 1}]]]
}

# Time each SRAM clock against the registers, and move a gate that lands far from them
# A leaf far from the SRAM puts a long wire ahead of the gate. Such a gate tries the leaf inputs nearest
# its pin and keeps the one that clocks the SRAM nearest the register mean plus the goal, late at the
# slow corner on the estimated wires.
proc sram_offset {iterm mean} {
  set pin [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property $pin arrival_max_rise] - $mean}]
}
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock [lindex $clock_ports 0] -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "register mean on %s: %.1f ps late" [lindex $clock_ports 0] $register_mean]
foreach item $hung {
  lassign $item name gate gate_clock iterm nearest
  set offset [sram_offset $iterm $register_mean]
  if {abs($offset - $sram_clock_offset_goal) <= $clock_leaf_tolerance} {
    puts [format "%s lands %+.1f ps from the register mean" $name $offset]
    continue
  }
  set best_net [$gate_clock getNet]
  set best_offset $offset
  foreach candidate $nearest {
    lassign $candidate distance buffer
    set net [[$buffer findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    set tried [sram_offset $iterm $register_mean]
    puts [format "  %s on %s, %.1f um away: %+.1f ps" $name [$net getName] $distance $tried]
    if {abs($tried - $sram_clock_offset_goal) < abs($best_offset - $sram_clock_offset_goal)} {
      set best_net $net
      set best_offset $tried
    }
  }
  $gate_clock disconnect
  $gate_clock connect $best_net
  estimate_parasitics -placement
  puts [format "%s lands %+.1f ps from the register mean on %s, %+.1f ps before" $name $best_offset \
    [$best_net getName] $offset]
}

# Give the trunk wide wires and double spacing
# The kit's width tables allow no double width: the trunk takes the next width they list.
# Trunk nets are clock nets that drive no register, gate or SRAM.
set widths {}
set spacings {}
foreach {layer width} $clock_trunk_widths {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend widths $layer $width
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / [$block getDbUnitsPerMicron]}]
}
create_ndr -name $clock_ndr_name -width $widths -spacing $spacings
set trunk 0
foreach clock $clock_ports {
  foreach tree_net [tree_nets [[$block findBTerm $clock] getNet]] {
    set leaf 0
    foreach load [$tree_net getITerms] {
      if {![$load isOutputSignal] && ![string match $::buffer_pattern [[[$load getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    if {!$leaf && [$tree_net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr $clock_ndr_name -net [$tree_net getName]
      incr trunk
    }
  }
}
puts "gave $trunk trunk nets the rule $clock_ndr_name"
global_connect

# Read the constraints again behind the tree
# Port budgets count from the mean clock arrival, which the constraints take from the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Report the tree
report_clock_skew
report_clock_latency
report_tns
report_wns

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage cts
