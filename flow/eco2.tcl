# Metal-only ECO from spare cells

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
set start_def [env_or ECO_START_DEF ""]
set patch_file [env_or ECO_PATCH ""]
set eco_name [env_or ECO_NAME eco]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_def $start_def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $patch_file

# The fix recuts masks up to M5 and V4; M6, V5 and everything above stay as released
set eco_top_level 5

# Find the top routing level that a net's wires use
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# Find an instance's centre in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Collect the free spares by kind
# A spare is free while every input is on a tie net and its output is open. The mux kind is an AO22 and an
# inverter, each usable alone.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)(?:_([a-z0-9]+))?$} [$inst getName] -> group kind index part]} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_g*_tie_* [[$iterm getNet] getName]])} {
      set usable 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set usable 0
    }
  }
  if {$usable} {
    dict lappend free [expr {$part eq "" ? $kind : $part}] $inst
  }
}
dict for {kind insts} $free {
  puts [format "eco: %-6s %3d free spares" $kind [llength $insts]]
}

# Note the fixed points of each start net: its pins' cells, the spares' ties left out
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend points [centre [$iterm getInst]]
    }
  }
  return $points
}

# List the objects of the patch with the nets on their pins
set objects {}
foreach flop $eco_flops {
  lassign $flop name register d_net qn_net
  dict set objects $name [dict create kind sdfh pins [list D $d_net QN $qn_net] output QN]
}
foreach gate $eco_gates {
  lassign $gate name kind output_pin output_net pins
  dict set objects $name [dict create kind $kind pins [concat $pins [list $output_pin $output_net]] output $output_pin]
}
set fixed [dict create]
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name
  dict lappend fixed $net_name [centre [$block findInst $inst_name]]
}
foreach net_name $eco_start_nets {
  dict set fixed $net_name [net_points [find_net $net_name]]
}

# Place each object at the mean of its nets' points
# A new net's point is the mean of its other members; a start net's is the mean of its pins. Twenty rounds of
# this settle the few gates of a patch.
set all_points [concat {*}[dict values $fixed]]
set start_x [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 0}]] / [llength $all_points]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 1}]] / [llength $all_points]}]
set position [dict create]
dict for {name object} $objects {
  dict set position $name [list $start_x $start_y]
}
proc settle {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name object} $::objects {
      if {[dict exists $::bound $name]} {
        continue
      }
      set points {}
      foreach {pin net_name} [dict get $object pins] {
        set members [expr {[dict exists $::fixed $net_name] ? [dict get $::fixed $net_name] : {}}]
        dict for {other other_object} $::objects {
          if {$other ne $name && $net_name in [dict values [dict get $other_object pins]]} {
            lappend members [dict get $::position $other]
          }
        }
        if {[llength $members] > 0} {
          lappend points [list [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]]
        }
      }
      dict set ::position $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
  }
}
set bound [dict create]
settle 20

# Bind each object to the nearest free spare of its kind
# Flops go first, then the gates in the map's order; each binding fixes the object's place for the rest.
set order [concat [lmap flop $eco_flops {lindex $flop 0}] [lmap gate $eco_gates {lindex $gate 0}]]
foreach name $order {
  set kind [dict get $objects $name kind]
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "eco: no free spare of kind $kind for $name"
  }
  set best ""
  foreach inst [dict get $free $kind] {
    set gap [distance [centre $inst] [dict get $position $name]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set bound $name $best
  dict set position $name [centre $best]
  settle 20
}

# Take each bound spare off its ties
set changed [dict create]
dict for {name inst} $bound {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      dict set changed [$tie getName] tie
      $iterm disconnect
    }
  }
}

# Create the new nets and connect the spares
foreach net_name $eco_new_nets {
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  dict set changed $net_name new
}
foreach net_name $eco_start_nets {
  dict set changed $net_name patch
}
dict for {name inst} $bound {
  foreach {pin net_name} [dict get $objects $name pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect [find_net $net_name]
  }
}
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  dict set changed [[$iterm getNet] getName] rewire
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# Trace the scan chains from their inputs
# The walk passes buffers and inverters that repair put into a chain. A link is the net from one chain cell's
# output to the next one's scan input where nothing sits between them.
set clock_of [dict create]
foreach clock $clock_ports {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [string map {\\ {}} [get_full_name $cell]] $clock
  }
}
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match $::lockup_pattern $master])} {
      return [list $inst 1]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_in_chain [$output getNet]]
          if {$found ne ""} {
            return [list [lindex $found 0] 0]
          }
        }
      }
    }
  }
  return ""
}
proc trace_chains {} {
  set ::chain_length [dict create]
  set ::links {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set length 0
    while {[set found [next_in_chain $net]] ne ""} {
      lassign $found next direct
      if {[string match $::lockup_pattern [[$next getMaster] getName]]} {
        set previous ""
        set net [[$next findITerm Q] getNet]
        continue
      }
      incr length
      if {$previous ne "" && $direct} {
        lappend ::links [list $chain $previous $next $net]
      }
      set previous $next
      set net [[$next findITerm QN] getNet]
    }
    dict set ::chain_length $chain $length
  }
}
trace_chains
puts "eco: chain lengths [dict values $chain_length]"

# Find the free-running leaf net that clocks a register
# The walk from the leaf back to the clock port passes buffers and inverters only, so no clock gate is on it.
proc free_running_clock {inst clock} {
  set net [[$inst findITerm CLK] getNet]
  set leaf $net
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $clock ? $leaf : ""}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Judge a link for a flop in a clock's domain
# Both ends must be that clock's registers on one free-running leaf net, and the link's net, the leaf and the
# next cell's scan enable must be unchanged so far and wired no higher than the fix may recut. The result is
# the leaf, or nothing.
proc link_leaf {link clock} {
  lassign $link chain from to net
  if {[dict exists $::changed [$net getName]]} {
    return ""
  }
  foreach inst [list $from $to] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $::clock_of $name] || [dict get $::clock_of $name] ne $clock || [string match spare* $name]} {
      return ""
    }
  }
  set leaf [free_running_clock $to $clock]
  if {$leaf eq "" || $leaf ne [free_running_clock $from $clock]} {
    return ""
  }
  set enable [[$to findITerm SE] getNet]
  foreach touched [list $net $leaf $enable] {
    if {[dict exists $::changed [$touched getName]] && [dict get $::changed [$touched getName]] ne "flop"} {
      return ""
    }
    if {[wire_top_level $touched] > $::eco_top_level} {
      return ""
    }
  }
  return $leaf
}

# Move a cell's scan input to a net, noting both nets as changed
proc move_scan_input {iterm net} {
  foreach touched [list [$iterm getNet] $net] {
    if {![dict exists $::changed [$touched getName]]} {
      dict set ::changed [$touched getName] scan
    }
  }
  $iterm disconnect
  $iterm connect $net
}

# Stitch each new flop into a chain of the fabric clock
# The new flop takes the link's leaf and the next flop's scan enable net, so that its clock arrives with its
# neighbours'.
set stitching {}
foreach flop $eco_flops {
  set name [lindex $flop 0]
  set inst [dict get $bound $name]
  set here [centre $inst]
  set best ""
  foreach link $links {
    lassign $link chain from to net
    set gap [expr {[distance $here [centre $from]] + [distance $here [centre $to]]}]
    if {$best ne "" && $gap >= $best_gap} {
      continue
    }
    set leaf [link_leaf $link hclk]
    if {$leaf ne ""} {
      set best [list $chain $from $to $net $leaf]
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no chain link for $name"
  }
  lassign $best chain from to net leaf
  set enable [[$to findITerm SE] getNet]
  [$inst findITerm SI] connect $net
  move_scan_input [$to findITerm SI] [[$inst findITerm QN] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect $enable
  foreach touched [list $leaf $enable] {
    dict set changed [$touched getName] flop
  }
  lappend stitching [list $name [$inst getName] $chain [$from getName] [$to getName] [$leaf getName] [$enable getName]]
  puts [format "eco: %s on %s, chain %d between %s and %s, clock %s, scan enable %s" $name [$inst getName] $chain \
    [$from getName] [$to getName] [$leaf getName] [$enable getName]]
  trace_chains
}

# Balance the chains again
# The fabric's registers share one chain behind its lockup latch, so the new flops lengthen it. A core flop
# with direct links on both sides, on one leaf with its neighbours, moves from the longest chain into a link
# of a shortest one. The nearest link wins, and one whose cells share the flop's leaf counts as 50 um nearer.
set moves {}
set leaf_bonus 50.0
while {[tcl::mathfunc::max {*}[dict values $chain_length]] - [tcl::mathfunc::min {*}[dict values $chain_length]] > 1} {
  set long [lindex [lsort -stride 2 -index 1 -integer -decreasing $chain_length] 0]
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set best ""
  for {set index 1} {$index < [llength $links]} {incr index} {
    set into [lindex $links [expr {$index - 1}]]
    set out [lindex $links $index]
    if {[lindex $into 0] != $long || [lindex $out 0] != $long || [lindex $into 2] ne [lindex $out 1]} {
      continue
    }
    set cell [lindex $into 2]
    set leaf [link_leaf $into clk]
    if {$leaf eq "" || [link_leaf $out clk] ne $leaf} {
      continue
    }
    set here [centre $cell]
    foreach link $links {
      lassign $link chain from to net
      if {[dict get $chain_length $chain] != $shortest} {
        continue
      }
      set gap [expr {[distance $here [centre $from]] + [distance $here [centre $to]]}]
      if {$best ne "" && $gap - $leaf_bonus >= $best_gap} {
        continue
      }
      set link_clock [link_leaf $link clk]
      if {$link_clock eq ""} {
        continue
      }
      if {$link_clock eq $leaf} {
        set gap [expr {$gap - $leaf_bonus}]
      }
      if {$best eq "" || $gap < $best_gap} {
        set best [list $cell $into $out $link]
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "eco: no core flop moves from chain $long to a chain of $shortest"
  }
  lassign $best cell into out link
  set short [lindex $link 0]
  set next [lindex $out 2]
  move_scan_input [$next findITerm SI] [lindex $into 3]
  move_scan_input [$cell findITerm SI] [lindex $link 3]
  move_scan_input [[lindex $link 2] findITerm SI] [[$cell findITerm QN] getNet]
  lappend moves [list [$cell getName] $long $short [[lindex $link 1] getName] [[lindex $link 2] getName]]
  puts [format "eco: moved %s from chain %d to chain %d, between %s and %s" [$cell getName] $long $short \
    [[lindex $link 1] getName] [[lindex $link 2] getName]]
  trace_chains
}
puts "eco: chain lengths [dict values $chain_length]"

# Check that every changed net may be rerouted below the frozen layers
set too_high {}
dict for {net_name reason} $changed {
  set level [wire_top_level [find_net $net_name]]
  if {$level > $eco_top_level} {
    lappend too_high "$net_name (M$level)"
  }
}
if {[llength $too_high] > 0} {
  error "eco: nets wired above M$eco_top_level would change: $too_high"
}

# Take the wires off the changed nets
dict for {net_name reason} $changed {
  set net [find_net $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set counts {}
foreach reason {new patch rewire tie flop scan} {
  lappend counts "[dict size [dict filter $changed value $reason]] $reason"
}
puts "eco: [dict size $changed] nets to route: [join $counts {, }]"

# Write the binding record
# Each object's distance is from its spare's centre to the farthest cell on its output net.
set record [open $reports_dir/${eco_name}_binding.csv w]
puts $record "object,kind,spare,cell,x_um,y_um,output_net,farthest_load_um"
foreach name $order {
  set inst [dict get $bound $name]
  set output [[$inst findITerm [dict get $objects $name output]] getNet]
  set farthest 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      set farthest [expr {max($farthest, [distance [centre $inst] [centre [$iterm getInst]]])}]
    }
  }
  lassign [$inst getLocation] x y
  puts $record [format "%s,%s,%s,%s,%.3f,%.3f,%s,%.1f" $name [dict get $objects $name kind] [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$output getName] $farthest]
}
close $record
set record [open $reports_dir/${eco_name}_stitching.csv w]
puts $record "object,spare,chain,after,before,clock_net,scan_enable_net"
foreach line $stitching {
  puts $record [join $line ,]
}
close $record
set record [open $reports_dir/${eco_name}_chain_moves.csv w]
puts $record "flop,from_chain,to_chain,after,before"
foreach line $moves {
  puts $record [join $line ,]
}
close $record
set record [open $results_dir/${eco_name}_changed_nets.txt w]
dict for {net_name reason} $changed {
  puts $record "$net_name $reason"
}
close $record

# Save the patched layout with the changed nets unrouted
write_def $results_dir/${eco_name}_patched.def
write_verilog $results_dir/${eco_name}_patched.v
puts "eco: wrote $results_dir/${eco_name}_patched.def"
