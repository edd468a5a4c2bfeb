# Router stage with its checks

set stage $::env(STAGE)
puts "stage $stage: [clock format [clock seconds] -format %T]"

# Name the checks by which the run ends
# The grid is whole only while no cell sits off its rows, scan inputs are timed only once the chains are stitched, and placement is legal only from detailed placement on.
switch -- $stage {
    floorplan - views - check {
        check_run {}
    }
    pdn - scan_swap {
        check_run {power_grid}
    }
    global_place - clone {
        check_run {clocked}
    }
    stitch {
        check_run {clocked timed}
    }
    detail_place - cts - spares - global_route {
        check_run {placement power_grid clocked timed}
    }
    default {
        check_run {placement power_grid clocked timed routed}
    }
}

# Run the stage, or a check script on a saved stage
if {[info exists ::env(STAGE_SCRIPT)]} {
    source $::env(STAGE_SCRIPT)
} else {
    source flow/$stage.tcl
}
puts "stage $stage: done [clock format [clock seconds] -format %T]"
