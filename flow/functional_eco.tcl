# Functional ECO on the released layout

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
load_stage start
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set patch_file $::env(ECO_PATCH)
set eco_name [env_or ECO_NAME eco]

# Create, connect and reconnect for the patch
proc eco_net_create {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_inst_create {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc eco_connect {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  [$inst findITerm $pin] connect [eco_find_net $net_name]
}

# Move a register's pin to a new net, and give back the net it leaves
proc eco_reconnect {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no register $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_find_net $net_name]
  return [expr {$old eq "NULL" ? "" : [$old getName]}]
}

# Time the registers that the patch rewires, before and after
proc report_patched {when} {
  global reports_dir eco_name patched_pins flow_corners
  set file $reports_dir/${eco_name}_paths_$when.txt
  file delete $file
  foreach pin $patched_pins {
    foreach corner $flow_corners {
      foreach delay {max min} {
        puts "$when, corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}]:"
        report_checks -to $pin -corner $corner -path_delay $delay -format end
        report_checks -to $pin -corner $corner -path_delay $delay -format full -digits 3 -fields {fanout cap slew} >> $file
      }
    }
  }
  puts "wrote $file"
}

# Read the pins that the patch rewires
set patched_pins {}
set patch_channel [open $patch_file r]
foreach line [split [read $patch_channel] \n] {
  if {[regexp {eco_reconnect \{([^\}]+)\} (\w+)} $line -> register pin]} {
    lappend patched_pins $register/$pin
  }
}
close $patch_channel
puts "the patch rewires [llength $patched_pins] register pins"

# Time the start database with its routed wires
time_extracted ${eco_name}_start
report_worst_slack -max
report_worst_slack -min
report_patched before

# Note every cell's place, master and pins
set before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    lappend pins [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}

# Apply the patch
remove_fillers
global_route -start_incremental
source $patch_file
puts "patch: [llength $eco_new_cells] new cells, [llength $eco_cut_nets] register pins moved"

# Remove the logic that only fed the moved pins
# A driver goes when none of its outputs has a load left, and then its own inputs are looked at.
set removed {}
set loose_nets $eco_cut_nets
set pending $eco_cut_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match $clock_gate_pattern [$master getName]]} {
    continue
  }
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set used 1
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        set used 1
      }
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend loose_nets {*}$inputs
  lappend removed "[$driver getName] [$master getName]"
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend pending {*}$inputs
}
puts "removed [llength $removed] cells that only fed the moved pins"

# Start each new cell at the mean of the cells that it connects to
set dbu [$block getDbUnitsPerMicron]
foreach inst $eco_new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "new cell [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new_cells $inst] < 0} {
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
foreach name $loose_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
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
detailed_route -output_drc $reports_dir/${eco_name}_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
set_thread_count $thread_count

# Fill, connect and save
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage $eco_name

# List what changed
set channel [open $reports_dir/${eco_name}_changes.txt w]
foreach inst $eco_new_cells {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed {
  puts $channel "removed $item"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "rerouted $name"
}
close $channel
puts "changes: [llength $eco_new_cells] cells added, [llength $removed] removed, [dict size $touched] nets rerouted"

# Stream the GDS
set python [env_or PYTHON_EXE python3]
exec $python [file dirname [info script]]/stream_gds.py \
  --def $results_dir/$eco_name.def --gds $results_dir/$eco_name.gds --tech $layer_map_file \
  --lef $tech_lef {*}[concat {*}[lmap lef $cell_lefs {list --lef $lef}]] \
  {*}[concat {*}[lmap gds $cell_gds {list --cells $gds}]] >@ stdout 2>@ stderr
puts "wrote $results_dir/$eco_name.gds"

# Time the result
time_extracted $eco_name
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_patched after
