# Floorplan of cpt

source [file dirname [info script]]/settings.tcl

# Read netlist and constraints
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file
puts "read $netlist_file"

# Measure cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set derotator_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match u_derotator.* [$inst getName]]} {
    set derotator_area [expr {$derotator_area + $area}]
  }
}
puts [format "cells %.1f um2, macros %.1f um2, derotator %.1f um2" $cell_area $macro_area $derotator_area]

# Size the core
# The die, margin included, is 1.3 times as wide as tall; the core snaps to rows and sites.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
# Snap a core size to its grid where a mirrored copy of the block keeps its pins on the tracks
# A copy flipped about either axis meets the chip's tracks only where the die's size, less the tracks'
# offset at both edges, is a whole number of track pitches. The nearest such count of grid steps is taken.
proc snap_mirrored {value grid} {
  set count [expr {round($value / $grid)}]
  for {set step 0} {$step < 64} {incr step} {
    foreach candidate [list [expr {$count - $step}] [expr {$count + $step}]] {
      set size [expr {$candidate * $grid + 2 * $::core_margin - 2 * $::pin_track_offset}]
      set pitches [expr {$size / $::pin_track_pitch}]
      if {abs($pitches - round($pitches)) < 1e-6} {
        return [expr {$candidate * $grid}]
      }
    }
  }
  error "no core size within 64 steps of $value keeps mirrored pins on the tracks"
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set spare_width [expr {2 * $core_margin * ($core_aspect - 1)}]
set core_height [expr {(-$spare_width + sqrt($spare_width * $spare_width + 4 * $core_aspect * $core_area)) / (2 * $core_aspect)}]
set core_height [snap_mirrored $core_height $row_height]
set core_width [snap_mirrored [expr {$core_area / $core_height}] $site_width]
puts [format "core from the netlist's area: %.3f x %.3f um" $core_width $core_height]

# Keep the released outline
# A later release drops into the chip's floorplan, so its core keeps the size that the settings fix, and the
# netlist's own size only sets the utilization.
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  if {abs([snap_mirrored $core_width $site_width] - $core_width) > 1e-6 || abs([snap_mirrored $core_height $row_height] - $core_height) > 1e-6} {
    error "the fixed core size $core_size is off the mirrored track grid"
  }
  puts [format "core fixed at %.3f x %.3f um, utilization at the start %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Create die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Find macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set symbol_rams [macros_of fakeregfile_128x64]
set tap_ram [lindex [macros_of fakeram_256x64] 0]
set record_ram [lindex [macros_of fakeram7_128x64] 0]
if {[llength $symbol_rams] != 4 || $tap_ram eq "" || $record_ram eq ""} {
  error "expected four symbol RAMs, one tap RAM and one record RAM"
}

# Place one macro at a lower-left corner in microns
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Size the derotator band along the west edge
# Flat synthesis keeps the unit's name on its registers only, so the band is sized from them and widened
# to a tapped row where that is narrower.
set derotator_width [expr {max($derotator_area / ($core_height * $derotator_density), $min_row_width)}]
set derotator_width [snap $derotator_width $site_width]
puts [format "derotator band %.3f um" $derotator_width]

# Size the symbol RAM channel
# The channel holds the hold buffers of every driven macro input and is at least a tapped row wide.
set ram_master [[lindex $symbol_rams 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set buffer_master [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
set driven_inputs 0
foreach ram $symbol_rams {
  foreach iterm [$ram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    set driver_is_tie 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set driver_is_tie 1
      }
    }
    if {!$driver_is_tie} {
      incr driven_inputs
    }
  }
}
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]
set channel_cells [expr {$driven_inputs * $hold_buffers_per_input * $buffer_area / (2 * $ram_height * $channel_density)}]
set channel_width [expr {max($channel_cells + 2 * $halo_x, $min_row_width + 2 * $halo_x)}]
set channel_width [snap $channel_width $site_width]
puts [format "symbol RAM channel %.3f um for %d driven inputs" $channel_width $driven_inputs]

# Place symbol RAMs as a 2 x 2 cluster
# The west column is mirrored so that both columns' pins face the shared channel.
# Macro corners snap to the 2.16 um grid on which rows (0.27) and the M4 tracks of their pins (0.048) meet.
set cluster_left [expr {$core_left + [snap [expr {$derotator_width + $halo_x}] $site_width]}]
set cluster_bottom [snap [expr {$core_bottom + $core_height / 2 - $ram_height}] $macro_grid]
set cluster_middle [expr {ceil(($cluster_bottom + $ram_height) / $macro_grid - 1e-6) * $macro_grid}]
set east_column [expr {$cluster_left + [snap [expr {$ram_width + $channel_width}] $site_width]}]
put_macro [lindex $symbol_rams 0] $cluster_left $cluster_middle MY
put_macro [lindex $symbol_rams 1] $east_column $cluster_middle R0
put_macro [lindex $symbol_rams 2] $cluster_left $cluster_bottom MY
put_macro [lindex $symbol_rams 3] $east_column $cluster_bottom R0

# Stack tap and record RAMs at the north-east corner
set tap_width [expr {double([[$tap_ram getMaster] getWidth]) / $dbu}]
set tap_height [expr {double([[$tap_ram getMaster] getHeight]) / $dbu}]
set record_width [expr {double([[$record_ram getMaster] getWidth]) / $dbu}]
set record_height [expr {double([[$record_ram getMaster] getHeight]) / $dbu}]
set tap_left [expr {$core_left + [snap_down [expr {$core_width - $tap_width}] $site_width]}]
set tap_bottom [snap_down [expr {$core_top - $tap_height}] $macro_grid]
set record_left [expr {$core_left + [snap_down [expr {$core_width - $record_width}] $site_width]}]
# A grid step between them keeps the pins at their facing corners apart.
set record_bottom [snap_down [expr {$tap_bottom - $macro_grid - $record_height}] $macro_grid]
put_macro $tap_ram $tap_left $tap_bottom R0
put_macro $record_ram $record_left $record_bottom R0

# Cut rows around macros and insert taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Constrain pins to their edges
set east_top [expr {$record_bottom - $halo_y}]
set placed_ports {}
foreach {side patterns} $pin_sides {
  set ports [get_ports $patterns]
  set region "$side:*"
  if {$side eq "right"} {
    set region [format "right:%.3f-%.3f" $core_bottom $east_top]
  }
  set_io_pin_constraint -pin_names $ports -region $region
  foreach port $ports {
    lappend placed_ports [get_name $port]
  }
  puts "[llength $ports] ports on the $side edge"
}

# Check that every port has a side
foreach port [get_ports *] {
  if {[get_name $port] ni $placed_ports} {
    error "port [get_name $port] has no edge"
  }
}

# Place pins
# A release that replaces another keeps its pins: each port takes the layer, centre and size of its pin in
# the pin table of that release's views. Without one, the pin placer chooses within the edges' constraints.
if {$pin_reference_table eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  set kept {}
  set header ""
  set table [open $pin_reference_table]
  while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$header eq ""} {
      set header [split $line ,]
      if {$header ne {pin layer x_low_um y_low_um x_high_um y_high_um}} {
        error "$pin_reference_table has the header $line"
      }
      continue
    }
    lassign [split $line ,] pin layer x1 y1 x2 y2
    if {[get_ports -quiet $pin] eq ""} {
      continue
    }
    if {$pin in $kept} {
      error "pin $pin of $pin_reference_table has more than one shape, one expected"
    }
    place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] \
      [expr {($y1 + $y2) / 2.0}]] -pin_size [list [expr {abs($x2 - $x1)}] [expr {abs($y2 - $y1)}]]
    lappend kept $pin
  }
  close $table
  if {[llength $kept] != [llength $placed_ports]} {
    error "$pin_reference_table places [llength $kept] of the [llength $placed_ports] ports"
  }
  puts "placed [llength $kept] pins as $pin_reference_table has them"
}

# Report and save
report_design_area
save_stage floorplan
