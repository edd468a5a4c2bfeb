# Layout settings

# Locate platform, inputs and outputs
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_name [env_or DESIGN_NAME cpt]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set results_dir [env_or RESULTS_DIR build/$design_name/results]
set reports_dir [env_or REPORTS_DIR build/$design_name/reports]
set netlist_file [env_or SYNTH_NETLIST_FILES build/$design_name/synth.v]
set sdc_file [env_or SDC_FILE constraints/$design_name.sdc]
set ::env(SDC_MODE) [env_or SDC_MODE flow]
set thread_count [env_or NUM_CORES 4]
file mkdir $results_dir $reports_dir

# Threads
set_thread_count $thread_count

# Libraries by corner
set lib_dir $platform_dir/lib/NLDM
set vt_tags {RVT LVT SLVT}
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}
foreach {corner kit_tag} {slow SS fast FF typical TT} {
  set lib_files($corner) {}
  foreach vt $vt_tags {
    lappend lib_files($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${kit_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${kit_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_tag}_nldm_220123.lib
  }
}
set flow_corners {slow fast}

# Read the libraries of the flow's corners
# The SRAM macros have one view, read into each corner; the timer notes the second read of each.
proc read_libraries {} {
  global flow_corners lib_files lib_dir macro_masters
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib $lib_files($corner) {
      read_liberty -corner $corner $lib
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# LEFs
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt_short {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt_short}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend cell_lefs $platform_dir/lef/$macro.lef
}

# Cell GDS and layer map
set cell_gds {}
foreach vt_short {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt_short}_220121a.gds
}
set layer_map_file $platform_dir/KLayout/asap7.lyt

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9
set clock_wire_layer M5
set rc_rules_file $platform_dir/rcx_patterns.rules

# Site, tap and fill cells
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
# Each flavour needs fill of its own, since the gap beside a cell takes that cell's implant.
set fill_masters {}
foreach vt_short {L R SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${fill}_ASAP7_75t_$vt_short
  }
}

# Cells kept out of repair
# The platform bars the weakest drives; clock gates and latches are placed only by synthesis and these scripts.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DLL* DHL* DFFHQx4* DFFLQx4*}

# Floorplan
set core_utilization 0.54
set core_aspect 1.3
set core_margin 2.16
# Release 1.1's core (die 149.688 x 115.560 um), kept by every later release
set core_size {145.368 111.240}
# Release 1.1's pins, kept by every later release
set pin_reference_table tests/cases/release_1_1_views/pins.csv
# The platform's M4 and M5 tracks, which hold the pins, start 0.012 um from the die's edge.
set pin_track_offset 0.012
set pin_track_pitch 0.048
set macro_halo {2.16 1.08}
set macro_grid 2.16
set derotator_density 0.55
set channel_density 0.50
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_L
set min_row_width 14.04

# Pin sides by port pattern
set pin_sides {
  left   {rx_*}
  right  {str_* res_*}
  top    {ahb_* irq}
  bottom {clk hclk rst_n hresetn scan_en test_mode scan_in* scan_out*}
}

# Scan
# Synchronizer flops are the stage1 and stage2 registers of the two-flop synchronizer wrapper.
set sync_register_regexp {\.stage[12]([^A-Za-z0-9_]|_reg|$)}
set scan_chain_count 8
set clock_ports {clk hclk}
set lockup_master DLLx1_ASAP7_75t_L
set lockup_pattern DLL*
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 16

# Placement
set place_density 0.62

# Register cloning
set clone_fanout_limit 16
set clock_gate_pattern ICG*
set buffer_pattern BUF*
set clone_drives {6 x1 10 x2 14 x3 1000000 x4}

# Repair
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin 0.0
set hold_margin 10.0
# An ECO times with extracted wires and needs a smaller margin than the estimates before routing.
set eco_hold_margin 2.0
set max_utilization 85

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# The SRAM clock gates are SLVT, and their clock comes from a leaf input this much (ps) ahead of the
# usual arrival, since a gate's delay exceeds a leaf buffer's.
set sram_clock_gate ICGx5_ASAP7_75t_SL
set sram_clock_gate_lead 10
# An SRAM clock more than the leaf tolerance off this late offset (ps) tries the nearest leaf inputs in turn.
set sram_clock_offset_goal 12
set sram_clock_gate_tries 8
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 40
set clock_max_skew 20
set clock_ndr_name clock_trunk
# M7 keeps its default width, since a wide M7 trunk tapered at a pin left a spacing violation.
set clock_trunk_widths {M4 0.12 M5 0.12 M6 0.16 M7 0.032}
set clock_leaf_tolerance 10

# Spare cells
# About 1% of the placed logic goes into groups of spares spread over the rows, each group tied low by its
# own tie cells. The mix follows the functions that the stage counts in the netlist: in release 1.0,
# inverters made 23% of the logic cells, scan flops 20%, buffers 7%, NOR2 and OAI22 4% each. NAND2 and
# AOI21 are rare there but are kept for general fixes. The 7.5-track library has no mux cell, so a 2:1 mux is
# an AO22 with an inverter for the select. Spares are LVT, as are the other cells that the flow adds.
set spare_share 0.01
set spare_mix {
  inv   2 {INVx1_ASAP7_75t_L}
  sdfh  2 {SDFHx1_ASAP7_75t_L}
  buf   1 {BUFx2_ASAP7_75t_L}
  nand2 1 {NAND2x1_ASAP7_75t_L}
  nor2  1 {NOR2x1_ASAP7_75t_L}
  aoi21 1 {AOI21x1_ASAP7_75t_L}
  oai22 1 {OAI22x1_ASAP7_75t_L}
  mux   1 {AO22x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_sample_pitch 2.0
set spare_spread_rounds 40
set spare_block_width 2.2

# Global route
set layer_adjustments {M2 0.45 M3 0.35 M4 0.20 M5 0.10 M6 0.10 M7 0.10}

# Detailed route
set route_threads 8
set route_iterations 64

# Leakage recovery
# Every path through a swapped cell keeps 10 ps of setup slack at SS on the router's extracted wires. On
# release 1.0 the router read the worst setup slack 11 ps below sign-off's (14.7 against 25.6 ps), so such
# a path should keep about 20 ps at sign-off. Hold keeps eco_hold_margin at FF.
set recover_setup_margin 10.0
set recover_batch_count 8

# Checks
set fanout_units {u_correlator u_code_sequencer u_fragment_ctrl}
set slvt_share_limit 28
set sram_clock_offset_limit 30
set stream_stages 6

# Stages in flow order
set stage_order {floorplan pdn scan_swap global_place clone stitch detail_place cts spares global_route
  detail_route finish eco recover final}

# Load a saved stage with libraries, constraints and wire values
# Options: -def reads the DEF (which any tool reads) in place of the database; -no_constraints leaves the SDC
# out, for steps that replace cells and need no timing.
proc load_stage {stage args} {
  global tech_lef cell_lefs results_dir sdc_file platform_dir dont_use_cells
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_libraries
  if {$stage eq "final"} {
    read_def [file dirname $results_dir]/final/$::design_name.def
  } elseif {"-def" in $args} {
    read_def $results_dir/$stage.def
  } else {
    read_db $results_dir/$stage.odb
  }
  if {"-no_constraints" ni $args} {
    read_sdc $sdc_file
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $dont_use_cells
  set_max_fanout $::clone_fanout_limit [current_design]
  puts "loaded stage $stage"
}

# Save a stage as database, DEF and netlist
proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
  write_verilog $results_dir/$stage.v
  puts "saved stage $stage"
}

# Extract parasitics of the routed wires and time with them
# ASAP7 has one set of rules, read into every corner.
proc time_extracted {name} {
  global rc_rules_file reports_dir flow_corners
  extract_parasitics -ext_model_file $rc_rules_file
  write_spef $reports_dir/$name.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $reports_dir/$name.spef
  }
  puts "timing with $reports_dir/$name.spef"
}

# Time a loaded stage with the best wires it has
proc time_stage {stage} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {[stage_reached $stage detail_route]} {
    time_extracted ${stage}_check
  } elseif {[stage_reached $stage global_route]} {
    global_route
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Source the place-and-route tool's own hook for a step, where the flow names a hook folder
proc run_hook {name} {
  set folder [env_or HOOK_DIR ""]
  if {$folder ne "" && [file exists $folder/$name.tcl]} {
    uplevel #0 [list source $folder/$name.tcl]
    puts "ran hook $name"
  }
}

# Find the location of a load in microns
# Macro pins count at the pin, cell pins at the cell's centre.
proc load_point {load} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $load]} {
    set box [$load getBBox]
  } elseif {[[[$load getInst] getMaster] isBlock]} {
    lassign [$load getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } else {
    set box [[$load getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split loads by location into groups under the limit
# Each cut runs across the longer side of the group's box, so that groups stay compact.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points {}
  foreach load $loads {
    lappend points [list $load {*}[load_point $load]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
  set cut [expr {int(ceil(double([llength $loads]) * ($groups / 2) / $groups))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_loads [lrange $sorted $cut end] $limit]]
}

# Find the centre of a group
proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach load $group {
    lassign [load_point $load] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Tell whether a check's stage has been reached
proc stage_reached {given needed} {
  set order $::stage_order
  if {[lsearch $order $given] < 0} {
    error "unknown stage $given"
  }
  return [expr {[lsearch $order $given] >= [lsearch $order $needed]}]
}

# Record the verdict of one check item
proc check_item {name passed detail} {
  if {$passed} {
    puts "PASS: $name: $detail"
  } else {
    puts "FAIL: $name: $detail"
    incr ::check_failures
  }
  lappend ::check_lines "[expr {$passed ? {PASS} : {FAIL}}]: $name: $detail"
}

# Record an item that the given stage cannot show yet
proc check_skipped {name given needed} {
  set line "SKIPPED: $name: stage $given precedes $needed"
  puts $line
  lappend ::check_lines $line
}

# Write the verdicts and end the check
proc check_end {check report_file} {
  set report [open $report_file w]
  puts $report [join $::check_lines \n]
  close $report
  puts "wrote $report_file"
  if {$::check_failures > 0} {
    puts "$check: $::check_failures failures"
    exit 1
  }
  puts "$check: passed"
}
set check_failures 0
set check_lines {}
