# Stream path slack by stage

source [file dirname [info script]]/../settings.tcl
set stage [env_or CHECK_STAGE final]
set report_file [env_or CHECK_REPORT $reports_dir/stream_slack.txt]
if {![stage_reached $stage global_place]} {
  check_skipped "stream path" $stage global_place
  check_end "stream slack" $report_file
  exit 0
}
set ::clock_tree_built [stage_reached $stage cts]
load_stage $stage -def
time_stage $stage

# Take the sign-off run's parasitics where they are given
source [file dirname [info script]]/common/parasitics.tcl
read_signoff_parasitics
set scan_pin_names {SI SE}

# Find the registers behind a set of pins
# Scan inputs and enables are passed by, since the chains join flops of every stage.
proc registers_behind {pins} {
  set cells {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    if {[get_property $pin is_port] || [get_property $pin name] in $::scan_pin_names} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] && ![string match fake* [get_property $cell ref_name]]} {
      lappend cells [get_full_name $cell]
    }
  }
  return [lsort -unique $cells]
}

# Find the registers ahead of a set of pins
proc registers_ahead {pins} {
  set cells {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $cells]
}

# Collect the output pins and the data pins of registers
proc outputs_of {names} {
  return [get_pins -of_objects [get_cells $names] -filter "direction == output"]
}
proc data_pins_of {names} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $names] -filter "direction == input"] {
    if {![get_property $pin is_register_clock] && [get_property $pin name] ni $::scan_pin_names} {
      lappend pins $pin
    }
  }
  return $pins
}

# Number registers by their least distance from the inputs and to the outputs
# A stream stage holds the registers on the shortest register paths from the sample inputs to the sample
# outputs; NCO, control and reset registers that feed the stages lie off those paths.
set inputs [get_ports {rx_i* rx_q*}]
set outputs [get_ports {str_i* str_q*}]
set forward [dict create]
set front [registers_behind $inputs]
for {set depth 1} {$depth <= 12 && [llength $front] > 0} {incr depth} {
  set next {}
  foreach name $front {
    if {![dict exists $forward $name]} {
      dict set forward $name $depth
      lappend next $name
    }
  }
  set front [expr {[llength $next] ? [registers_behind [outputs_of $next]] : {}}]
}
set backward [dict create]
set front [registers_ahead $outputs]
for {set depth 1} {$depth <= 12 && [llength $front] > 0} {incr depth} {
  set next {}
  foreach name $front {
    if {![dict exists $backward $name]} {
      dict set backward $name $depth
      lappend next $name
    }
  }
  set front [expr {[llength $next] ? [registers_ahead [data_pins_of $next]] : {}}]
}

# Gather the stages of the shortest stream paths
set shortest 1000
dict for {name depth} $forward {
  if {$depth == 1 && [dict exists $backward $name]} {
    set shortest [expr {min($shortest, [dict get $backward $name])}]
  }
}
set stages {}
for {set index 1} {$index <= $shortest && $shortest < 1000} {incr index} {
  set names {}
  dict for {name depth} $forward {
    if {$depth == $index && [dict exists $backward $name] && [dict get $backward $name] == $shortest + 1 - $index} {
      lappend names $name
    }
  }
  lappend stages $names
}

# Widen each stage by the registers beside it
# The quarter-wave table's amplitudes and the sign flops feed the next stage as the samples do but lie
# off the sample paths, so each stage also takes the registers ahead of the next stage that no stage holds.
set staged [concat {*}$stages]
set side_stages {}
for {set index 0} {$index < [llength $stages]} {incr index} {
  set next [lindex $stages [expr {$index + 1}]]
  set ahead [expr {[llength $next] ? [registers_ahead [data_pins_of $next]] : {}}]
  set side {}
  foreach name $ahead {
    if {$name ni $staged} {
      lappend side $name
    }
  }
  lappend side_stages [lsort -unique $side]
}

# Put the registers of the valid and marker inputs beside the first stage
# The marker accept path loads the NCO from these inputs, so the NCO registers join the first stage too.
set control_inputs [get_ports {rx_valid rx_frag}]
set first_side [lindex $side_stages 0]
foreach name [registers_behind $control_inputs] {
  if {$name ni $staged} {
    lappend first_side $name
  }
}
lset side_stages 0 [lsort -unique $first_side]

# Find the worst setup slack between two sets, or into a set from any start when no start is given
proc worst_slack {from to} {
  if {$from eq ""} {
    set paths [find_timing_paths -to $to -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Report each hop
set report [open $report_file w]
set hops {}
set previous $inputs
set previous_name "rx_i, rx_q inputs"
set index 0
foreach names $stages side $side_stages {
  incr index
  set slack [worst_slack $previous [data_pins_of $names]]
  set widened [concat $names $side]
  set any_slack [worst_slack "" [data_pins_of $widened]]
  lappend hops [list "$previous_name to stage $index" [llength $widened] $slack $any_slack]
  set previous [get_cells $names]
  set previous_name "stage $index"
}
lappend hops [list "$previous_name to str_i, str_q outputs" [llength $outputs] [worst_slack $previous $outputs] \
  [worst_slack "" $outputs]]

# Time the first hop from the valid and marker inputs too
set first [lindex $hops 0]
set control_slack [worst_slack $control_inputs [data_pins_of [concat [lindex $stages 0] [lindex $side_stages 0]]]]
if {$control_slack ne "" && ([lindex $first 3] eq "" || $control_slack < [lindex $first 3])} {
  lset hops 0 3 $control_slack
}
puts $report "The sample column times the sample registers of one stage to the next; the stage column times every"
puts $report "register of the stage, with the table, sign, valid and marker registers beside the samples, from any start."
puts $report [format "%-32s %8s %12s %12s" hop registers "sample (ps)" "stage (ps)"]
set untimed 0
foreach hop $hops {
  lassign $hop name count slack any_slack
  set texts {}
  foreach value [list $slack $any_slack] {
    if {$value eq ""} {
      incr untimed
      lappend texts untimed
    } else {
      lappend texts [format %.1f $value]
    }
  }
  puts $report [format "%-32s %8d %12s %12s" $name $count {*}$texts]
  puts [format "%-32s %8d %12s %12s" $name $count {*}$texts]
}
close $report
puts "wrote $report_file"

# Judge the structure
# The stream has six register stages from the input register at the west pins to the output register at the east pins.
check_item "stream register stages" [expr {[llength $stages] == $stream_stages}] "[llength $stages] stages, wanted $stream_stages"
check_item "stream hops timed" [expr {$untimed == 0}] "$untimed hops without a timed path"
set check_report [string map {.txt _check.txt} $report_file]
check_end "stream slack" $check_report
