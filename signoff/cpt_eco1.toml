# Odiham-CPT sign-off configuration, ECO 1 on release 1.0
# Record reads past the record count end with ERROR. The ECO patches a copy of the RTL and the testbench
# (eco/) and changes release 1.0's final database by script (flow/functional_eco.tcl).
include = "signoff/cpt.common.toml"
design = "build/cpt_eco1/design.json"

[files]
synth = "build/cpt_eco1/synth/cpt.v"
def = "build/cpt_eco1/final/cpt.def"
gds = "build/cpt_eco1/final/cpt.gds"

# Release 1.0's layout, kept but for the patched cones
[frozen]
start = "build/cpt/final/cpt.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the signed-off release 1.0 layout changes only the cones of the two rewired registers"
# The cells that fed only the two rewired register inputs, removed by the ECO stage
# (build/cpt_eco1/reports/eco1_changes.txt lists them)
except = [
  "_48038_",
  "_78853_",
  "_78854_",
  "_78870_",
  "_79603_",
  "_79604_",
  "_79605_",
  "rebuffer2215",
]

# Size of the ECO against the patched cones
# The cone comparison adds 25 cells to build the two new next-state functions from nets that the layout
# already has (build/cpt_eco1/eco1_patch.json); 8 cells of the old cones lose every load. The nets whose
# pins change are 86; the router may move up to half as many neighbours again.
[[goal]]
figure = "cells_added"
min = 25
max = 25

[[goal]]
figure = "cells_removed"
min = 8
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 86
max = 129

# Faults of the record compare, planted in the patched copy
# The sign-off mutation check draws its mutants at random and drew none on this compare.
[[fault]]
name = "record_compare_serves_count"
build = "sed -i 's/>= status_record_count;/> status_record_count;/' build/cpt_eco1/src/rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "record_compare_inverted"
build = "sed -i 's/>= status_record_count;/< status_record_count;/' build/cpt_eco1/src/rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "record_count_bit0_ignored"
build = "sed -i 's/>= status_record_count;/>= ((status_record_count >> 1) << 1);/' build/cpt_eco1/src/rtl/cpt_regs.sv"
fails = "bench"
