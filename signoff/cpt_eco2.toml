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

# Release 1.2's layout, changed in the lower metal and via layers alone
[frozen]
start = "build/cpt/final/cpt.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "Pad", "V5", "V6", "V7", "V8", "V9"]
# The two spare scan flops that hold IRQ_STATUS.FULL and IRQ_ENABLE bit 5 are new clock sinks
# (build/cpt_eco2/reports/eco2_binding.csv lists them)
except = ["spare_g34_sdfh_0", "spare_g34_sdfh_1"]
reason = "a metal-only ECO: the fix is built from spare cells in M1 to M5 and V1 to V4, and its two new registers take a leaf of the fabric clock tree"

# Size of the ECO against the patch
# No cell is added, removed, resized or moved. The stage reroutes the 42 nets whose pins change (16 new, 8
# that the patch reads, 2 rewired, 5 spare ties, 3 clock and scan enable nets and 8 scan links) with every
# other wire held; the goal leaves room for half as many neighbours again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 42
max = 63
