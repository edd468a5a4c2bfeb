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
