# Worst setup path of each class
# The data delay runs from the launching clock pin, or the input port, to the endpoint.

source [file dirname [info script]]/settings.tcl
set stage [env_or PATH_STAGE final]
set report_file [env_or PATH_REPORT $reports_dir/path_classes_$stage.txt]
set ::clock_tree_built [stage_reached $stage cts]
load_stage $stage -def
time_stage $stage

# Take the sign-off run's parasitics where they are given
source [file dirname [info script]]/checks/common/parasitics.tcl
read_signoff_parasitics

# Classes by endpoint, the first match wins
# Each pattern names the endpoint's register or macro instance.
set classes {
  "stream input registers"   {u_derotator.input_*}
  "NCO"                      {u_derotator.phase* u_derotator.frequency* u_derotator.*index*}
  "stream lookup to output"  {u_derotator.*}
  "symbol RAM inputs"        {u_sym_ram*}
  "symbol accumulator"       {u_symbol_accumulator.*}
  "lag lanes"                {u_correlator.g_lane*}
  "correlator feed"          {u_correlator.*}
  "code sequencer"           {u_code_sequencer.*}
  "CORDIC"                   {u_cordic.*}
  "first-path detector"      {u_first_path.*}
  "tap and record RAM inputs" {u_tap_ram* u_rec_ram*}
  "phase tracker"            {u_phase_tracker.*}
  "fragment control"         {u_fragment_ctrl.*}
  "result port"              {u_result_port.*}
  "fabric side"              {u_regs.* u_cdc.* u_ahb_slave.* u_fabric_reset_sync.* u_reset_sync.*}
}

# Sort every constrained endpoint of the core clock into its class
set group_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
array set worst {}
set unsorted 0
foreach path $group_paths {
  set end_pin [get_property $path endpoint]
  set name [get_full_name $end_pin]
  if {[get_property $end_pin is_port]} {
    set class "ports"
  } else {
    set class ""
    foreach {title patterns} $classes {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set class $title
          break
        }
      }
      if {$class ne ""} {
        break
      }
    }
  }
  if {$class eq ""} {
    incr unsorted
    set class "other"
  }
  set slack [get_property $path slack]
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set points [get_property $path points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set worst($class) [list $slack $data [get_full_name [get_property $path startpoint]] $name]
  }
}

# Write the table
set report [open $report_file w]
puts $report "Worst setup slack by class, stage $stage, core clock [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 890}] ps"
puts $report [format "%-28s %9s %9s  %s" class "slack ps" "data ps" "start -> end"]
foreach {title patterns} [concat $classes {ports {} other {}}] {
  if {[info exists worst($title)]} {
    lassign $worst($title) slack data start end
    puts $report [format "%-28s %9.1f %9.1f  %s -> %s" $title $slack $data $start $end]
  }
}

# Worst path of each named hop
# The stream stages are the derotator's registers in order, and the other hops are the paths that the
# specification's timing budget names.
proc hop_line {label from to} {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "path classes: no path for hop $label"
  }
  set points [get_property $path points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [format "%-28s %9.1f %9.1f  %s -> %s" $label [get_property $path slack] $data \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set derotator u_derotator
set stream_stages [list \
  [get_ports {rx_i* rx_q* rx_valid rx_frag}] \
  [get_cells $derotator.input_*] \
  [get_cells "$derotator.lookup_* $derotator.sine_* $derotator.cosine_*"] \
  [get_cells $derotator.product_*] \
  [get_cells $derotator.sum_*] \
  [get_cells "$derotator.round_* $derotator.sample_*"] \
  [get_cells $derotator.str_*] \
  [get_ports str_*]]
puts $report ""
puts $report [format "%-28s %9s %9s  %s" hop "slack ps" "data ps" "start -> end"]
for {set index 0} {$index < 7} {incr index} {
  puts $report [hop_line "stream hop $index to [expr {$index + 1}]" [lindex $stream_stages $index] [lindex $stream_stages [expr {$index + 1}]]]
}
puts $report [hop_line "NCO phase to table" [get_cells $derotator.phase*] [get_cells "$derotator.sine_* $derotator.cosine_*"]]
puts $report [hop_line "NCO phase step" [all_registers] [get_pins $derotator.phase*/D]]
puts $report [hop_line "symbol RAM read" [get_pins u_sym_ram*.u_macro/* -filter "direction == output"] [all_registers -data_pins]]
puts $report [hop_line "symbol add" [get_cells u_symbol_accumulator.*] [get_pins u_symbol_accumulator.sym_write_data*/D]]
puts $report [hop_line "feed to word copies" [get_cells u_correlator.feed_word*] [all_registers -data_pins]]
puts $report [hop_line "word copies to lanes" [get_cells u_correlator.g_group*] [get_pins u_correlator.g_lane*/D]]
close $report
puts "path classes: [llength $group_paths] endpoints, $unsorted in no class; wrote $report_file"
