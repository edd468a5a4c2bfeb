# Odiham-CPT sign-off configuration, 1.1232 GHz grade
# Release 1.4's layout is built for the 1.248 GHz grade (cpt_fast.toml) and signed off here at 890 ps as well.
include = "signoff/cpt.common.toml"
design = "design.json"

[files]
synth = "build/cpt/synth/cpt.v"
def = "build/cpt/final/cpt.def"
gds = "build/cpt/final/cpt.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/cpt.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD_PS = "890" }

# Scan shift from the tester
[[mode]]
name = "shift"
sdc = ["constraints/cpt.sdc"]
vars = { SDC_MODE = "shift", CORE_PERIOD_PS = "890" }

# Power at the workload, release 1.2's goals
# The SRAM figures of the views and of the limits make up most of release 1.1's 49.7 mW; the second goal
# bounds what the layout itself draws.
[[goal]]
figure = "power_mw"
max = 22.0

[[goal]]
figure = "power_outside_srams_mw"
value = "power_mw - macro_power_mw"
max = 8.2

# Power from the sustained workload at 890 ps
# The run plays the workload case, samples valid in 8 of 9 cycles, at this grade alone (+one_grade), so the
# clock keeps the mode's period over the whole run.
[power]
workload = "+test=workload +one_grade"
