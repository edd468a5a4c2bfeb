# Clock skew and insertion delay at port registers and SRAMs

source [file dirname [info script]]/../settings.tcl
set stage [env_or CHECK_STAGE cts]
set report_file [env_or CHECK_REPORT $reports_dir/clock_report.txt]
if {![stage_reached $stage cts]} {
  check_skipped "clock tree" $stage cts
  check_end "clock report" [string map {.txt _check.txt} $report_file]
  exit 0
}
set ::clock_tree_built 1
load_stage $stage -def
time_stage $stage

# Take the sign-off run's parasitics where they are given
source [file dirname [info script]]/common/parasitics.tcl
read_signoff_parasitics

# Read the clock arrival at a pin
# Late arrivals come from the slow corner and early ones from the fast corner.
proc arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {$value eq "" || abs($value) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Collect register clock pins on port paths
# Scan, test and clock ports are left out: their paths are not timed in the functional mode.
set data_inputs {}
set data_outputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports && ![string match {scan_*} [get_name $port]] && [get_name $port] ne "test_mode"} {
    lappend data_inputs $port
  }
}
foreach port [all_outputs] {
  if {![string match {scan_*} [get_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential]} {
    lappend port_registers [get_full_name $cell]
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]

# Group clock pins by clock
set groups {}
foreach name $port_registers {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      dict lappend groups "port registers on $clock" $pin
    }
  }
}
foreach cell [get_cells *] {
  if {![string match fake* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend groups "SRAM clock pins" $pin
    }
  }
}
foreach clock $clock_ports {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  dict set groups "all registers on $clock" $pins
}

# Summarize each group
set report [open $report_file w]
set failures 0
proc summary {pins kind} {
  set values [lmap pin $pins {arrival $pin $kind}]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}
puts $report [format "%-32s %6s %24s %24s" group pins "late min/mean/max (ps)" "early min/mean/max (ps)"]
set means {}
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    check_item "pins of $group" 0 "none found"
    continue
  }
  lassign [summary $pins max] late_min late_max late_mean
  lassign [summary $pins min] early_min early_max early_mean
  dict set means $group [list $late_mean $early_mean]
  set line [format "%-32s %6d %7.1f %7.1f %7.1f  %7.1f %7.1f %7.1f" $group [llength $pins] \
    $late_min $late_mean $late_max $early_min $early_mean $early_max]
  puts $report $line
  puts $line
}

# List each SRAM against the registers of its clock
# An SRAM clocked apart from its flops costs hold buffers at its inputs or setup at its outputs.
lassign [dict get $means "all registers on clk"] register_late register_early
puts $report ""
foreach pin [dict get $groups "SRAM clock pins"] {
  set late_offset [expr {[arrival $pin max] - $register_late}]
  set early_offset [expr {[arrival $pin min] - $register_early}]
  set verdict ok
  if {abs($late_offset) > $sram_clock_offset_limit || abs($early_offset) > $sram_clock_offset_limit} {
    set verdict FAIL
    incr failures
  }
  set line [format "%-44s late %+6.1f early %+6.1f ps from the register mean  %s" [get_full_name $pin] \
    $late_offset $early_offset $verdict]
  puts $report $line
  puts $line
}
close $report
puts "wrote $report_file"

# Fail on SRAMs clocked apart
check_item "SRAM clock offsets" [expr {$failures == 0}] "$failures SRAM clock pins more than $sram_clock_offset_limit ps from the register mean"
check_end "clock report" [string map {.txt _check.txt} $report_file]
