# Scan chain check

source [file dirname [info script]]/../settings.tcl
set stage [env_or CHECK_STAGE final]
set report_file [env_or CHECK_REPORT $reports_dir/scan_check.txt]
load_stage $stage -def
set block [ord::get_db_block]

# Sort the sequential cells
# Spare flops, named spare*, stay out of the chains until a fix takes them. A spare with no input tied low has
# been taken by a fix and is then a scan flop like any other.
# Count the inputs of a cell that tie cells hold low
proc tied_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] eq "CORE_TIELOW"} {
        incr count
      }
    }
  }
  return $count
}

set scan_flops {}
set spare_flops {}
set used_spares {}
set sync_flops {}
set latches {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match $clock_gate_pattern $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare* $name] && [tied_inputs $inst] > 0} {
    lappend spare_flops $inst
  } elseif {[string match spare* $name]} {
    lappend scan_flops $inst
    lappend used_spares $name
  } elseif {[regexp $sync_register_regexp $name]} {
    lappend sync_flops $inst
  } elseif {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  } elseif {[string match $lockup_pattern $master_name]} {
    lappend latches $inst
  } else {
    lappend plain $inst
  }
}

# Check that every flop but the synchronizers is a scan flop
if {[stage_reached $stage scan_swap]} {
  set sync_scanned [lmap inst $sync_flops {expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
  check_item "scan flops" [expr {[llength $plain] == 0}] \
    "[llength $scan_flops] scan flops, [llength $sync_flops] synchronizer flops; not scan: [lrange [lmap inst $plain {$inst getName}] 0 9]"
  check_item "synchronizers kept out" [expr {[llength $sync_flops] > 0 && [llength $sync_scanned] == 0}] \
    "[llength $sync_flops] synchronizer flops found by name; scan flops among them: $sync_scanned"
} else {
  check_skipped "scan flops" $stage scan_swap
}

# Check that each spare flop has every input tied low
# A flop with a spare's name that is wired into the logic would otherwise escape the chain checks.
set untied {}
foreach inst $spare_flops {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set tied 0
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] eq "CORE_TIELOW"} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check_item "spare flops tied" [expr {[llength $untied] == 0}] \
  "[llength $spare_flops] spare flops, left out of the chains; inputs not tied low: [lrange $untied 0 9]; taken by a fix and chained as scan flops: $used_spares"

# Check the chain count against the ports and the settings
# The specification asks for 8 chains. The ports exist from synthesis on, so this item needs no stitched stage.
set specified_chains 8
set port_counts {scan_in 0 scan_out 0}
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_in|scan_out)\[[0-9]+\]$} [$bterm getName] -> kind]} {
    dict incr port_counts $kind
  }
}
set counts [list [dict get $port_counts scan_in] [dict get $port_counts scan_out] $scan_chain_count]
check_item "scan chain count" [expr {$counts eq [lrepeat 3 $specified_chains]}] \
  "[lindex $counts 0] scan inputs, [lindex $counts 1] scan outputs, $scan_chain_count chains in the settings, $specified_chains specified"

# Find the next scan cell behind a net
# The walk passes buffers and inverters that repair may have put into the chain, and counts the inversions.
proc next_in_chain {net inversions_name} {
  upvar $inversions_name inversions
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list cell $inst $inversions]
    } elseif {[string match $::lockup_pattern $master] && $pin eq "D"} {
      lappend found [list cell $inst $inversions]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set step [expr {[string match INV* $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set deeper [expr {$inversions + $step}]
          lappend found {*}[next_in_chain [$output getNet] deeper]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

# Trace each chain from its scan input
if {[stage_reached $stage stitch]} {
  set clock_of {}
  foreach clock $clock_ports {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [get_full_name $cell] $clock
    }
  }
  set seen {}
  set lengths {}
  set traced_chains [tcl::mathfunc::max $scan_chain_count [dict get $port_counts scan_in]]
  for {set chain 0} {$chain < $traced_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set ending ""
    set problems {}
    set previous_clock ""
    set previous_cell ""
    set after_latch 0
    while {$net ne "NULL"} {
      set inversions 0
      set next [next_in_chain $net inversions]
      if {[llength $next] != 1} {
        lappend problems "[llength $next] scan loads after [expr {$previous_cell eq {} ? {the scan input} : [$previous_cell getName]}]"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set ending $object
        break
      }
      set name [$object getName]
      if {[dict exists $seen $name]} {
        lappend problems "$name is in chains [dict get $seen $name] and $chain"
        break
      }
      dict set seen $name $chain
      if {[string match $lockup_pattern [[$object getMaster] getName]]} {
        set after_latch 1
        set net [[$object findITerm Q] getNet]
        set previous_cell $object
        continue
      }
      incr length
      set clock [expr {[dict exists $clock_of [string map {\\ {}} $name]] ? [dict get $clock_of [string map {\\ {}} $name]] : "none"}]
      if {$previous_clock ne "" && $clock ne $previous_clock && !$after_latch} {
        lappend problems "clock changes from $previous_clock to $clock at $name without a lockup latch"
      }
      set previous_clock $clock
      set previous_cell $object
      set after_latch 0
      set net [[$object findITerm QN] getNet]
    }
    if {$ending ne "scan_out\[$chain\]"} {
      lappend problems "ends at '$ending', not scan_out\[$chain\]"
    }
    if {$previous_cell ne "" && [regexp $sync_register_regexp [$previous_cell getName]]} {
      lappend problems "ends on a synchronizer"
    }
    lappend lengths $length
    check_item "chain $chain" [expr {[llength $problems] == 0 && $length > 0}] "$length flops; [join $problems {; }]"
  }

  # Check that every scan flop is in a chain
  set missing [lmap inst $scan_flops {expr {[dict exists $seen [$inst getName]] ? [continue] : [$inst getName]}}]
  check_item "all scan flops chained" [expr {[llength $missing] == 0}] "[llength $missing] not in a chain: [lrange $missing 0 9]"
  set unused [lmap inst $latches {expr {[dict exists $seen [$inst getName]] ? [continue] : [$inst getName]}}]
  check_item "lockup latches in chains" [expr {[llength $unused] == 0}] "[llength $latches] latches; outside chains: $unused"

  # Check the balance
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check_item "chains balanced" [expr {$longest - $shortest <= 1}] "lengths $lengths"
} else {
  check_skipped "scan chains" $stage stitch
}

check_end "scan check" $report_file
