# Register cloning

source [file dirname [info script]]/settings.tcl
load_stage global_place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell registers and buffers by master
proc is_register {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    return 0
  }
  if {[string match $::clock_gate_pattern [$master getName]]} {
    return 0
  }
  return [expr {![regexp $::sync_register_regexp [$inst getName]]}]
}

proc is_buffer {inst} {
  return [string match $::buffer_pattern [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the loads behind buffers
# Buffers that synthesis or placement put on a register output are looked through, and removed once the
# register is cloned.
proc leaf_loads {net loads_name buffers_name} {
  upvar $loads_name loads
  upvar $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        leaf_loads $next loads buffers
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
}

# Read the worst slack at a register output
proc output_slack {inst} {
  set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[[[output_iterm $inst] getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    return ""
  }
  return [format %.1f $slack]
}

# Find registers over the fanout limit
# One load is kept free for the scan chain, which is stitched next.
set functional_limit [expr {$clone_fanout_limit - 1}]
set candidates {}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set iterm [output_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set loads {}
  set buffers {}
  leaf_loads [$iterm getNet] loads buffers
  if {[llength $loads] > $functional_limit} {
    lappend candidates [list [$inst getName] [llength $loads] [output_slack $inst]]
    lappend tree_buffers {*}[lmap buffer $buffers {$buffer getName}]
  }
}
puts "[llength $candidates] registers drive more than $functional_limit loads"

# Remove the buffers behind them
# An empty list would strip every buffer in the design, the clock tree too.
set tree_buffers [lsort -unique $tree_buffers]
if {[llength $tree_buffers] > 0} {
  remove_buffers {*}[lmap name $tree_buffers {get_cells $name}]
}
puts "removed [llength $tree_buffers] buffers behind them"

# Clone each register and hand each clone one group
set clone_names [dict create]
foreach candidate $candidates {
  lassign $candidate name fanout
  set inst [$block findInst $name]
  set net [[output_iterm $inst] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_loads $loads $functional_limit]

  # Keep the group nearest the register on the register
  lassign [load_point [output_iterm $inst]] own_x own_y
  set nearest 0
  set best 1e30
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [group_centre [lindex $groups $index]] x y
    set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }

  # Move the register to the centre of its own group
  lassign [group_centre [lindex $groups $nearest]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  # Create the clones at their groups' centres
  set count 0
  set names {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    incr count
    set clone_name "${name}_clone$count"
    set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$count"]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        [$clone findITerm $pin] connect $clone_net
      } elseif {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    foreach load [lindex $groups $index] {
      $load disconnect
      $load connect $clone_net
    }
    lassign [group_centre [lindex $groups $index]] x y
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    lappend names $clone_name
  }
  dict set clone_names $name $names
  puts "cloned $name ($fanout loads) into [expr {$count + 1}] registers"
}
global_connect

# Size each register of a split to its share of the loads
# The buffers that drove the loads are gone, so a single-drive flop would otherwise take the whole net.
dict for {name names} $clone_names {
  foreach register [concat [list $name] $names] {
    set inst [$block findInst $register]
    set loads [llength [[[output_iterm $inst] getNet] getITerms]]
    foreach {most drive} $clone_drives {
      if {$loads <= $most} {
        break
      }
    }
    set master [regsub {x[0-9]+_} [[$inst getMaster] getName] "${drive}_"]
    if {$master ne [[$inst getMaster] getName]} {
      replace_cell [get_cells [get_full_name [get_cells $register]]] [lindex [get_lib_cells */$master] 0]
    }
  }
}

# Time the clones
estimate_parasitics -placement

# Write the clone record
set record_file $reports_dir/clone_record.csv
set record [open $record_file w]
puts $record "register,loads_before,registers_after,largest_fanout_after,slack_before_ps,slack_after_ps"
foreach candidate $candidates {
  lassign $candidate name fanout slack_before
  set registers [concat [list $name] [dict get $clone_names $name]]
  set largest 0
  set slack_after ""
  foreach register $registers {
    set inst [$block findInst $register]
    set net [[output_iterm $inst] getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set largest [expr {max($largest, $loads)}]
    set slack [output_slack $inst]
    if {$slack ne "" && ($slack_after eq "" || $slack < $slack_after)} {
      set slack_after $slack
    }
  }
  puts $record "[string map {\\ {}} $name],$fanout,[llength $registers],$largest,$slack_before,$slack_after"
}
close $record
puts "wrote $record_file"

# Report and save
report_tns
report_wns
save_stage clone
