# Register fanout check

source [file dirname [info script]]/../settings.tcl
set stage [env_or CHECK_STAGE final]
set report_file [env_or CHECK_REPORT $reports_dir/fanout_check.txt]

# Skip stages before cloning
if {![stage_reached $stage clone]} {
  check_skipped "register fanout" $stage clone
  check_end "fanout check" $report_file
  exit 0
}
load_stage $stage -def
set block [ord::get_db_block]

# Count the loads of each register in the checked units
set checked 0
set over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match $clock_gate_pattern [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set in_unit 0
  foreach unit $fanout_units {
    if {[string match "$unit.*" $name]} {
      set in_unit 1
    }
  }
  if {!$in_unit} {
    continue
  }
  incr checked
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > $clone_fanout_limit} {
      lappend over "$name ($loads)"
    }
  }
}

# Judge
check_item "registers found" [expr {$checked > 0}] "$checked registers in [join $fanout_units {, }]"
check_item "register fanout" [expr {[llength $over] == 0}] \
  "[llength $over] registers drive more than $clone_fanout_limit loads: [lrange $over 0 19]"
check_end "fanout check" $report_file
