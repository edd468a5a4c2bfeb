# Three copies of the block in a small die

source [file dirname [info script]]/../../flow/settings.tcl
set wrapper_file [file dirname [info script]]/cpt_chip.v
set views_dir [file normalize $::env(VIEWS_DIR)]
set work_dir [file normalize $::env(VIEWS_WORK)]

# Read the kit, the block's abstract and one timing view, as the chip does
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views_dir/$design_name.lef
read_liberty $::env(VIEWS_LIB)
read_verilog $wrapper_file
link_design cpt_chip
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "router_place: no LEF macro $design_name"
}
set macro_width [expr {double([$master getWidth]) / $units}]
set macro_height [expr {double([$master getHeight]) / $units}]
puts "views-check: macro $design_name [$master getType] $macro_width x $macro_height"
puts "views-check: linked [llength [$block getInsts]] instances [llength [$block getNets]] nets [llength [$block getBTerms]] ports"

# Size the die on the macro grid, with a channel of ten grid steps around each copy
set channel [expr {10 * $macro_grid}]
set pitch [expr {ceil(($macro_width + $channel) / $macro_grid) * $macro_grid}]
set die_width [expr {3 * $pitch + $channel}]
set die_height [expr {ceil(($macro_height + 2 * $channel) / $macro_grid) * $macro_grid}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the copies on the grid
# The second copy is flipped top to bottom and the third left to right, so that flipped copies meet the tracks too.
foreach index {0 1 2} orientation {R0 MX MY} {
  place_macro -macro_name u_antenna$index -orientation $orientation -exact \
    -location [list [expr {$channel + $index * $pitch}] $channel]
}
foreach instance [$block getInsts] {
  puts "views-check: placed [$instance getName] [$instance getOrient] [$instance getPlacementStatus]"
}

# Connect the supplies and place the wrapper's pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
check_placement -verbose
puts "views-check: placement legal"

# Route the wrapper's nets to the block's pins
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
global_route -critical_nets_percentage 0
set drc_file $work_dir/router_drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "views-check: routed $routed of $signal_nets nets"
puts "views-check: drc $drc_file"
