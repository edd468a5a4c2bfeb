# Odiham-CPT constraints

# Pick the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "cpt.sdc: unknown mode $mode"
}
puts "cpt.sdc: mode $mode"

# Core and fabric clocks
# The core clock's period is the speed grade's (CORE_PERIOD_PS): 890 ps, or 801 ps for the 1.248 GHz grade.
if {$mode eq "shift"} {
    set clk_period 5000
    set hclk_period 5000
} else {
    set clk_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 890}]
    set hclk_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan controls in each mode
# The flow leaves scan_en free, so that shift paths get hold repair, and holds test_mode at its functional value, since only the reset bypass reads it.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# Drive and load every port
# Views for integration are written without drivers, which would count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, since their Liberty has only a typical view
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Give every port half its clock in shift
if {$mode eq "shift"} {
    set sample_in [expr {$clk_period / 2}]
    set stream_out [expr {$clk_period / 2}]
    set result_io [expr {$clk_period / 2}]
    set bus_io [expr {$hclk_period / 2}]
} else {
    set sample_in 320
    set stream_out 400
    set result_io 445
    set bus_io 1250
}

# Sample input, west edge
set_input_delay {*}$core -max $sample_in [get_ports {rx_i* rx_q* rx_valid rx_frag}]
set_input_delay {*}$core -min 0 [get_ports {rx_i* rx_q* rx_valid rx_frag}]

# Stream output, east edge
set_output_delay {*}$core -max $stream_out [get_ports {str_i* str_q* str_valid str_frag}]
set_output_delay {*}$core -min 0 [get_ports {str_i* str_q* str_valid str_frag}]

# Result port, east edge
set_input_delay {*}$core -max $result_io [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max $result_io [get_ports {res_data* res_valid res_last}]
set_output_delay {*}$core -min 0 [get_ports {res_data* res_valid res_last}]

# AHB-Lite slave and interrupt, north edge
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric -max $bus_io $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max $bus_io $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# Resets, south edge
set_input_delay {*}$fabric -max [expr {$hclk_period / 2}] [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# rst_n is held to its set_max_delay alone, so its delay counts from the clock edge and not from the tree.
set_input_delay -clock clk -max [expr {$clk_period / 2}] [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# Scan ports, south edge
# The chains are filled with the core flops first and the fabric flops last, so every chain starts on clk and only the last one ends on hclk.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {$clk_period / 2}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {$clk_period / 2}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max [expr {$hclk_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Scan controls, south edge
# In the flow scan_en is held to its set_max_delay, so there its delay counts from the clock edge and not from the tree.
set scan_controls [get_ports {scan_en test_mode}]
if {$mode eq "flow"} {
    set scan_reference [list -clock clk]
} else {
    set scan_reference $core
}
set_input_delay {*}$scan_reference -max [expr {$clk_period / 2}] $scan_controls
set_input_delay {*}$scan_reference -min 0 $scan_controls

# Bound the free scan enable in the flow
# It reaches both clocks' scan flops and clock gates and is static in every sign-off mode, so one core period bounds it without a hold check.
if {$mode eq "flow"} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# Core reset synchronizer
# rst_n is asynchronous. Its path into the first stage is bounded by one core period, which includes its half-period budget, and has no hold check.
set rst_n_stage [get_cells u_reset_sync.u_sync.stage1*]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to $rst_n_stage
set_false_path -hold -from [get_ports rst_n] -to $rst_n_stage

# Fabric reset into the core
# hresetn is timed on hclk with its half-period budget, which the bound into the core's synchronizer counts too, plus one core period.
set hresetn_stage [get_cells u_fabric_reset_sync.stage1*]
set_max_delay -ignore_clock_latency [expr {$hclk_period / 2 + $clk_period}] -from [get_ports hresetn] -to $hresetn_stage
set_false_path -hold -from [get_ports hresetn] -to $hresetn_stage

# Handshake synchronizers into the core
# The command and record requests and the status acknowledge are bounded by one core period into the first stage, with no hold check.
set core_stages [get_cells {u_cdc.u_command_request_sync.stage1* u_cdc.u_record_request_sync.stage1* u_cdc.u_status_acknowledge_sync.stage1*}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to $core_stages
set_false_path -hold -from [get_clocks hclk] -to $core_stages

# Handshake and reset synchronizers into the fabric
# The command and record acknowledges, the status request and the core reset are bounded by one fabric period into the first stage, with no hold check.
set fabric_stages [get_cells {u_cdc.u_command_acknowledge_sync.stage1* u_cdc.u_record_acknowledge_sync.stage1* u_cdc.u_status_request_sync.stage1* u_cdc.u_core_reset_sync.stage1*}]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk] -to $fabric_stages
set_false_path -hold -from [get_clocks clk] -to $fabric_stages

# Held payloads into the core
# The command settings, abort flag and record address do not change while their request is high, and the core reads them only after the request's synchronizer. One core period bounds them, with no hold check.
set core_payloads [get_cells {u_cdc.command_settings* u_cdc.command_is_abort* u_cdc.record_address*}]
set_max_delay -ignore_clock_latency $clk_period -from $core_payloads -to [get_clocks clk]
set_false_path -hold -from $core_payloads -to [get_clocks clk]

# Held payloads into the fabric
# The status snapshot and the record data do not change while their request or acknowledge is high, and the fabric reads them only after the synchronizer. One fabric period bounds them, with no hold check.
set fabric_payloads [get_cells {u_cdc.status_payload* u_cdc.record_payload*}]
set_max_delay -ignore_clock_latency $hclk_period -from $fabric_payloads -to [get_clocks hclk]
set_false_path -hold -from $fabric_payloads -to [get_clocks hclk]

# Lockup latch between the core and fabric parts of a scan chain
# Outside the shift mode its path into the first fabric flop's scan input carries no data and joins unrelated clocks, so it is bounded like a crossing. In shift both clocks come from the tester and the path is timed as it stands. The latch exists only once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {$mode ne "shift" && [llength $lockups]} {
    set_max_delay -ignore_clock_latency $hclk_period -from $lockups -to [get_clocks hclk]
    set_false_path -hold -from $lockups -to [get_clocks hclk]
}
