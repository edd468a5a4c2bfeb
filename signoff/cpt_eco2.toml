# Odiham-CPT sign-off configuration, ECO 2 on release 1.2
# The FULL interrupt. The ECO patches a copy of the RTL and the testbench (eco/) and builds the patched
# logic from release 1.2's spare cells in the lower metal layers (flow/eco2.tcl).
include = "signoff/cpt.common.toml"
design = "build/cpt_eco2/design.json"

[files]
synth = "build/cpt_eco2/synth/cpt.v"
def = "build/cpt_eco2/final/cpt.def"
gds = "build/cpt_eco2/final/cpt.gds"

# Faults of the record compare
# The sign-off mutation check draws its mutants at random and may draw none on this compare.
[[fault]]
name = "record_compare_serves_count"
build = "sed -i 's/>= status_record_count;/> status_record_count;/' build/cpt_eco2/src/rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "record_compare_inverted"
build = "sed -i 's/>= status_record_count;/< status_record_count;/' build/cpt_eco2/src/rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "record_count_bit0_ignored"
build = "sed -i 's/>= status_record_count;/>= ((status_record_count >> 1) << 1);/' build/cpt_eco2/src/rtl/cpt_regs.sv"
fails = "bench"

# Faults of the FULL interrupt
[[fault]]
name = "full_on_count_bit6"
build = "sed -i '/status_events.5. =/s/7]/6]/g' build/cpt_eco2/src/rtl/cpt_cdc.sv"
fails = "bench"

[[fault]]
name = "full_without_previous_snapshot"
build = "sed -i '/status_events.5. =/s/ & ~previous_record_count.7.;/;/' build/cpt_eco2/src/rtl/cpt_cdc.sv"
fails = "bench"

[[fault]]
name = "full_clear_wins_over_set"
build = "sed -i 's/= (irq_status/= ((irq_status/; s/| status_events;/| status_events) \\& ~((irq_clear >> 5) << 5);/' build/cpt_eco2/src/rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "full_irq_without_enable"
build = "sed -i 's/irq_enable_next);/irq_enable_next) | irq_status_next[5];/' build/cpt_eco2/src/rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "full_enable_not_written"
build = "sed -i 's/irq_enable_next = write_data.5:0.;/irq_enable_next = write_data[4:0];/' build/cpt_eco2/src/rtl/cpt_regs.sv"
fails = "bench"
