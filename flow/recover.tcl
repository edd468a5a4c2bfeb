# Leakage recovery

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
set from_stage [file rootname [file tail [env_or IN_DB $results_dir/eco.odb]]]
load_stage $from_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Read the leakage of each kit cell at TT
# The flow's sessions load SS and FF only, so the TT figure is summed from the Liberty leakage of each cell:
# the state-free value where the cell gives one, else the mean over its states, each summed over supplies.
proc liberty_leakage {files} {
  set leakage [dict create]
  foreach path $files {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    for {set index 0} {$index < [llength $starts]} {incr index 2} {
      set name [string range $text {*}[lindex $starts [expr {$index + 1}]]]
      set first [lindex $starts $index 1]
      set last [expr {$index + 2 < [llength $starts] ? [lindex $starts [expr {$index + 2}] 0] : [string length $text]}]
      set states [dict create]
      foreach {group body} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} [string range $text $first $last]] {
        if {![regexp {value\s*:\s*"?([-0-9.eE+]+)} $body -> value]} {
          continue
        }
        set when ""
        regexp {when\s*:\s*"([^"]*)"} $body -> when
        dict set states $when [expr {[dict exists $states $when] ? [dict get $states $when] + $value : $value}]
      }
      if {[dict exists $states ""]} {
        dict set leakage $name [dict get $states ""]
      } elseif {[dict size $states] > 0} {
        dict set leakage $name [expr {[::tcl::mathop::+ {*}[dict values $states]] / [dict size $states]}]
      }
    }
  }
  return $leakage
}
set tt_leakage [liberty_leakage $lib_files(typical)]
puts "recover: TT leakage of [dict size $tt_leakage] kit cells read"

# Measure the layout
# The SLVT share counts placed standard cells without fill, decaps, taps and spares, as the SLVT check does.
# Leakage counts every standard cell with a Liberty view, spares included. Taps, fill and decaps have none,
# and the SRAMs' single view does not change.
proc layout_figures {} {
  set slvt 0
  set cells 0
  set leakage 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![dict exists $::tt_leakage $name]} {
      error "no TT leakage for $name"
    }
    set leakage [expr {$leakage + [dict get $::tt_leakage $name]}]
    if {[string match spare* [$inst getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [dict create cells $cells slvt $slvt share [expr {100.0 * $slvt / $cells}] leakage [expr {$leakage * 1e-6}] \
    setup [worst_slack -max -corner slow] hold [worst_slack -min -corner fast]]
}

# Time with extracted wires
time_extracted recover_start
set before [layout_figures]
puts [format "recover: before, SLVT %d of %d cells (%.1f%%), TT leakage %.2f uW, setup %.2f ps at SS, hold %.2f ps at FF" \
  {*}[lmap key {slvt cells share leakage setup hold} {dict get $before $key}]]
report_worst_slack -max
report_worst_slack -min

# Read the worst setup and hold slack through a cell
proc cell_slack {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# Collect the SLVT cells that may change
# Clock gates and every cell that drives or passes a clock (tree buffers, gates) keep their cells, so that
# the tree stays as it was built. A flop's clock pin is a load of the tree, whose capacitance differs by
# about 3% between the flavours, so flops may change. Each candidate has an LVT twin of the same footprint
# and pins, so no wire changes.
set candidates {}
set kept [dict create clock 0 dont_touch 0 setup 0]
set clock_flops 0
set clock_leakage {0.0 0.0}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set on_clock [string match $clock_gate_pattern $name]
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && (!$flop || [$iterm isOutputSignal])} {
      set on_clock 1
    }
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[llength [get_property $pin clocks]] > 0 && (!$flop || [get_property $pin direction] eq "output")} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    dict incr kept clock
    incr clock_flops [[$inst getMaster] isSequential]
    lassign $clock_leakage now as_lvt
    set clock_leakage [list [expr {$now + [dict get $tt_leakage $name]}] \
      [expr {$as_lvt + [dict get $tt_leakage [regsub {_SL$} $name _L]]}]]
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
    continue
  }
  lassign [cell_slack $inst] setup hold
  if {$setup < $recover_setup_margin} {
    dict incr kept setup
    continue
  }
  lappend candidates [list $inst $setup $hold]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "recover: [llength $candidates] SLVT cells may change; kept: [dict get $kept clock] on clock nets,\
  [dict get $kept dont_touch] dont_touch, [dict get $kept setup] under $recover_setup_margin ps of setup slack"

# Take the fill out
# Each gap's fill takes the implant of the cell beside it, so it is placed again after the swaps.
remove_fillers

# Swap in batches, the cells with the most slack first
# After each batch, a swapped cell whose worst path falls under the setup margin at SS, or under the hold
# margin at FF where it started above it, marks a failing path. The batch's cells on failing paths are
# swapped back, earlier cells only where no cell of the batch fails with them, and the timing is read
# again until no swapped cell fails.
set swapped [dict create]
set undone 0
set batch_size [expr {max(1, int(ceil(double([llength $candidates]) / $recover_batch_count)))}]
for {set start 0} {$start < [llength $candidates]} {incr start $batch_size} {
  set batch [lrange $candidates $start [expr {$start + $batch_size - 1}]]
  set batch_names [dict create]
  foreach item $batch {
    lassign $item inst setup hold
    set master [[$inst getMaster] getName]
    if {![replace_cell [get_cells [$inst getName]] [regsub {_SL$} $master _L]]} {
      error "recover: [$inst getName] could not take [regsub {_SL$} $master _L]"
    }
    dict set swapped [$inst getName] [list $inst $master $hold]
    dict set batch_names [$inst getName] 1
  }
  set batch_undone 0
  for {set round 0} {$round < 10} {incr round} {
    set failing {}
    dict for {name record} $swapped {
      lassign $record inst master start_hold
      lassign [cell_slack $inst] setup hold
      if {$setup < $recover_setup_margin || $hold < min($start_hold, $eco_hold_margin)} {
        lappend failing $name
      }
    }
    if {[llength $failing] == 0} {
      break
    }
    set in_batch [lmap name $failing {expr {[dict exists $batch_names $name] ? $name : [continue]}}]
    if {[llength $in_batch] > 0} {
      set failing $in_batch
    }
    foreach name $failing {
      lassign [dict get $swapped $name] inst master
      if {![replace_cell [get_cells $name] $master]} {
        error "recover: $name could not take $master again"
      }
      dict unset swapped $name
    }
    incr batch_undone [llength $failing]
  }
  if {[llength $failing] > 0} {
    error "recover: [llength $failing] swapped cells still fail the margins after 10 rounds"
  }
  incr undone $batch_undone
  puts [format "recover: batch from %.1f ps of setup slack, %d cells, %d swapped back; %d swapped so far, setup %.2f ps at SS" \
    [lindex $batch 0 1] [llength $batch] $batch_undone [dict size $swapped] [worst_slack -max -corner slow]]
}

# Place the fill again and connect supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

# Save and stream the GDS
save_stage recover
set python [env_or PYTHON_EXE python3]
exec $python [file dirname [info script]]/stream_gds.py \
  --def $results_dir/recover.def --gds $results_dir/recover.gds --tech $layer_map_file \
  --lef $tech_lef {*}[concat {*}[lmap lef $cell_lefs {list --lef $lef}]] \
  {*}[concat {*}[lmap gds $cell_gds {list --cells $gds}]] >@ stdout 2>@ stderr
puts "wrote $results_dir/recover.gds"

# Time the saved layout on wires extracted again
time_extracted recover
set after [layout_figures]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Count the swaps by function
set functions [dict create]
dict for {name record} $swapped {
  regexp {^([A-Z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_SL$} [lindex $record 1] -> function
  dict incr functions $function
}

# Write the figures
set lines [list "Leakage recovery from stage $from_stage: SLVT cells swapped to their LVT twins" ""]
lappend lines [format "%-36s %12s %12s" "" before after]
lappend lines [format "%-36s %12s %12s" "SLVT cells" [dict get $before slvt] [dict get $after slvt]]
lappend lines [format "%-36s %12s %12s" "standard cells counted" [dict get $before cells] [dict get $after cells]]
lappend lines [format "%-36s %11.1f%% %11.1f%%" "SLVT share" [dict get $before share] [dict get $after share]]
lappend lines [format "%-36s %12.2f %12.2f" "leakage at TT, standard cells (uW)" [dict get $before leakage] [dict get $after leakage]]
lappend lines [format "%-36s %12.2f %12.2f" "worst setup slack at SS (ps)" [dict get $before setup] [dict get $after setup]]
lappend lines [format "%-36s %12.2f %12.2f" "worst hold slack at FF (ps)" [dict get $before hold] [dict get $after hold]]
lappend lines "" "Cells swapped: [dict size $swapped] of [llength $candidates] candidates, $undone swapped back after their batch"
lappend lines "SLVT cells kept: [dict get $kept clock] on clock nets, [dict get $kept dont_touch] dont_touch,\
  [dict get $kept setup] under $recover_setup_margin ps of setup slack"
lappend lines [format "SLVT cells on clock nets: %d, %d of them flops; TT leakage %.2f uW, %.2f uW as LVT" \
  [dict get $kept clock] $clock_flops {*}[lmap value $clock_leakage {expr {$value * 1e-6}}]]
lappend lines "Swapped by function: [lsort -stride 2 -index 1 -integer -decreasing $functions]" ""
lappend lines "Leakage is the sum of each logic cell's Liberty leakage at TT (its state-free value, else the mean over"
lappend lines "its states); taps, fill and decaps have no Liberty view and the SRAMs are left out. Slack is the router's,"
lappend lines "on wires extracted from the saved layout, with the SS and FF corners loaded."
set report_file $reports_dir/recover.txt
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "wrote $report_file"

# Stop on slack lost outside the margins
# Paths through no swapped cell can still change with the load of a swapped input.
if {[dict get $after setup] < min([dict get $before setup], $recover_setup_margin) - 0.01 ||
    [dict get $after hold] < min([dict get $before hold], $eco_hold_margin) - 0.01} {
  error "recover: worst slack fell below the margins"
}
