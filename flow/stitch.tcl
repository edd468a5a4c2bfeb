# Scan chain stitching

source [file dirname [info script]]/settings.tcl
load_stage clone
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect scan flops by clock
# Chains are filled clock by clock, so that at most one chain per clock boundary needs a lockup latch.
set domains {}
set chained {}
foreach clock $clock_ports {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} {
      continue
    }
    dict set chained [$inst getName] $clock
    lappend flops $inst
  }
  lappend domains $clock $flops
  puts "[llength $flops] scan flops on $clock"
}

# Check that no scan flop is left without a clock
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    error "scan flop [$inst getName] is clocked by none of $clock_ports"
  }
}

# Order flops along bands of the core
# The bands run west to east and back, one band per chain, so that each chain stays within a strip.
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $scan_chain_count}]
proc serpentine {flops core band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $inst $band $key]
  }
  return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]
}
set order {}
set clock_of {}
foreach {clock flops} $domains {
  foreach inst [serpentine $flops $core $band_height] {
    lappend order $inst
    lappend clock_of $clock
  }
}

# Cut the order into chains of equal length
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set end [expr {($total * ($chain + 1)) / $scan_chain_count}]
  lappend chains [list $start [expr {$end - 1}]]
  set start $end
}

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on a flop output
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# Put a lockup latch between two clocks
# The latch is open while the launching clock is low, which holds the data for the capturing clock's edge.
proc lockup_latch {from to chain} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] "scan_lockup_$chain"]
  set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm D] connect [output_net $from]
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $latch setPlacementStatus PLACED
  puts "lockup latch in chain $chain between [$from getName] and [$to getName]"
  return $latch_net
}

# Drive a scan output from the chain's last flop
# The RTL ties the scan outputs low until now: the port's buffer is kept and its tie replaced by the chain.
proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  set driver NULL
  set other_loads 0
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr other_loads
      }
    }
  }
  set own_net [expr {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 1 && $other_loads == 0}]
  if {$own_net && $driver ne "NULL" && [string match $::buffer_pattern [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    remove_dead_ties $tie_net
    return
  }
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dead_ties $old_net
  }
  set port_net [odb::dbNet_create $block "${port}_scan"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_enable_buffer] "${port}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Remove tie cells that drive nothing
proc remove_dead_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Stitch each chain
set report [open $reports_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [lindex $chains $chain] first last
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_inst ""
  set previous_clock ""
  set lockups 0
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $order $index]
    set clock [lindex $clock_of $index]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set previous_net [lockup_latch $previous_inst $inst $chain]
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous_net
    set previous_net [output_net $inst]
    set previous_inst $inst
    set previous_clock $clock
  }
  drive_scan_out "scan_out\[$chain\]" $previous_net
  set length [expr {$last - $first + 1}]
  set clocks [lsort -unique [lrange $clock_of $first $last]]
  puts "chain $chain: $length flops on [join $clocks {, }], $lockups lockup latches"
  puts $report "chain $chain length $length clocks [join $clocks ,] lockups $lockups first [[lindex $order $first] getName] last [[lindex $order $last] getName]"
}
close $report

# Collect the scan enable loads behind buffers and inverter pairs
proc enable_loads {net polarity loads_name cells_name} {
  upvar $loads_name loads
  upvar $cells_name cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend cells $inst
      set next_polarity [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          enable_loads [$output getNet] $next_polarity loads cells
        }
      }
    } else {
      lappend loads [list $iterm $polarity]
    }
  }
}

# Take the scan enable's old buffers out
set enable_net [port_net $scan_enable_port]
set found {}
set old_cells {}
enable_loads $enable_net 0 found old_cells
set enable_pins {}
foreach item $found {
  lassign $item iterm polarity
  if {$polarity != 0} {
    error "scan enable reaches [[$iterm getInst] getName] inverted"
  }
  lappend enable_pins $iterm
}
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && $net ne $enable_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $enable_pins {
  $iterm disconnect
}
puts "scan enable drives [llength $enable_pins] pins; removed [llength $old_cells] old buffers"

# Build the scan enable tree by location
# Each level groups its loads by place under the fanout limit and drives each group from a buffer at its centre.
set level 0
set loads $enable_pins
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set index 0
  foreach group [split_loads $loads $scan_enable_fanout] {
    set name "scan_enable_tree_${level}_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] $name]
    set net [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      $load connect $net
    }
    lassign [group_centre $group] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr index
  }
  puts "scan enable tree level $level: $index buffers"
  set loads $next
  incr level
}
foreach load $loads {
  $load connect $enable_net
}

# Connect supplies, time and save
global_connect
estimate_parasitics -placement
report_tns
report_wns
save_stage stitch
