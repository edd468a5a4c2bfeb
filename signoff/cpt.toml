# Odiham-CPT sign-off configuration, release 1.2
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
