# Odiham-CPT synthesis

# Read the run settings
set lanes $::env(LANES)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set sdc_file $::env(SDC_FILE)
set rtl_files $::env(RTL_FILES)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set_thread_count $::env(SYNTH_THREADS)
puts "synth: LANES $lanes, [llength $rtl_files] RTL files, $::env(SYNTH_THREADS) threads"

# Read the slow corner, LVT first
foreach vt {LVT RVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the SRAMs last, since the first library sets the units
read_liberty \
    $lib_dir/fakeregfile_128x64.lib \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeram7_128x64.lib

# Bar flops without a scan twin, scan and gate cells that later steps place, and the platform's sliver cells
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Keep every register of the RTL under its name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set read_options [list -top cpt -parameter LANES=$lanes]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$rtl_files

# Read the func constraints
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical *u_icg*]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Map
synthesize -effort high -stages $out_dir/stages

# Report and write
report_results
report_cell_usage > $out_dir/cpt_cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/cpt_timing.txt
report_estimate > $out_dir/cpt_estimate.txt
write_netlist $out_dir/cpt.v
puts "synth: wrote $out_dir/cpt.v"
