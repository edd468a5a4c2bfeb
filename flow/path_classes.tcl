# Worst setup path of each class
# The data delay runs from the launching clock pin, or the input port, to the endpoint.

source [file dirname [info script]]/settings.tcl
set stage [env_or PATH_STAGE final]
set report_file [env_or PATH_REPORT $reports_dir/path_classes_$stage.txt]
set ::clock_tree_built [stage_reached $stage cts]
load_stage $stage -def
time_stage $stage

# Take the sign-off run's parasitics where they are given
set signoff_parasitics [env_or SIGNOFF_PARASITICS ""]
if {$signoff_parasitics ne ""} {
  foreach {corner kit_corner} {slow SS fast FF} {
    read_spef -corner $corner $signoff_parasitics/$kit_corner.spef
  }
  puts "timing with the sign-off parasitics in $signoff_parasitics"
}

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
close $report
puts "path classes: [llength $group_paths] endpoints, $unsorted in no class; wrote $report_file"
