# Routing of a metal-only ECO

source [file dirname [info script]]/settings.tcl
set eco_name [env_or ECO_NAME eco]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $results_dir/${eco_name}_patched.def
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set channel [open $results_dir/${eco_name}_changed_nets.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set changed [lindex $line 0] [lindex $line 1]
  }
}
close $channel

# Hold every other wire as special wiring
# The router moves the wires of regular nets that stand in its way, even on layers above its top; it never
# moves special wiring. Each held net's shapes become special boxes and vias in the same places.
set held 0
set boxes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [odb::dbSBox_create $special $via $x $y NONE]
      set placed [$box getBox]
      if {[$placed xMin] != [$shape xMin] || [$placed yMin] != [$shape yMin] || [$placed xMax] != [$shape xMax] || [$placed yMax] != [$shape yMax]} {
        error "eco route: via of [$net getName] at $x $y lands off its place"
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: held $held nets as $boxes special shapes; [dict size $changed] nets to route"

# Route the changed nets below the frozen layers
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -droute_end_iter $route_iterations \
  -output_drc $reports_dir/${eco_name}_route_drc.rpt -verbose 1
write_def $results_dir/${eco_name}_routed.def
puts "eco route: wrote $results_dir/${eco_name}_routed.def"
