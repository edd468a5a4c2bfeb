# Scan flop swap

source [file dirname [info script]]/settings.tcl
load_stage pdn -no_constraints

# Find the scan enable net
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable_net
}


# Pick the scan twin of a flop master
# Flops with Q get the twin with QN and an inverter behind it, since every scan flop of the kit has only QN.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return [list SDF${edge}${drive}_$suffix 0]
  }
  if {[regexp {^DFF([HL])Q(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return [list SDF${edge}${drive}_$suffix 1]
  }
  return {}
}

# Replace one flop by its scan twin under the same name
proc swap_flop {inst twin_name scan_enable_net} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
  foreach {pin net} $connections {
    if {[$twin findITerm $pin] ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable_net

  # Give the scan input the data net until the chains are stitched
  # The flop then keeps its function whatever the scan enable, and no input is left open.
  [$twin findITerm SI] connect [[$twin findITerm D] getNet]
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  return $twin
}

# Put an inverter behind the QN of a swapped flop
proc invert_output {twin net suffix} {
  set block [ord::get_db_block]
  set name [$twin getName]
  set inner [odb::dbNet_create $block "${name}_qn"]
  [$twin findITerm QN] connect $inner
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_$suffix] "${name}_q"]
  [$inverter findITerm A] connect $inner
  [$inverter findITerm Y] connect $net
}

# Swap every flop but the synchronizers
set swapped 0
set inverted 0
set kept_sync {}
set kept_other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match $clock_gate_pattern [$master getName]]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {[regexp $sync_register_regexp $name]} {
    lappend kept_sync $name
    continue
  }
  if {$twin eq ""} {
    lappend kept_other "$name ([$master getName])"
    continue
  }
  lassign $twin twin_name needs_inverter
  set q_net ""
  if {$needs_inverter} {
    set q_net [[$inst findITerm Q] getNet]
  }
  set new_inst [swap_flop $inst $twin_name $scan_enable_net]
  incr swapped
  if {$needs_inverter && $q_net ne "NULL"} {
    regexp {_(ASAP7_75t_[A-Z]+)$} $twin_name -> suffix
    invert_output $new_inst $q_net $suffix
    incr inverted
  }
}
puts "swapped $swapped flops to scan flops, $inverted of them with an output inverter"
puts "kept [llength $kept_sync] synchronizer flops: [lsort $kept_sync]"
foreach item $kept_other {
  puts "kept without scan twin: $item"
}

# Stop on sequential cells that cannot join a chain
if {[llength $kept_other] > 0} {
  error "[llength $kept_other] sequential cells have no scan twin"
}

# Connect supplies and save
global_connect
save_stage scan_swap
