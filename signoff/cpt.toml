# Odiham-CPT sign-off configuration, main's RTL
# Main's RTL is release 1.3's function: release 1.2's RTL with the FULL interrupt of ECO 2. No layout has been
# made from this tree yet, so the files below are those that the flow writes in build/cpt; release 1.3's own
# layout is signed off from its commit (make release-1.3).
include = "signoff/cpt.common.toml"
design = "design.json"

[files]
synth = "build/cpt/synth/cpt.v"
def = "build/cpt/final/cpt.def"
gds = "build/cpt/final/cpt.gds"

# Faults of the record compare
# The sign-off mutation check draws its mutants at random and may draw none on this compare.
[[fault]]
name = "record_compare_serves_count"
build = "sed -i 's/>= status_record_count;/> status_record_count;/' rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "record_compare_inverted"
build = "sed -i 's/>= status_record_count;/< status_record_count;/' rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "record_count_bit0_ignored"
build = "sed -i 's/>= status_record_count;/>= ((status_record_count >> 1) << 1);/' rtl/cpt_regs.sv"
fails = "bench"

# Faults of the FULL interrupt
[[fault]]
name = "full_on_count_bit6"
build = "sed -i '/status_events.5. =/s/7]/6]/g' rtl/cpt_cdc.sv"
fails = "bench"

[[fault]]
name = "full_without_previous_snapshot"
build = "sed -i '/status_events.5. =/s/ & ~previous_record_count.7.;/;/' rtl/cpt_cdc.sv"
fails = "bench"

[[fault]]
name = "full_clear_wins_over_set"
build = "sed -i 's/= (irq_status/= ((irq_status/; s/| status_events;/| status_events) \\& ~((irq_clear >> 5) << 5);/' rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "full_irq_without_enable"
build = "sed -i 's/irq_enable_next);/irq_enable_next) | irq_status_next[5];/' rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "full_enable_not_written"
build = "sed -i 's/irq_enable_next = write_data.5:0.;/irq_enable_next = write_data[4:0];/' rtl/cpt_regs.sv"
fails = "bench"
