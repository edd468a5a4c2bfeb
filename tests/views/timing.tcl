# Timing sessions of the hand-off views

set script_dir [file dirname [info script]]
set work_dir [file normalize $::env(VIEWS_WORK)]
set session $::env(VIEWS_SESSION)
if {$session ni {chip ports sdc flat}} {
  error "timing: unknown session $session"
}
puts "views-check: session $session"

# Write the worst setup and hold slack of the paths from each input and to each output
# Each path group gives its worst path, so a port on two clocks or under a path delay counts at its worst.
proc write_port_slacks {file_name} {
  set out [open $file_name w]
  set count 0
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set selection [list -from $port]
    } else {
      set selection [list -to $port]
    }
    set slacks {}
    foreach delay {max min} {
      set worst INF
      foreach path_end [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
    }
    puts $out "[get_full_name $port] $direction [join $slacks { }]"
    incr count
  }
  close $out
  puts "views-check: slacks $count $file_name"
}

if {$session in {chip ports}} {
  # Read the block's abstract where the tool places cells, then the timing view and the wrappers
  if {[info exists ::env(VIEWS_LEF)]} {
    source $script_dir/../../flow/settings.tcl
    read_lef $tech_lef
    read_lef $::env(VIEWS_LEF)
  }
  read_liberty $::env(VIEWS_LIB)
  read_verilog $script_dir/cpt_chip.v
  puts "views-check: view $::env(VIEWS_LIB)"
} else {
  # Read the kit's views of the corner and the block's netlist
  source $script_dir/../../flow/settings.tcl
  set views_dir [file normalize $::env(VIEWS_DIR)]
  set flow_corners [list $::env(VIEWS_CORNER)]
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_libraries
  read_verilog $views_dir/$design_name.v
  link_design $design_name
  puts "views-check: linked [llength [get_cells *]] instances"
}

if {$session eq "chip"} {
  # Link three copies and count what each one joined
  link_design cpt_chip
  foreach instance [get_cells *] {
    set pins [get_pins -of_objects $instance]
    set open 0
    foreach pin $pins {
      if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
        incr open
      }
    }
    puts "views-check: instance [get_full_name $instance] [get_property $instance ref_name] [llength $pins] pins $open open"
  }
  puts "views-check: ports [llength [get_ports *]]"
} elseif {$session eq "ports"} {
  # Time one copy under the block's port constraints
  # The first table has no derate, the second the block's global one, which the chip's own constraints carry too.
  link_design cpt_alone
  read_sdc $work_dir/view_ports.sdc
  read_sdc $work_dir/port_delays.sdc
  write_port_slacks $::env(VIEWS_SLACKS).bare
  read_sdc $work_dir/view_derates.sdc
  write_port_slacks $::env(VIEWS_SLACKS)
} elseif {$session eq "sdc"} {
  # Read the hand-off constraints as they stand
  # The session works in an empty folder, so that a relative path in the file finds nothing.
  set sdc_file $views_dir/$design_name.sdc
  set empty_dir $work_dir/empty
  file delete -force $empty_dir
  file mkdir $empty_dir
  cd $empty_dir
  read_sdc $sdc_file
  puts "views-check: constraints read $sdc_file"
  read_spef $views_dir/$design_name.spef
  puts "views-check: worst_slack [worst_slack -max] [worst_slack -min]"
  puts "views-check: clocks [llength [all_clocks]]"
} else {
  # Time the ports as the view was written
  # The block's own constraints stay, without drivers and with every port delay at 0 from its clock edge.
  read_sdc $work_dir/block_base.sdc
  read_sdc $work_dir/port_delays.sdc
  read_spef $views_dir/$design_name.spef
  write_port_slacks $::env(VIEWS_SLACKS)
}
